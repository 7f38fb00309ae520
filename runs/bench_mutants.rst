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

Top draws and the partition's control survivors, third round
-------------------------------------------------------------

Both of the top's draws stood exactly at their bars: 26 of 30 over all
modules, with 11, 19, 23 and 28 surviving, and 14 of 20 in control, with 90,
99, 100, 101, 104 and 106 surviving. The partition's control draw kept 92, 93
and 106, which no earlier round had looked at. The RTL and the draws did not
change. We added seven directed phases to five runs, let the full slot table
task of the airtime run take its link as an argument, and gave the MAC model
two report controls: a number that the next report marks whoever holds it,
and a pause between a report's header and its first bitmap beat. The bench
still has twelve runs.

==== ================================================ ==========================================
No.  Change                                           Outcome
==== ================================================ ==========================================
11   link 0's resolver: the wrap term of row 1 stuck  caught by ``wrap_row`` (``merge``)
     at 0 in ``row_open``
19   link 1's resolution timer stops at 1,015, not    caught by ``slow_reports`` (``reports``)
     1,023
23   bit 21 of ``DESC_DROPS`` stuck at 0 in its adder survives, out of reach of any run
28   bank 0's arbiter keeps the SET port first after  caught by ``drop_burst``
     a SET                                            (``retry_pressure``)
90   session 57's unnumbered count loaded every cycle caught by ``session_numbers``
                                                      (``reuse_disable``)
99   link 2: session 2's queue head and tail written  caught by ``session_numbers``
     for every other session and never for its own
100  bank 3's SRAM enable loses the sweep             survives, equivalent in function by our
                                                      reading of the RTL
101  link 2: word 15 of the resolver's number map     caught by ``stray_bits`` (``reports``)
     also written by every record
104  link 3: session 106's queue head and tail never  caught by ``session_numbers``
     written
106  link 2: the retry load register never loaded     caught by ``full_table``
     (``load_slot``)                                  (``retry_pressure``)
==== ================================================ ==========================================

==== ================================================ ==========================================
No.  Partition, control draw                          Outcome
==== ================================================ ==========================================
92   ``pick_offered[245]`` stuck at 0, so slot 245    caught by ``single_failures`` (``limits``)
     can be picked in two cycles running
93   ``resume_valid`` not held after a fit failure or survives, equivalent in function by our
     a refusal                                        reading of the RTL, as 14
106  the builder's ``end_ready`` stuck at 1           survives, equivalent in function in the
                                                      top by our reading of the RTL
==== ================================================ ==========================================

Wrapped word in the start row (11)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Own numbers below the report's start in the start's own 64-bit word are
reached only by the last bitmap word, one cycle after the last step. The
resolver keeps the start row open until then. The mutant drops that term for
row 1, so when row 1 also takes an acknowledgement on the last step and
another row is waiting, row 1 goes out in the cycle of the wrap, and the
clear of its flag overrides the wrap's set. The wrapped number is never
merged, and the window stops there.

``wrap_row`` follows the pattern of ``row_credits``. Session 96 starts at 228,
36 into word 3 of the map (words counted from 0, two to a row). Its
5,000-byte MPDUs at numbers 228, 428, 1,162 and 1,236 fit link 0 alone and
wait in the retry queue while links 1 to 3 send the 1,005 short MPDUs
between them. Link 0 then sends the four together. Its 1,024-bit report
starts at 228 and fails it, acknowledges 1,162 (word 2, row 1) on the last
step and 1,236 (word 3 below the start) from the wrap, while 428 in row 3
waits. ``SESS_STATUS`` must show the session not busy at the end. The phase
covers the start row 1 only, which is where the draw's mutant sits.

Resolution counter (19)
~~~~~~~~~~~~~~~~~~~~~~~

``PERF_BA_RESOLVE_MAX`` reads resolution times up to 1,023. With bit 3 of the
saturation compare inverted, link 1's timer stops at 1,015. ``slow_reports``
holds each link's bitmap back for 1,040 cycles after its header, one link at
a time after a ``PERF_CTRL`` clear, and expects 1,023.

Drops into one bank (28)
~~~~~~~~~~~~~~~~~~~~~~~~

After a SET is granted, the mutant leaves the SET port above the last grant,
so SETs that come every arbitration keep bank 0 from the links and the
allocator. ``drop_burst`` sets the retry limit to 1 and has each link fail an
A-MPDU of 64 numbers in bank 0, then send eight more whose report, in the
same cycle on all four links, acknowledges numbers in bank 0. On the RTL the
four reports came 278 cycles after the failing ones, and the longest
resolution was 12 cycles. With the mutant it was 59, against the 26 of
``ba_resolve_cycles``. The bench cannot see the drops. A probe of the RTL
outside the bench showed SETs waiting at every arbitration of bank 0 from
about 80 to 460 cycles after the failing reports, so the phase has some 180
cycles of slack before the drops run out. Any change to its timing must be checked against the mutant again.

The phase also showed that ``RETRY_DROPS`` can lag the bench's model by
hundreds of cycles after a burst, because the queue drops at most one entry
every two cycles. ``drop_burst`` and ``full_table`` therefore poll
``SESS_STATUS`` until each session's window has closed before the counters are
read.

Sessions and slots not used before (90, 99, 104, 106, 92)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Four of these sit in logic that each session or slot has a copy of, and the
bench never used those sessions on those links. ``session_numbers`` runs
sessions 2, 57 and 106 on all four links with windows of 32, so that the
input is refused and steers some MPDUs without a number. Each session must
send on every link and read not busy once drained. With 90, the enable of
session 57 is refused as busy at once. With 99 and 104 the links send
entries that were never taken. The choice of sessions follows the draw: the
per-session queue tables and counts of the other 125 sessions are still
reached only where the bench happens to use them, and a sweep of all 512
session and link pairs would need 512 ``LINK_STATE`` writes, more than a run
can afford.

106 never loads ``load_slot``, so each returned credit frees the slot that
the register held from its start (511 in sign-off's runs, which start every
register at ones) in place of the offered slot, which stays offered. The leak
shows only when the link is full. ``full_table`` repeats the airtime run's
full slot table on link 2, and the retries then find no room.

Partition 92 lets the retry finder pick slot 245 again in the cycle after it
was picked, which offers its MPDU twice. During a retirement pass the entry
SRAMs are read for consecutive slots, and a pick waits while its own SRAM is
read, so within a pass the mutant's second pick in the next cycle is always
held off. The double pick needs the slot to become RETRY at the end of a
pass. In ``single_failures`` session 110 fills about 240 slots of link 0, and
session 111, with a count limit of 1, puts ten MPDUs behind them. Each fails once,
alone in its A-MPDU, so its retry is picked just after a pass of one entry.
The phase still caught 92 with the fill moved four slots either way.

Numbers not sent (101)
~~~~~~~~~~~~~~~~~~~~~~

With 101, every record of an A-MPDU also sets its bit position in word 15 of
link 2's number map. A report that steps through word 15 then acknowledges a
number that the link never sent. ``stray_bits`` gives each link a session
that starts in word 14. The report for its first MPDU starts 64 numbers
higher, so the MPDU fails, and marks that number, which nobody holds yet.
After 63 more MPDUs the window start reaches that number. A bit set for it
carries the window start past next, and the session stays busy.

Survivors argued by reading
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* 23 changes ``DESC_DROPS`` only after 2,097,152 dropped descriptors. The input
  takes at most one descriptor a cycle, and the longest run is some 24,000
  cycles, so no run within 40 s can reach it. The specification defines the
  count, so the mutant is not equivalent. It stays a survivor.
* 100 leaves bank 3's rows as they were before a core reset. Every session is
  disabled by the reset, and an enable clears all eight of the session's rows
  before it writes the sequence row and the mask, with the APB access ending
  after all three. A MERGE needs an outstanding A-MPDU, a SET a retry entry
  and a WALK one of those or a grant, and the reset clears the links, the
  queue and the allocator. No operation can therefore read a row of bank 3
  before the CLEAR of its session. This is a reading of the RTL, not a proof.
  Sign-off's proof cuts the SRAMs out, so the sweep's writes count as a change
  at their pins.
* Partition 93 clears ``resume_valid`` one cycle after it is set. In
  ``BUILD_CLOSE`` the builder then takes the consumed-entry path, whose head
  is the next pointer of the last consumed entry. As for 14, that is the same
  slot in every case but a refusal of the very first entry. There the mutant
  writes nothing and the RTL writes back the head it read, which holds
  ``list_busy`` one cycle longer, a timing the specification does not set.
* Partition 106 lets the slot table take an END in any builder state. A link
  pulls only from ``BUILD_IDLE``, in the same edge at which it enters
  ``BUILD_WAIT_END``, and leaves that state only on the END. The top sends one
  END for each pull, and a core reset clears both sides, the links last and
  until the sweep ends, so no END from before it survives. An END therefore
  reaches the head of the buffer only in ``BUILD_WAIT_END``, where
  ``list_busy`` is low, and the two designs take it in the same cycle. A
  proof of the partition alone fails, because there an END can come without
  a pull. This is a reading, not a proof.

Each new phase was run against its mutant on the mutated netlist that
sign-off builds (seed 1, registers started at ones), and each run failed
there and passed with no mutant::

    top merge           +signoff_mutant=11   SESS_STATUS of session 96 once all its MPDUs were acknowledged:
                                             enabled 1 busy 1, expected 1 0
    top reports         +signoff_mutant=19   PERF_BA_RESOLVE_MAX after a report on link 1 held 1040 cycles
                                             after its header (058) reads 000003f7, expected 000003ff
    top reports         +signoff_mutant=101  SESS_STATUS of session 82 with every number acknowledged:
                                             enabled 1 busy 1, expected 1 0
    top retry_pressure  +signoff_mutant=28   PERF_BA_RESOLVE_MAX 59 with drops into the same bank, target
                                             at most 26
    top retry_pressure  +signoff_mutant=106  link 2 has no A-MPDU outstanding after 1000 cycles
    top reuse_disable   +signoff_mutant=90   APB write of 00000139 to 018 failed (pslverr 1)
    top reuse_disable   +signoff_mutant=99   link 2 handle 22f0ce seq 2973 index 0: handle was never accepted
    top reuse_disable   +signoff_mutant=104  link 3 handle 3fffff seq 4095 index 0: handle was never accepted
    link limits         +signoff_mutant=92   link 0 handle cf655 seq 4 index 0: MPDU sent again after it was
                                             acknowledged

With 93 every run passed, as the reading expects.

Sign-off, third round
~~~~~~~~~~~~~~~~~~~~~

Both runs were made on cc68f3f with the bench changes of this round.
``signoff run signoff/ampdu_top.toml --only bench,coverage,mutants -j 4``::

    PASS  bench        16 of 16 items passed, 268 s
    PASS  coverage     3 of 3 items passed, 288 s
          lines 99.369 % (at least 90), 2046 of 2059 covered
          branches 98.274 % (at least 90), 911 of 927 covered
    PASS  mutants      2 of 2 items passed, 1279 s
          all pass 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent, 3 set aside)
          control pass 95 % (at least 70), 19 of 20 caught (2 others proved equivalent)

``signoff run signoff/ampdu_link.toml --only bench,coverage,mutants -j 4``::

    PASS  bench        15 of 15 items passed, 248 s
    PASS  coverage     3 of 3 items passed, 255 s
          lines 100 % (at least 90), 663 of 663 covered
          branches 98.462 % (at least 90), 320 of 325 covered
    PASS  mutants      2 of 2 items passed, 605 s
          all pass 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
          control pass 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

Before the bench changes, ``--only mutants`` on de55e7d gave 26 of 30 and 14
of 20 for the top and 28 of 30 and 17 of 20 for the partition. Between the
two commits only the layout flow, its pictures, some check scripts and the
bump model changed, not the RTL, the bench or the design description.

========================= ================= ==================
Mutants                   Before            After
========================= ================= ==================
Top, all modules          26 of 30          29 of 30
Top, control logic        14 of 20          19 of 20
Partition, all modules    28 of 30          28 of 30
Partition, control logic  17 of 20          18 of 20
========================= ================= ==================

The new phases lengthen five runs. The times are those of the bench check,
one run at a time on the RTL, with other work on the machine.

================ ============= ============= ============ ================
Run              Cycles before Cycles after  Top check    Partition check
================ ============= ============= ============ ================
merge            10,671        16,367        2.4 s        2.3 s
retry_pressure   7,055         19,127        2.6 s        3.0 s
reuse_disable    9,951         13,263        1.7 s        1.7 s
reports          7,063         16,135        2.0 s        2.9 s
limits           5,375         9,527         1.7 s        1.5 s
airtime          23,551        23,551        3.1 s        4.0 s
All twelve                                   20.9 s       23.2 s
================ ============= ============= ============ ================

``airtime`` is still the longest run. On the mutated netlist, which the
mutants check runs, it took 8.4 s with no mutant, and ``retry_pressure`` went
from 3.0 s to 6.8 s. Sign-off allows 40 s for each run, and every new phase
keeps a watchdog of its own (6,000 to 12,000 cycles).

These runs left out ``gatesim``, ``design`` and ``lock``. The whole
sign-off run of the partition that followed, on the same bench, passed all
three, so the new phases also pass on the partition's synthesized and final
netlists (``gatesim``, 24 of 24). The mutant checks of the phases above were
made one run at a time, and the mutants check then repeated them in full.

Still surviving after the third round
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Top 23, the ``DESC_DROPS`` adder, which no run within 40 s can reach.
* Top 100, bank 3's sweep, equivalent in function by our reading, not proved.
* Partition 14 and 93, equivalent in function by our reading apart from one
  cycle of ``list_busy`` that the specification leaves free, not proved.
* Partition 29, whose round-robin move the specification leaves free.
* Partition 106, equivalent in function in the top by our reading, not proved.

The phases for 11, 90, 99, 104, 106 and partition 92 reach only the row,
sessions, link or slots that the draw named. Copies of the same logic for
other rows, sessions, links and slots are reached only where the bench
happens to use them. ``drop_burst``, like ``row_credits``, depends on timing
that the bench cannot see.

Release 1.2: the crossbar's survivors
-------------------------------------

The crossbar change of release 1.2 left two new survivors. Both bars held
(top 28 of 30 and 19 of 20, partition 27 of 30 and 18 of 20).

=== ================================================ ==============================================
No. Change                                           Outcome
=== ================================================ ==============================================
28  Top: bit 5 of bank 0's round-robin pointer       Caught by ``enable_in_drops`` (window_refusal)
    stuck at 0 in ``sb_rr_arbiter``
17  Partition: bit 2 of the resolver's next credit   Survives, no consequence at the chip's ports
    count inverted
=== ================================================ ==============================================

Mutant 28 gives the retry queue's SET port the turn at bank 0 again after
each SET, so walks and CLEARs at that bank wait behind a run of SETs. The
new phase ``enable_in_drops`` returns the 128 MPDUs of a session, numbers 0
to 127 in bank 0, to the retry queue and disables the session, so the next
pull drops them back to back. A session enabled during those drops must
finish its eight CLEARs with at most one walk and one SET ahead of each,
which is 64 core cycles, so its APB write may take at most nine ``pclk``
cycles more than an enable with the banks idle. The RTL takes 8 wait states
against 7, and the mutant 33, after all 128 drops.

Mutant 17 lets a link send row updates without a credit. That only shows
when the extra update meets a full 4-entry buffer at the top. A link makes
at most one row every two cycles, and the crossbar now takes a link's
oldest update within three other links' turns by our reading, and no run
of the bench filled a buffer. On a copy of the RTL with the mutant written in, only
``row_credits`` took a link's credits to zero, and the top accepted that
entry in the same cycle, one cycle before the mutant's extra update. The
bench may not reach below the chip's ports, since sign-off's design check
rejects references into the design and the top's netlist renames the
partitions. A bench of the partition alone, holding its credits back,
could catch it. We have not written one.

The partition's mutant 29 is now caught in ``reports``, by a count that
checks the shorter traffic still builds a report ending at every place of
its last word. That count is a check of the run's own setup, not a rule of
the specification.

The same change shortened phases that repeat one check (``slow_reports``,
``refusal_pressure``, the blockers of ``row_credits``, ``wrap_row`` and
``retry_span``, the traffic of ``reports``, ``session_numbers`` and
``spread``, and the settle time of the worst-case phases). Measured the
same way, one run at a time on a shared machine with signoff's build, the
twelve runs took 34.7 s before and 31.7 s after, and their simulated cycles
fell from 170,380 to 162,764. Lines and branches covered rose to 99.47%
and 98.49% at the top.
