Whole sign-off runs of the release 1.2 layout
=============================================

Both levels were built by ``make`` at commit 89e1f55: the partition's
layout is that of releases 1.0 and 1.1 (the same routed DEF), and the top
was laid out again with the new crossbar (runs record "Functional ECO of
the crossbar change"). ``signoff run`` ran whole on each, with
``--record``, on the working tree at 89e1f55 and later commits that change
only documents, records and the Makefile's order of targets.

Top, first run
--------------

The top ran first, so its ``levels`` check found no run of the partition
on the new RTL and failed. Every other check passed::

    PASS  frozen       4 of 4 items passed, 284 s
    PASS  bench        16 of 16 items passed, 267 s
    PASS  coverage     3 of 3 items passed, 310 s
    PASS  gatesim      24 of 24 items passed, 683 s
    PASS  ir           2 of 2 items passed, 1266 s
    PASS  mutants      2 of 2 items passed, 1800 s
    PASS  drc          3 of 3 items passed, 2349 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail ampdu_link: no run of its own has judged this GDS; see 'signoff help levels'
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF FAIL ampdu_top (not signed off): 29 passed; failed: levels; not applicable: antenna, rebuilt, faults, record

Partition
---------

The partition then ended in SIGNOFF PASS with 28 checks passed and six not
applicable (frozen, antenna, rebuilt, levels and faults, with nothing to
judge, and record, which wrote 17 figures)::

    PASS  bench        15 of 15 items passed, 250 s
    PASS  coverage     3 of 3 items passed, 477 s
    PASS  drc          3 of 3 items passed, 574 s
            note: the deck ran on 42 of the die's 208 windows; --seed draws others
    PASS  gatesim      24 of 24 items passed, 790 s
    PASS  mutants      2 of 2 items passed, 922 s
    PASS  ir           2 of 2 items passed, 950 s
    SIGNOFF PASS ampdu_link: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its layout figures equal release 1.1's. Its mutants read 27 of 30 and 18
of 20: mutant 17 (bit 2 of the resolver's next credit count inverted),
which ``row_credits`` caught in release 1.1, now survives, because the new
crossbar drains each link's buffer fast enough that no run sends a fifth
update behind an inflated count.

Top, second run
---------------

With the partition judged, the top ran whole again on the same layout and
ended in SIGNOFF PASS with 30 checks passed, ``levels`` among them, and
four not applicable (antenna, rebuilt and faults, with nothing to judge,
and record, which wrote 18 figures)::

    PASS  ir           2 of 2 items passed, 1430 s
    PASS  mutants      2 of 2 items passed, 2298 s
    PASS  drc          3 of 3 items passed, 2705 s
            note: the deck ran on 292 of the die's 1458 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS ampdu_top: 30 passed; not applicable: antenna, rebuilt, faults, record

Its figures equal the first run's, but for the power and drop, which now
count each partition's own run (156.9 mW, 1.71%).

Figures
-------

==================================== ================= ======================= =======================
Figure                               ``ampdu_link``    ``ampdu_top`` 1.1       ``ampdu_top`` 1.2
==================================== ================= ======================= =======================
Die area against its goal (um2)      18,875 of 19,100  145,800 of 147,500      145,800 of 147,500
Utilization of the core              53.97%            63.17% (partitions in)  63.08% (partitions in)
Placed cells                         44,656            53,839                  52,630
Setup slack, slow (ps)               +78.1             +79.5                   +70.3
Hold slack, fast (ps)                +5.4              +8.1                    +8.3
Static IR drop                       0.341%            1.70% VDD, 1.39% VSS    1.71%
Power, workload (mW)                 24.45             157.2                   156.9
Wire length (um)                     315,926           732,851                 731,022
Lines and branches covered           100%, 98.5%       99.4%, 98.3%            99.4%, 98.3%
Mutants, all and control             27/30, 18/20      29/30, 19/20            28/30, 19/20
Clock skew, own registers (ps)       17.2              20.2                    25.9
Longest resolution over all runs     24                n/a                     24
DRC windows checked                  42 of 208         292 of 1,458            292 of 1,458
==================================== ================= ======================= =======================

The top's ``[frozen]`` check against release 1.1's routed DEF passed on
ports, pin shapes, pin order and outline, and counted what the new layout
changed: 3,363 cells added, 4,572 removed, 29,353 resized, 49,191 moved and
58,406 nets rerouted, since the top was placed and routed anew.

The top's mutants: survivor 28 (bit 5 of the round robin's pointer in bank
0's arbiter, which orders the SET port against the allocator) is new in
the draw of the changed crossbar, and no run makes both of those wait on
bank 0 long enough to tell the order. 23 and 100 survive as before.

DRC on other windows
--------------------

On the same top layout the drc check ran alone with two more seeds::

    signoff run signoff/ampdu_top.toml --only drc --seed 41 -j 4 --out build/top_drc_seed41
    signoff run signoff/ampdu_top.toml --only drc --seed 42 -j 4 --out build/top_drc_seed42

================ ======= ====================== ==========================
Level            Seed    Windows                Result
================ ======= ====================== ==========================
``ampdu_top``    default 292 of 1,458           PASS, 0 violations
``ampdu_top``    41      292 of 1,458           PASS, 0 violations
``ampdu_top``    42      292 of 1,458           PASS, 0 violations
================ ======= ====================== ==========================

Own checks and flat timing
--------------------------

``bash scripts/own_checks.sh`` on the same layout passed 13 of 13, before
the sweep joined the checks. The sweep's own check, run alone after it
joined, fails as ``signoff/pending`` lists it::

    make resolve-sweep SWEEP_PLUSARGS=+classes=63
    SWEEP FAIL: 4902 cases over 26 cycles, 0 errors, 4 of 4 processes failed, longest 29 cycles, woffset case 13085: ...

Flat timing of the top with four routed partitions::

    mode   corner   status  setup_wns  hold_wns  skew   skew_bound
    func   slow     pass    68.65      25.21     25.46  30
    func   typical  pass    275.82     17.66     14.07  30
    func   fast     pass    379.06     8.27      23.02  30

The balancing step's new bound stopped the route stage on a copy of the
routed top's global route into which ``tests/cases/late_partition_clock.tcl``
put four RVT buffers in front of ``u_link0``'s clock pin::

    top_clock_balance: u_link0 skew to the furthest partner 86.6 ps
    [ERROR FLW-0995] top_clock_balance: a partition is 86.6 ps from its furthest partner, over the 30 ps bound

Not run
-------

The clean-checkout ``make signoff`` of a release commit, which names a
release, was not run in this session.
