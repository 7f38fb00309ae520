Release 1.2
===========

Release 1.2 is commit 1510473. It was cloned into an empty folder, with no
build folder, and ``make signoff`` ran in one sitting: the cell list,
synthesis of both levels, the layout of the partition, its views and its
whole ``signoff run``, the layout of the top, release 1.1's layout rebuilt
from 640ee05 for the top's ``[frozen]`` check, the top's whole ``signoff
run``, then the project's own checks. ``make`` then built the hand-off
views in the same clone.

=============================== ===============================================
Item                            Result
=============================== ===============================================
Commit                          1510473
Started, ended                  16:29:54 and 17:43:24 UTC, 21 December 2026
Run time of ``make signoff``    4,410 s, on a machine that a CI rehearsal of
                                the same commit shared for its first 30 minutes
Partition verdict               ``SIGNOFF PASS ampdu_link: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
Top verdict                     ``SIGNOFF PASS ampdu_top: 31 passed; not applicable: antenna, rebuilt, faults``
Own checks                      ``own checks: 14 run, 0 failed, 1 open``
Exit status                     0
``make`` afterwards             18 s, no layout stage redone, the top's views
                                written; ``check_handoff: PASS, all 23 files present and not empty in build/handoff``
=============================== ===============================================

The open own check is the unit sweep of block-ack resolution, which
``signoff/pending`` lists with its figure. Since one of the project's own
checks fails, release 1.2 is not signed off, although both sign-off runs
passed::

    open  resolve-sweep (listed in signoff/pending)
    SWEEP FAIL: 4902 cases over 26 cycles, 0 errors, 4 of 4 processes failed, longest 29 cycles, woffset case 13085: ...

The top's run compared its layout with release 1.1's routed top, which the
same run had rebuilt with DEFs equal to the signed-off ones (md5
``037e93a3...`` for the top and ``889467b9...`` for the partition)::

    PASS  frozen       4 of 4 items passed
    frozen ports 0 changes
    frozen pins 0 changes
    frozen pin_order 0 changes
    frozen outline 0 changes
    PASS  goals        6 of 6 items passed, 0 s
    goals bench_max_ba_resolve_cycles 24 (at most 26)
    PASS  record       20 of 20 items passed, 0 s

The routed DEF of each level, without its header lines, is the same file
as that of the layout that the whole runs of ``signoff_release_1_2``
judged at 89e1f55 (md5 ``4f0107b9...`` for the partition and
``4db46c0a...`` for the top). A first clean-checkout run of 7f7fff3, before
the bench change of 7b2000f, also ended in SIGNOFF PASS at both levels with
the same DEFs, in 3,822 s.

Main figures
------------

================================== ===================== ====================
Figure                             Whole runs, 89e1f55   Release run, 1510473
================================== ===================== ====================
Partition setup / hold (ps)        +78.1 / +5.4          +78.1 / +5.4
Top setup / hold (ps)              +70.3 / +8.3          +70.3 / +8.3
Top power (mW)                     156.9                 156.87
Top IR drop, VDD                   1.71%                 1.71%
Top wire length (um)               731,022               731,022
Top placed cells                   52,630                52,630
Longest resolution over all runs   24                    24
Workload figures                   1.924, 6, 1.433, 9    1.924, 6, 1.433, 9
Top mutants, all and control       28/30, 19/20          29/30, 19/20
Partition mutants                  27/30, 18/20          28/30, 18/20
Top lines and branches covered     99.4%, 98.3%          99.47%, 98.49%
Bench runs, sum of wall times      40.45 s (top run)     39.19 s top, 29.28 s partition
Flat timing, worst hold, FF (ps)   8.27                  8.27
Boundary skew, SS / TT / FF (ps)   25.46 / 14.07 / 23.02 25.46 / 14.07 / 23.02
Vt report, SLVT share              2.59% / 2.75%         2.59% / 2.75%
================================== ===================== ====================

Only the bench's figures moved, with the bench change (``runs/bench_mutants``,
Release 1.2). The bench's wall times depend on the machine's load. The top's
twelve runs took 39.19 s here, next to the CI rehearsal, and 31.7 s alone.

The ``[frozen]`` counts equal those of the whole runs: 3,363 cells added,
4,572 removed, 29,353 resized, 49,191 moved and 58,406 nets rerouted, since
the top was placed and routed anew from its frozen floorplan.

Not done in this run
--------------------

* The DRC deck ran on its default sample of windows (42 of 208 in the
  partition, 292 of 1,458 at the top). The seeds 41 and 42 of the top ran on
  the same layout before (``signoff_release_1_2``).
* The unit sweep's misses stay open, as above.
