Both levels at the frozen outline
=================================

The outline was frozen at 120.528 x 156.600 um for the partition and
540.000 x 270.000 um for the top, with die-area ceilings of 19,100 and
147,500 um2 in the locked limits. The first layout (135.648 x 144.720 um
and 600.480 x 300.240 um) failed those goals, so both levels were laid out
again from the frozen RTL's netlists (db3cb18) with no other change to the
flow. The outline is now fixed in each level's settings, and the outline
script only checks it (grid, margins, SRAM column, partition row, a north
strip of at least 108 um and an aspect between 1.9 and 2.1).

Layout
------

The layout was built at commit d511dee (``make link-final link-views
top-final``, 8 threads, about 4 minutes for both levels). The partition
took the taller shape without trouble. Its south pins now stand at a pitch
of 0.576 um (197 pins) and its north pins at 0.288 um (398 pins), all on
M5 tracks. The SRAM column takes 112.08 um of the 154.44 um core, and the
rows under it hold no logic, as before.

At the top the north strip is 108 um tall instead of 150 um, so the
east-west buses between the partitions and the shared units have fewer
horizontal tracks. Global routing reported 1,606 gcell edges over
capacity, against 24 on the first outline::

    Layer   Resource   Demand   Usage   Max H / Max V / Total
    M2      1685344    207000   12.28%  3 / 0 / 439
    M4      1640399    331689   20.22%  3 / 0 / 881
    M6      1056319    218726   20.71%  2 / 0 / 281
    Total  10537744   1234834   11.72%  8 / 2 / 1606

No edge is short by more than three tracks, all of them on the horizontal
layers in the strip, and the detailed router finished with no violation.
The shared units still gather between links 1 and 2, under the sequence
and retry SRAMs, with the bank merge stages between each bank pair
(``runs/ampdu_top_place.png``). We did not guide the crossbar: the top's
worst setup paths are the link steering's headroom compare into the input
(a chain of eight full adders, +12.7 ps in the flow's final report at SS)
and the link ports' budgets, not the bank buses.

The top's tree reaches its boundary flops later than before (mean arrival
about 525 to 553 ps at SS, against 496 to 516 ps), while the partitions'
boundary flops stay at 478 to 508 ps. The boundary skew in flat timing is
therefore 69 ps at SS and 40 ps at FF, against 41 and 29 ps on the first
outline. The partition view's clock tree delay includes the SRAM clock
pins, which hang about 60 ps later on the register tree than its flops, so
the top drives each partition's clock pin early by more than its flops
need. All boundary paths still pass with at least 418 ps of setup and 24
ps of hold.

Figures
-------

================================= ================== ==================
Figure                            First outline      Frozen outline
================================= ================== ==================
Partition die (um)                135.648 x 144.720  120.528 x 156.600
Partition utilization, routed     51.9%              53.97%
Partition placed cells            44,035             44,656
Partition setup / hold, sign-off  +55.5 / +12.9 ps   +78.1 / +5.4 ps
Partition IR drop, worst rail     0.341%             0.341%
Partition power (workload, SS)    24.6 mW            24.45 mW
Partition DRC (sampled windows)   0 on 42 of 210     0 on 42 of 208
Top die (um)                      600.480 x 300.240  540.000 x 270.000
Top setup / hold, sign-off        +86.9 / +10.2 ps   +24.8 / +9.6 ps
Top global route overflow         24 edges           1,606 edges
Flat timing, worst hold           10.3 ps            4.4 ps
================================= ================== ==================

The partition's worst hold (+5.4 ps at FF) is on the north input
``seq_gnt_seq[6]``, whose budget counts from the mean clock arrival, and
the top's worst flat hold (+4.4 ps at FF) is on ``scan_in[17]`` into the
sequence allocator in the functional mode. The top's worst setup at SS
(+24.8 ps) is the input ``mpdu1_ready`` into link 1: its 500 ps budget
counts from the top's mean clock arrival (580 ps), and link 1's clock pin
is reached at 508 ps.
