Implementation plan
===================

The engine is built as one top (``ampdu_top``) with four copies of one
hardened link partition (``ampdu_link``). The behaviour is in the
specification and the ports and registers are in the interface
specification. This note derives the sizes, budgets and margins that the
constraints and the layout scripts use, and says where each one lives.

Clocks and modes
----------------

=========== ========= ============= =============================================
Clock       Mode      Period        Notes
=========== ========= ============= =============================================
``clk``     func      1,250 ps      core, all four partitions
``pclk``    func      10,000 ps     APB, asynchronous to ``clk``
every clock shift     10,000 ps     ``test_mode`` and ``scan_en`` held at 1
=========== ========= ============= =============================================

Uncertainty is 38 ps for setup and 8 ps for hold in both modes. Setup is
judged at SS (0.63 V, 100 C) and hold at SS and FF, with 5% derates on
cells and nets and 10% on the SRAMs, which have a typical view only.

The two clocks meet only in the APB crossing and the reset and interrupt
synchronizers. Each crossing is bounded by ``set_max_delay
-ignore_clock_latency`` of one core period with no hold check. Data that
crosses is held in ``pclk`` flops while a toggle passes a two-stage
synchronizer, so the bound keeps the data ahead of its qualifier.

Port budgets
------------

The top's budgets are the specification's. A partition's south ports sit
straight above the top's ports, and about 30 ps of top buffer and wire lie
between them, so each partition budget is the top's plus 30 ps.

================== ========== ============== ================
Interface          Top        Partition      Source
================== ========== ============== ================
``qm_desc``        550 ps     (top only)     specification
``mpdu``           500 ps     530 ps         top + 30 ps
``ba``             625 ps     655 ps         top + 30 ps
APB                4,000 ps   (top only)     specification
north ports        (inside)   512 ps         see below
================== ========== ============== ================

Every signal between a partition and the top is registered on both sides.
Of the 1,212 ps left after setup uncertainty, the top takes 700 ps (its
clock to output or setup, its port buffer and up to about 150 um of strip
wire to the first register slice), and the partition keeps 512 ps, which is
written into its constraints as a 700 ps port delay.

Sizes
-----

The first synthesis at 64 bitmap bits a cycle gave 44,867 cells for the
partition and 37,409 for the top against estimates of 24,000 and 16,000
(runs record "First synthesis"). The slot table's per-slot registers set
the partition size (about 9,000 of its 12,600 registers), and the bitmap
width moved it by under 10% between 32 and 128 bits, with 64 giving the
fewest cells in that trial. ``BA_BITS_PER_CYCLE`` therefore stays at 64,
which also keeps the 26-cycle resolution target. A later trial on changed
RTL gave 32 bits 6.5% fewer cells, which is still far from 24,000 and
would miss the resolution target by six cycles or more.

Both levels stay within sign-off's size bar of 1.5 times the planned
``cells`` (72,000 and 48,000).

Floorplan
---------

The partition core is sized for 1.35 times the synthesized cell area plus
the three SRAMs at 54% utilization, with utilization taken over the core
(cells, taps and macros). The first placement gave a die of
136.944 x 146.070 um and 48.9% before the clock tree, scan-enable growth
and hold repair (runs record "First placement").

The top's width is set by the partition row (four partitions, three 10 um
channels, a west column and the core margins), and its height by the
partition and a north strip of at least 120 um. The first placement gave
605.664 x 302.940 um, 2:1. The banks stand upright in facing pairs,
because the turned banks of the first arrangement left no router access to
their pins (runs record "Routing trial of the turned scoreboard banks").

Power
-----

Partitions carry M1 and M2 rails and M5 and M6 straps, with supply pins on
M6. The top adds M7 straps over everything and M8 and M9 for power only,
fed from bumps at a 40 um pitch, each modelled as source points on the M9
straps under its pad. The 3% static drop per rail is shared as 0.5%
inside a partition and 2.5% at the top, because the banks' 32 mW dominate
the top. SRAM power for the drop analysis is 8 mW per 256x128, 5 mW per
256x64 and 3 mW per 128x64 at SS.

Scan
----

Flops are swapped for scan flops after the floorplan and stitched by
location after a first global placement. Each partition has four chains
and the top four (three in ``clk`` and one in ``pclk``). Chains never mix
clocks and never end on a synchronizer's first stage. Partition ``K`` uses
top scan bits ``4K`` to ``4K+3``. The top's ``clk`` chains use bits 16 to
18 and its ``pclk`` chain bit 19. Clock gates take ``scan_en`` on their
test enable.

Cell list
---------

A script derives the approved list from the installed Liberty and LEF at
build time. It removes every cell with a signal output whose drive has a
fractional part, every AOI and OAI gate with more than six inputs, and
every SLVT sequential cell, and keeps fillers, taps and decaps. Every step
reads the same list, so hold repair uses integer-drive buffers in place of
the kit's hold cells, whose area is budgeted in the 1.35 growth factor.
SLVT stays at or below 28% of the cells at each level, with 20% as the aim.
