SRAM clocks on the register tree
================================

The clock tree is built with the SRAM clock pins taken off the clock net,
so that the tree builder gives them no macro tree of their own, and the
pins are joined to the register tree afterwards
(``flow/scripts/cts_detach_srams.tcl`` and ``cts_attach_srams.tcl``). The
first way of joining them failed at the top and decided the second.

What was run
------------

``make -f tools/pnr.mk top-cts`` on the placed top (netlist of commit
d3cb210, partition views of the first routed partition), twice, with only
the joining script changed. Arrivals are at the slow corner, late, from a
session of our own on ``4_cts.odb`` with placement parasitics.

First try: straight on a leaf
-----------------------------

Each SRAM clock pin went onto the leaf net whose driver stood nearest, and
then onto the leaf whose nearest register stood nearest. The banks stand at
the north edge, and the nearest register clock pin was still 64 to 72 um
from each bank's clock pin. The leaf buffer then drives that much more
wire::

    cts_attach_srams: u_sb.g_bank\[1\].u_bank.u_sram.u_macro on clknet_leaf_21_clk, nearest pin 68.3 um away
    network latency u_sb.g_bank[1].u_bank.u_sram.u_macro/clk   760.54
    top registers 9674 mean 581.4

Bank 1 was clocked about 180 ps after the registers that feed it, so every
bank input needed that much more hold, and repair inserted 5,180 hold
buffers with hold still short of its margin (RSZ-0064).

Fix: a buffer for each SRAM
---------------------------

Each SRAM now gets a BUFx6f (LVT, one of the tree's own cells) placed by its
clock pin, driven from the net that feeds the buffer of the leaf passing
nearest. The SRAM then sits at the same depth of the tree as the registers
around it. The buffer is kept from later repair.

============================ ================= =================
Top after the clock tree     Straight on leaf  Own buffer
============================ ================= =================
Bank clock, latest (ps)      760.5             625.5
Mean register arrival (ps)   581.4             583.3
Hold buffers inserted        5,180             1,876
Worst setup slack (ps)       +1.9              +19.2
Worst hold slack (ps)        +0.5              +2.5
============================ ================= =================

In the partition the nearest registers stand 3 to 15 um from the SRAM
clock pins, and the change made little difference there (1,617 against
1,715 hold buffers at the tree, on different netlists).

Not settled
-----------

The banks still spread from 60 ps before to 50 ps after the mean register
arrival at the slow corner, because the leaves near them are themselves
early or late. It costs hold buffers but fails no check. A bank tree of its
own, balanced to the mean, was not tried.
