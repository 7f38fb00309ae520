Hold on the south ports and the top's global route
==================================================

The first global routes of the whole top failed on the south edge. The
cause was hold repair on the nets between the top's link ports and the
partition pins above them, and the fix moved that margin into the
partition.

What was run
------------

``make -f tools/pnr.mk link-final link-views`` and then ``top-grt``, four
times, with the partition's flow-only constraints
(``flow/scripts/link_flow_constraints.tcl``) as the only change. The top
netlist was that of commit d3cb210, the partition netlist that of the
working tree at each run (35,532 to 37,827 cells). Each run carried the
SRAM clock buffers of ``pnr_sram_clocks.rst``.

First failure
-------------

Global routing ended with 12,779 gcell edges over capacity, all of them
horizontal (M2, M4 and M6), nearly all within 60 um of the south edge::

    [INFO GRT-9011] Tightest area (306.7, 1.1) (308.9, 3.4) um: 301% of what detailed routing can fill
    [ERROR GRT-0116] Global routing finished with congestion.
    srcs: net:ba0_data[0] net:ba0_data[11] ... net:net6793 net:net6806 ...

A top port and its partition pin share an M5 track and stand 1.08 um apart,
with no rows between them, so the net needs no buffer. The top's hold repair
still gave most ``ba*_data`` nets one. The buffer could only stand in the
10 um channel beside the partition, and the net then ran up to 70 um along
the die edge and back::

    net ba0_data[0]:  hold7160 BUFx2_ASAP7_75t_R A at (166.104, 1.080), port at x = 117.696

At the fast corner the data left the top's port at the reference register's
arrival and reached the partition pin about 4 ps short of the hold
requirement that the partition's view states. The partition itself passed
with 1.9 ps on the same inputs, because its own registers sit at its own
mean arrival, and the top drives the partition's clock pin a few ps off
that alignment.

Fix
---

The partition takes the margin of its MAC-side ports itself, in
constraints that only the flow reads. Its inputs (``mpdu_ready``, ``ba_*``)
are repaired for hold as if the data came early, and its outputs
(``mpdu_valid``, ``mpdu_data``, ``ba_ready``) as if the data had to stay
longer. The hold buffers then stand inside the partition by its pins,
where rows are free. Sign-off reads only the committed constraints.

A 25 ps input margin alone moved the top's hold buffers to the last link's
inputs, and a 50 ps margin moved them to the outputs: with the new views
the top's reference register changed, and the partition outputs then fell
4 ps short of the top's 10 ps margin. A 30 ps output margin closed that.

The output margin of this run was written ``-min 30``. A positive minimum
output delay adds hold slack, so it relaxed hold repair on those outputs
instead of making the data stay longer, and the last column's improvement
did not come from it. Release 1.3 corrected the sign to ``-min -30`` and
found no measurable effect either way (the record "Release 1.3", section
The partition's output hold margin).

===================================== ========== ========== ========== ==========
Partition margin (inputs, outputs)    none       -25 ps, 0  -50 ps, 0  -50, +30
===================================== ========== ========== ========== ==========
Top hold buffers at the clock tree    1,842      2,167      2,225      1,674
Nets that failed the route            ``ba*``    ``ba3``    ``mpdu*``  none
Gcell edges over capacity             12,779     704        9,564      16
Tightest gcell                        301%       147%       226%       100%
===================================== ========== ========== ========== ==========

In the last run all 16 edges exceed only the capacity that the 25% layer
adjustment leaves, and each still has free tracks::

    [INFO GRT-9010] 16 gcell edges exceed the adjusted capacity by 16 tracks; all have free tracks.

The partition paid for the margins with about 300 more hold buffers (2,052
at its clock tree and 863 at its global route, against 1,715 and 914 with
the 25 ps input margin, on the earlier netlist), and still met setup by
37.8 ps at the slow corner after extraction.

Not settled
-----------

The margins are sized on the present top. They depend on where
``at_mean_arrival`` puts the top's reference register, which moves with
the tree, so a later top may need them again. A flat timing run across both
levels would show the real margin and was not done.
