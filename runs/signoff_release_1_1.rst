Whole sign-off runs of release 1.1
==================================

Both levels were built by ``make`` at commit be090c5: the partition's
layout is that of release 1.0 (its routed netlist and extraction are the
same files), with new views, and the top was laid out again with the
boundary clock balanced and room in the north strip. ``signoff run`` then
ran whole on each, first the partition and then the top, each with
``--record``, on the working tree with the bench of commit b43b1e8 and that
build folder. The later commits change the top's views, a final report and
bound of the balancing step, which left the routed top the same (DEF and
netlist compared), and documents.

Partition
---------

The run ended in SIGNOFF PASS with 28 checks passed and six not
applicable (frozen, antenna, rebuilt, levels and faults, with nothing to
judge, and record, which wrote 17 figures, all equal to release 1.0's)::

    PASS  slack        36 of 36 items passed, 531 s
    PASS  bench        15 of 15 items passed, 1252 s
    PASS  coverage     3 of 3 items passed, 1288 s
    PASS  ir           2 of 2 items passed, 1466 s
    PASS  drc          3 of 3 items passed, 1563 s
            note: the deck ran on 42 of the die's 208 windows; --seed draws others
    PASS  gatesim      24 of 24 items passed, 1666 s
    PASS  mutants      2 of 2 items passed, 1894 s
    SIGNOFF PASS ampdu_link: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Top
---

The run ended in SIGNOFF PASS with 29 checks passed, ``levels`` among them,
and five not applicable (frozen, antenna, rebuilt and faults, with nothing
to judge, and record, which wrote 18 figures)::

    PASS  slack        36 of 36 items passed, 621 s
    PASS  coverage     3 of 3 items passed, 1178 s
    PASS  power        4 of 4 items passed, 1293 s
    PASS  gatesim      24 of 24 items passed, 1393 s
    PASS  clocks       16 of 16 items passed, 1532 s
    PASS  ir           2 of 2 items passed, 1594 s
            drop/VDD 1.701 % (at most 2.5), 10.7 mV at u_sb.u_alloc.u_sram.u_macro (272.744, 257.04)
            drop/VSS 1.3873 % (at most 2.5), 8.74 mV at u_sb.u_alloc.u_sram.u_macro (272.744, 256.656)
    PASS  mutants      2 of 2 items passed, 2926 s
    PASS  drc          3 of 3 items passed, 3139 s
            note: the deck ran on 292 of the die's 1458 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS ampdu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Two DRC seed runs of the top and a CI rehearsal shared the machine with
these runs, so their times are longer than a run alone would take.

Figures
-------

==================================== ================= ======================= =====================
Figure                               ``ampdu_link``    ``ampdu_top`` 1.0       ``ampdu_top`` 1.1
==================================== ================= ======================= =====================
Die area against its goal (um2)      18,875 of 19,100  145,800 of 147,500      145,800 of 147,500
Utilization of the core              53.97%            63.16% (partitions in)  63.17% (partitions in)
Placed cells                         44,656            54,001                  53,839
Setup slack, slow (ps)               +78.1             +24.8                   +79.5
Hold slack, fast (ps)                +5.4              +9.6                    +8.1
Static IR drop                       0.335% VDD,       1.41% VDD, 1.68% VSS    1.70% VDD, 1.39% VSS
                                     0.341% VSS
Power, workload (mW)                 24.45             156.9                   157.2
Wire length (um)                     315,926           691,009                 732,851
Lines and branches covered           100%, 98.5%       99.3%, 98.1%            99.4%, 98.3%
Mutants, all and control             28/30, 18/20      26/30, 14/20            29/30, 19/20
Clock skew, own registers (ps)       17.2              30.4                    20.2
DRC windows checked                  42 of 208         292 of 1,458            292 of 1,458
==================================== ================= ======================= =====================

The partition's figures are those of release 1.0 but for the mutants of its
control draw (17 of 20 before). The top's wires grew by 6% as its cells
spread up the strip, and its setup slack rose by 55 ps.

DRC on other windows
--------------------

On the same top layout the drc check ran alone with two other seeds, each
into a folder of its own::

    signoff run signoff/ampdu_top.toml --only drc --seed 31 -j 4 --out build/top_drc_seed31
    signoff run signoff/ampdu_top.toml --only drc --seed 32 -j 4 --out build/top_drc_seed32

================ ======= ====================== ==========================
Level            Seed    Windows                Result
================ ======= ====================== ==========================
``ampdu_top``    default 292 of 1,458           PASS, 0 violations
``ampdu_top``    31      292 of 1,458           PASS, 0 violations
``ampdu_top``    32      292 of 1,458           PASS, 0 violations
================ ======= ====================== ==========================

The runs name how many windows they draw, not which, so the windows that
the three runs cover together are not known. The partition's layout did
not change, and its DRC runs of release 1.0 (``runs/signoff_whole.rst``)
still stand for it.

Own checks
----------

``bash scripts/own_checks.sh`` on the same layout, 13 of 13 passed. The new
check ``bad-bump-model`` shows the bump generator stopping on a grid
without its east VSS straps. The flat timing lines are in the runs record
"Clock at the partition boundary"::

    own checks: 13 run, 0 failed, 0 open
