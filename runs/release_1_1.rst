Release 1.1
===========

Release 1.1 is commit 640ee05. We cloned it into an empty folder, with no
build folder, and ran ``make signoff`` in one sitting: the cell list,
synthesis of both levels, the layout of the partition, its views and its
whole ``signoff run``, the layout of the top and its whole ``signoff run``,
then the project's own checks. ``make`` then built the hand-off views in
the same clone.

=============================== ===============================================
Item                            Result
=============================== ===============================================
Commit                          640ee05
Started, ended                  04:04:35 and 04:53:34 UTC, 21 December 2026
Run time of ``make signoff``    2,939 s, on a machine that a CI rehearsal shared
Partition verdict               ``SIGNOFF PASS ampdu_link: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
Top verdict                     ``SIGNOFF PASS ampdu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults``
Own checks                      ``own checks: 13 run, 0 failed, 0 open``
Exit status                     0
``make`` afterwards             no layout stage redone; views of both levels present; ``check_handoff: PASS, all 23 files present and not empty in build/handoff``
=============================== ===============================================

Both sign-off runs had the committed ``runs/signoff.csv`` of the whole runs
of release 1.1 before them, and their ``record`` checks compared every
recorded figure with it::

    PASS  record       19 of 19 items passed, 0 s      (ampdu_link)
    PASS  record       20 of 20 items passed, 0 s      (ampdu_top)

Main figures beside the README's
--------------------------------

================================== ===================== ====================
Figure                             README (whole runs)   Release run
================================== ===================== ====================
Partition setup / hold (ps)        +78.1 / +5.4          +78.1 / +5.4
Top setup / hold (ps)              +79.5 / +8.1          +79.5 / +8.1
Top power (mW)                     157.2                 157.25
Top wire length (um)               732,851               7.3285e+05 (printed)
Partition and top synthesized      35,753 / 41,018       35,753 / 41,018
Bench figures                      1.924, 6, 1.635, 14   1.924, 6, 1.635, 14
Flat timing, worst hold, FF (ps)   7.53                  7.53
Boundary skew, SS / TT / FF (ps)   -10.68 / -11.32 /     -10.68 / -11.32 /
                                   13.39                 13.39
Vt report, SLVT share              2.59% / 2.83%         2.59% / 2.83%
================================== ===================== ====================

No figure differs. The routed DEF of each level, without its header lines,
is the same file as that of the layout that the whole runs judged: the flow
repeats exactly at a fixed thread count (8), which ``tools/pnr.mk`` sets.
The views of the release build carry the same clock insertion figures as
those in the integration notes, for example::

    view_insertion: clk, 102 port registers, late rise 459.52 to 493.32 ps, written into .../ampdu_top_slow.lib
    view_insertion: clk, 584 port registers, late rise 223.45 to 257.23 ps, written into .../ampdu_link_slow.lib

Not done in this run
--------------------

* The CI sequence ran on a clean clone of commit 86fd0b0, whose scripts,
  flow and bench are those of 640ee05 (the commit between them changes the
  README, the run records and ``runs/signoff.csv``), 16 of 16 in 33 minutes
  with an empty home folder. An earlier rehearsal on 0ef67fe passed too.
* The DRC deck checked 42 of the partition's 208 windows and 292 of the
  top's 1,458 in this run. Two more seeds of the top, on the same layout,
  are in ``runs/signoff_release_1_1.rst``.
* Release 1.0 was not built again. Its commit, ddac425, is unchanged.
