Release 1.0
===========

Release 1.0 is commit ddac425. We cloned it into an empty folder, with no
build folder, and ran ``make signoff`` in one sitting: the cell list,
synthesis of both levels, the layout of the partition, its views and its
whole ``signoff run``, the layout of the top and its whole ``signoff run``,
then the project's own checks. ``make`` then built the hand-off views in
the same clone.

=============================== ===============================================
Item                            Result
=============================== ===============================================
Commit                          ddac425
Started, ended                  20:57:08 and 22:03:41 UTC, 20 December 2026
Run time of ``make signoff``    3,993 s, on a machine that other runs shared
Partition verdict               ``SIGNOFF PASS ampdu_link: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
Top verdict                     ``SIGNOFF PASS ampdu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults``
Own checks                      ``own checks: 12 run, 0 failed, 0 open``
Exit status                     0
``make`` afterwards             no layout stage redone; top views written; ``check_handoff: PASS, all 23 files present and not empty in build/handoff``
=============================== ===============================================

Both sign-off runs had the committed ``runs/signoff.csv`` of the whole runs
before them, and their ``record`` checks compared every recorded figure
with it::

    PASS  record       19 of 19 items passed, 0 s      (ampdu_link)
    PASS  record       20 of 20 items passed, 0 s      (ampdu_top)

Main figures beside the README's
--------------------------------

================================= ==================== ====================
Figure                            README (whole runs)  Release run
================================= ==================== ====================
Partition setup / hold (ps)       +78.1 / +5.4         +78.1 / +5.4
Top setup / hold (ps)             +24.8 / +9.6         +24.8 / +9.6
Partition die area (um2)          18,875               18,875
Top die area (um2)                145,800              145,800
Partition power (mW)              24.45                24.45
Partition cell area (um2)         8,040                8,040
Partition wire length (um)        315,926              315,926
Partition and top synthesized     35,753 / 41,018      35,753 / 41,018
Bench figures                     1.924, 6, 1.635, 14  1.924, 6, 1.635, 14
Flat timing, worst hold, FF (ps)  4.36                 4.36
Boundary skew, SS / FF (ps)       69.08 / 40.15        69.08 / 40.15
Vt report, SLVT share             2.59% / 2.36%        2.59% / 2.36%
Off-list instances                0 / 0                0 / 0
================================= ==================== ====================

No figure differs. The routed DEF of each level, without its header lines,
is the same file as that of the layout that the whole runs judged (commit
d511dee): the flow repeats exactly at a fixed thread count (8), which
``tools/pnr.mk`` sets.

Not done in this run
--------------------

* The CI sequence ran on a clean clone of commit 407fd89, whose sources,
  scripts and tests are those of ddac425 (the commits between them change
  only ``runs/``). It passed 16 of 16 steps in 2,724 s.
* The DRC deck ran on its default sample of windows at each level. The
  extra seeds of ``runs/signoff_whole.rst`` ran on the layout of d511dee,
  which this run reproduced.
* The SRAMs' timing, power and IR drop rest on a typical view and are
  estimates.
* Commits after ddac425 change documents and records only: the
  integration notes (their weakness list brought in line with the
  README's, and a note on the crossing bounds that the top's views leave
  out), the README and ``runs/``. No source, script, constraint or test
  changed after the release commit.
