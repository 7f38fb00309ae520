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
