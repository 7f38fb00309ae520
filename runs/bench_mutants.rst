Partition mutants after four directed bench cases
=================================================

The partition's mutants stood at 22 of 30 over all modules (26 needed) and
17 of 20 in control on the frozen RTL. Eight mutants of the draw survived.
Six of them change behaviour that the bench never reached, and we added one
directed case for each of four of them. The RTL did not change. The draw is
the same, because it depends on the RTL alone.

Survivors and their cases
-------------------------

=========================================== ===================================== ============================
Survivor                                    What it needs                         Case (run)
=========================================== ===================================== ============================
0, retry finder, slots 432 to 439 hidden    failed MPDUs in slots 432 to 439      ``failed_slot_block``
when 440 to 447 hold none                   only                                  (``airtime``)
19, bit 4 of the start word's low mask      an own number in the start number's   ``ssn_wrap_pct`` phase
                                            64-bit word, below the start, reached (``reports``)
                                            by the bitmap's last word
25, slot 212's next pointer written on      a stale tail pointer naming slot 212  ``stale_tail``
every access of a session whose tail is 212 while slot 212 is inside another      (``airtime``)
                                            session's queue
28, bit 7 of the beat count                 a report that starts above the        ``retry_span``
                                            A-MPDU's lowest number, with an own   (``oversize``)
                                            number in the 14th bitmap word
=========================================== ===================================== ============================

The first two cases rely on free slots being taken lowest-numbered first,
which the specification now states. On a quiet link the k-th entry took
slot k + 1 in the runs we traced, so ``failed_slot_block`` fails arrivals
433 to 436, which stay inside slots 432 to 439 for an allocation one slot
early or up to three late. ``stale_tail`` places its five single MPDUs at
arrivals 210 to 214, so that one of them takes slot 212 for an allocation
up to two slots early or late. The ``retry_span`` case keeps two long
MPDUs of session 62 in the retry queue, since they fit link 0 alone, while
links 1 to 3 send the 940 short MPDUs numbered between them. Link 0 then
sends both in one A-MPDU, and its report starts 80 numbers above the first.

Each case was run against its mutant with the mutated netlist that
sign-off builds, and each failed there and passed on the RTL::

    airtime  +signoff_mutant=0   BENCH FAIL (traffic did not drain)
    airtime  +signoff_mutant=25  BENCH FAIL (225 errors)
    reports  +signoff_mutant=19  BENCH FAIL (22 errors)
    oversize +signoff_mutant=28  BENCH FAIL (5 errors)

Sign-off, commit 7f64018
------------------------

``signoff run signoff/ampdu_link.toml --only mutants``::

    all pass 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
    control pass 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

``signoff run signoff/ampdu_top.toml --only mutants`` on the same bench::

    all pass 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent, 3 set aside)
    control pass 70 % (at least 70), 14 of 20 caught (2 others proved equivalent)

``--only bench,coverage`` and ``--only lock,design`` pass for the partition.
The twelve runs took 21 s together when run side by side on the machine,
against the 40 s that sign-off allows.

========================= ================= ==================
Partition mutants         Before            After
========================= ================= ==================
All modules               22 of 30          26 of 30
Control logic             17 of 20          17 of 20
========================= ================= ==================

Still surviving
---------------

* 17, bit 2 of the scoreboard credit count. It shows only when a link has
  all four credits out and another row ready, which needs a report with
  five or more row updates while its banks are contended. No run reaches
  that.
* 29, the round-robin pointer after an A-MPDU led by retries. The
  specification leaves the pointer's move in that case free, so no check
  can tell the two orders apart.
* 14 and 23 look equivalent in function but are not proved. By our
  reading of the RTL, 23 makes the builder pick an empty session once,
  which it then leaves, so it costs time and no output.
* 92, 93 and 106 in the control draw.

The partition passes both bars with no margin in the draw over all
modules, and the top passes the control bar with none.

Partition mutants, second round
-------------------------------

After the first round the partition's draw over all modules kept four
survivors (14, 17, 23 and 29). That draw and both of the top's draws stood
exactly at their bars. We added two directed phases to the bench, for 17 and
23, and read 14 and 29 against the RTL and the specification. The RTL did not
change, so the draw is the same as in the first round.

==== ============================================= ===========================================
No.  Change                                        Outcome
==== ============================================= ===========================================
14   ``head_refused`` stuck at 0 in the logic of   survives, equivalent in function by our
     ``u_builder.resume_valid``                    reading of the RTL
17   bit 2 of the next ``u_resolver.sb_credits``   caught by ``row_credits`` (``merge``)
     inverted
23   the session finder's level-1 position for     caught by ``round_robin`` (``limits``)
     sessions 108 and 109 stuck at 0
     (``u_any_finder``)
29   ``end_sid_seen[0]`` inverted in the pick      survives, the specification leaves the
     test of ``build_state``                       move free
==== ============================================= ===========================================

Credit count (17)
~~~~~~~~~~~~~~~~~

With bit 2 inverted, ``sb_credits`` reads as the true count in one cycle and
as the count plus four in the next. The resolver can therefore send a row
update in every other cycle while all four credits are out. The top's 4-entry buffer
for the link overflows only if none of the four updates before that one has
been accepted, which needs the link's first update to wait behind four other
operations at its bank. Three other links give at most three, so the phase
adds a walk of the allocator and makes link 0 the last in the bank's round
robin.

``row_credits`` runs after the ``merge`` phase:

* Session 100 takes 5,000-byte MPDUs on link 0 only. Those at numbers 0, 128
  and so on up to 896 wait in the retry queue while links 1 to 3 send the
  short MPDUs between them, as in ``retry_span``.
* Link 0 meanwhile holds numbers 127 and 128 of session 101, and its report
  fails 127. Link 0 is then the last link that bank 1 served, and the walk
  after that report stays in bank 0, where the window of 101 starts.
* Link 0 resends the eight long MPDUs. Its report starts at 128, so it has
  seven rows to update from bank 1 on.
* Links 1 to 3 report one MPDU each, at number 191 of sessions 102 to 104, in
  the same cycle. The merge of the first starts a walk in bank 1.
* Every MPDU must be acknowledged, and ``SESS_STATUS`` must then show session
  100 not busy. A lost update leaves its window open.

A probe of the RTL outside the bench showed bank 1 serving links 1, 2 and 3,
the walk and then link 0, two cycles apart. Link 0 had all four credits out
with up to three rows ready, and the top's buffer for it held four updates.
The longest resolution in the phase was 26 cycles. The walk reaches bank 1 in
the very arbitration in which link 0 would otherwise be served, so the phase
has no slack there. The bench cannot see the credits, so any change to these
reports must be checked against the mutant again.

Session finder (23)
~~~~~~~~~~~~~~~~~~~

The stuck bit makes ``u_any_finder`` return 108 when 109 is the lowest
session with queued entries and 108 has none. The round robin falls back on
that finder only when no session above the last one served has entries, so
the pick goes wrong when link 0 serves 109 twice running while the queue of
108 is empty. The first round took this for a wasted pick. In fact the
builder reads the stale head of 108 and sends what it finds there.

``round_robin`` runs after the ``limits`` phase. Session 108 sends one MPDU
and then seven queued together, and later two more, which take slots 0 and 1.
Its empty queue then names slot 2, which session 109 takes next. Session 109
then sends twelve MPDUs with a count limit of four, so that the round robin
must come back to it past the empty queue of 108.

Both phases pass on the RTL. On the mutated netlist that sign-off builds
(``+signoff_mutant=N``, seed 1) each run fails with its mutant and passes
with none::

    merge   +signoff_mutant=17  BENCH FAIL: 1 errors in run merge
            SESS_STATUS of session 100 once all its MPDUs were acknowledged: enabled 1 busy 1, expected 1 0
    limits  +signoff_mutant=23  BENCH FAIL: 42 errors in run limits
            link 0 handle 3b82ef seq 2 index 0: MPDU sent again after it was acknowledged

Refused head (14)
~~~~~~~~~~~~~~~~~

The mutant only keeps ``head_refused`` from setting ``resume_valid``.
``resume_slot`` still takes ``pending[0].slot`` on a refusal. A refusal
closes the A-MPDU, and in ``BUILD_CLOSE`` the list port writes the session's
new head. There are three cases:

* A candidate failed the fit test before the refusal (``do_close_fit``).
  ``resume_valid`` is already set, and ``resume_slot`` holds the refused slot
  in both designs.
* Entries were consumed before the refused one (``consumed_any``). The mutant
  takes the head from ``next_slot`` at ``last_consumed`` and the non-empty
  flag from ``last_consumed != shadow_tail``. The refused entry is
  ``pending[0]``, which the builder fetched through the next pointer of the
  last entry it popped. Only the tail of a queue or of a retry chain gets a
  new next pointer, and that slot is neither while it is in flight. The head
  is therefore the refused slot and the flag is 1, as in the RTL.
* Nothing was consumed and no candidate failed. The mutant writes nothing,
  and the RTL writes back the head that it read in ``BUILD_LIST``, with the
  flag set.

In the last case the RTL's write holds ``list_busy`` for one cycle, which
delays an allocation or an END by that cycle. The specification sets no cycle
for either, so no bench can tell the two apart. This is an argument by
reading the RTL, not a formal proof. An equivalence proof of the two netlists
would fail on that cycle.

Round-robin pointer (29)
~~~~~~~~~~~~~~~~~~~~~~~~

The mutant inverts bit 0 of ``end_sid_seen`` only where ``BUILD_PICK``
chooses between the END's session and the round robin, not where ``session``
is loaded. When the END names a session with entries and its neighbour has
none, the mutant builds the same A-MPDU but moves ``last_picked`` to the
session that the round robin would have picked.

We checked the statement of the first round against both specifications.
The specification, section Retry queue, says that a link that receives an END
with a count of 0 builds from its own queue, round robin over its sessions
with queued entries. It does not say where that round robin stands after an
A-MPDU built on an END with a nonzero count. The interface specification has
no rule for it either, since its round robins are those of the number
requests and the banks. The statement holds, and 29 stays a survivor. Note
that the mutant passes over one session each time a retry-led A-MPDU comes
between two picks, so a session could wait as long as retries keep coming.
The specification bounds neither.

Sign-off, second round
~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/ampdu_link.toml --only bench,coverage``::

    PASS  bench        15 of 15 items passed, 142 s
    PASS  coverage     3 of 3 items passed, 129 s
          lines 100 % (at least 90), 663 of 663 covered
          branches 98.462 % (at least 90), 320 of 325 covered

``signoff run signoff/ampdu_link.toml --only mutants``::

    all pass 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
    control pass 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

``signoff run signoff/ampdu_top.toml --only bench,coverage`` passed, with
lines at 99.271 % and branches at 98.058 %, and ``--only mutants`` gave::

    all pass 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent, 3 set aside)
    control pass 70 % (at least 70), 14 of 20 caught (2 others proved equivalent)

========================= ================= ==================
Mutants                   Before            After
========================= ================= ==================
Partition, all modules    26 of 30          28 of 30
Partition, control logic  17 of 20          17 of 20
Top, all modules          26 of 30          26 of 30
Top, control logic        14 of 20          14 of 20
========================= ================= ==================

The two phases lengthen ``merge`` from 2,663 to 10,671 cycles and ``limits``
from 3,487 to 5,375. In the partition's bench check the twelve runs took
30.5 s together and ``airtime`` 6.6 s alone, the longest, with ``merge`` at
3.5 s and ``limits`` at 2.1 s. The top's took 27.4 s together. The machine
was running a layout beside them. Sign-off allows 40 s for each run, and the
watchdogs of the new phases stop them at 15,000 and 6,000 cycles.

Still surviving after the second round
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* 14 and 29 in the partition's draw, for the reasons above. Neither is proved
  equivalent.
* 92, 93 and 106 in the partition's control draw, which we did not look at in
  this round.
* In the top's draw, 11, 19, 23 and 28, and 90, 99, 100, 101, 104 and 106 in
  control. The phases of this round catch none of them, so the top still
  meets both bars with no margin.
* The phase for 17 depends on the walk reaching bank 1 in the same
  arbitration as link 0, as noted above.
