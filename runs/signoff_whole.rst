Whole sign-off runs at the frozen outline
=========================================

Both levels were laid out again at the frozen outline
(``runs/pnr_frozen_outline.rst``, layout built at commit d511dee from the
netlists of db3cb18), and ``signoff run`` then ran whole on each, first the
partition and then the top, each with ``--record`` so that
``runs/signoff.csv`` holds every main figure. Each run read the working
tree at the commit named below, with the build folder of that layout. The
commits between d511dee and those named change the bench, documents, the
hand-off rules and a views setting of the top, none of which the layout
reads.

Partition, commit 091b73c
-------------------------

The run ended in SIGNOFF PASS with 28 checks passed and six not applicable
(frozen, antenna, rebuilt, levels and faults, with nothing to judge, and
record, which wrote 17 figures)::

    PASS  slack        36 of 36 items passed, 414 s
    PASS  drc          3 of 3 items passed, 903 s
            note: the deck ran on 42 of the die's 208 windows; --seed draws others
    PASS  gatesim      24 of 24 items passed, 972 s
    PASS  mutants      2 of 2 items passed, 1127 s
    PASS  ir           2 of 2 items passed, 1334 s
    PASS  goals        1 of 1 items passed, 0 s
            18875 (at most 19100)
    SIGNOFF PASS ampdu_link: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The mutants now stand at 28 of 30 over all modules and 17 of 20 in
control, after the two bench phases of ``runs/bench_mutants.rst``.

Top, commit d0de4f2
-------------------

The run ended in SIGNOFF PASS with 29 checks passed, ``levels`` among them,
and five not applicable (frozen, antenna, rebuilt and faults, with nothing
to judge, and record, which wrote 18 figures)::

    PASS  slack        36 of 36 items passed, 370 s
    PASS  gatesim      24 of 24 items passed, 699 s
    PASS  ir           2 of 2 items passed, 1540 s
            drop/VDD 1.4127 % (at most 2.5), 8.9 mV at u_sb.u_alloc.u_sram.u_macro (272.744, 257.04)
            drop/VSS 1.6797 % (at most 2.5), 10.6 mV at u_sb.u_alloc.u_sram.u_macro (272.744, 256.656)
    PASS  mutants      2 of 2 items passed, 2538 s
    PASS  drc          3 of 3 items passed, 3507 s
            note: the deck ran on 292 of the die's 1458 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
            build/signoff/ampdu_link/report.json says PASS
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS ampdu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's IR drop counts each partition with the 24.45 mW of its own run
and the supply bumps of ``signoff/ampdu_top_bumps.toml``, regenerated for
the new die. All levels together hold 184,001 cells in sign-off's count.
Two DRC seed runs of the top ran beside this run, and the partition's
whole run beside its seed runs, so the run times above are longer than a
run alone would take.

Figures
-------

==================================== ================= =====================
Figure                               ``ampdu_link``    ``ampdu_top``
==================================== ================= =====================
Die (um)                             120.528 x 156.600 540.000 x 270.000
Die area against its goal (um2)      18,875 of 19,100  145,800 of 147,500
Utilization of the core              53.97%            63.16% (partitions in)
Placed cells                         44,656            54,001
Setup slack, slow (ps)               +78.1             +24.8
Hold slack, fast (ps)                +5.4              +9.6
Static IR drop                       0.335% VDD,       1.41% VDD, 1.68% VSS
                                     0.341% VSS
Power, workload (mW)                 24.45             156.9
Lines and branches covered           100%, 98.5%       99.3%, 98.1%
Mutants, all and control             28/30, 17/20      26/30, 14/20
Clock skew, own registers (ps)       17.2              30.4
DRC windows checked                  42 of 208         292 of 1,458
==================================== ================= =====================

DRC on other windows
--------------------

The deck checks a sample of windows, drawn anew with ``--seed``. On the
same layout we ran the drc check alone with other seeds, each into a folder
of its own::

    signoff run signoff/ampdu_link.toml --only drc --seed 11 -j 4 --out build/signoff/link_drc_seed11
    (and seeds 12, 13 and 14)
    signoff run signoff/ampdu_top.toml --only drc --seed 21 -j 4 --out build/signoff/top_drc_seed21
    (and seed 22)

================ ======= ====================== ==========================
Level            Seed    Windows                Result
================ ======= ====================== ==========================
``ampdu_link``   default 42 of 208              PASS, 0 violations
``ampdu_link``   11      42 of 208              PASS, 0 violations
``ampdu_link``   12      42 of 208              PASS, 0 violations
``ampdu_link``   13      42 of 208              PASS, 0 violations
``ampdu_link``   14      42 of 208              PASS, 0 violations
``ampdu_top``    default 292 of 1,458           PASS, 0 violations
``ampdu_top``    21      292 of 1,458           PASS, 0 violations
``ampdu_top``    22      292 of 1,458           PASS, 0 violations
================ ======= ====================== ==========================

The runs name only how many windows they drew, not which. We placed each
window on the deck's grid of at most 10 um (13 x 16 at the partition, 54 x
27 at the top) from the clip box of its GDS in the runs' folders. Windows
with few shapes can share a place in that count, so the union is a lower
bound: at least 120 of the partition's 208 windows over its five runs, and
at least 463 of the top's 1,458 over its three. Every window drawn was
clean. The seed runs ran beside other runs, so their times (about 450 to
1,000 s at the partition and 6,300 s at the top) are no guide.

Own checks on the same layout
-----------------------------

``scripts/own_checks.sh`` ran at commit 091b73c on the same layout and
passed all 12, the bad-input cases included (the floorplan check's new
bounds among them: a core too small, a routed core too large, a pin half a
track off, a top outside 1.9 to 2.1 and a partition half a track off)::

    pass  floorplan-link      pass  bad-floorplan
    pass  floorplan-top       pass  bad-floorplan-top
    pass  vt-report           pass  bad-vt-report
    pass  xcheck              pass  bad-xcheck
    pass  scan-shift          pass  bad-scan-shift
    pass  flat-timing         pass  bad-flat-timing
    own checks: 12 run, 0 failed, 0 open

Flat timing, in ps::

    mode   corner   setup_wns  hold_wns  boundary skew  partition flops  top flops
    func   slow     12.73      25.96     69.08          478.2-507.7      525.1-553.5
    func   fast     357.84     4.36      40.15          306.5-332.4      326.3-347.6

Not judged by these runs
------------------------

* The DRC deck ran on a sample of windows at each level, so the rest of
  each die is not checked by it.
* The SRAMs have a typical view only, so their timing is derated by 10% and
  their power is what the IR settings state. Power and IR drop are
  estimates for that reason.
