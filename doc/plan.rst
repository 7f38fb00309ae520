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

The requirements estimate 24,000 cells for the partition and 16,000 for
the top. The measured sizes are far above both, and the plan is corrected
to them rather than the design being padded or cut.

================ ========== ======================== ==========================
Level            Estimate   Synthesized (frozen RTL) Placed (release 1.1)
================ ========== ======================== ==========================
``ampdu_link``   24,000     35,753                   44,656
``ampdu_top``    16,000     41,018                   53,839
all levels       112,000    184,030                  232,463
================ ========== ======================== ==========================

Synthesized counts are sign-off's ``size`` figures of the frozen RTL's
netlists (db3cb18). Placed counts are sign-off's ``placement`` figures of
the layout of release 1.1, whose partition is that of the frozen outline
(runs record "Both levels at the frozen outline"), and include scan, the
clock tree, hold buffers and repair.

The sizing parameter cannot close the gap. The slot table's per-slot
registers set the partition size (about 9,000 of its 12,340 registers),
and ``BA_BITS_PER_CYCLE`` moved the partition by under 10% between 32 and
128 bits in the first synthesis (44,867 cells at 64, the fewest of that
trial; runs record "First synthesis"). A later trial on changed RTL gave
32 bits 6.5% fewer cells, still far from 24,000, and 32 bits would miss
the 26-cycle resolution target by six cycles or more. The parameter
therefore stays at 64. The top's own cells are mostly the crossbar's
slots, the bank pipelines and the link steering, none of which the
parameter touches.

Sign-off's size check holds the synthesized cells, buffers and ties aside,
to 1.5 times the locked ``cells`` figures (twice the estimates): 35,747 of
at most 72,000 for the partition and 41,013 of at most 48,000 for the top.

Floorplan
---------

The outline was frozen with the RTL and is set in each level's flow
settings as fixed values. It no longer follows the synthesized area, so a
netlist that grows shows up as utilization.

================ ======================== ======================== ===========
Level            Die (um)                 Core (um)                Area (um2)
================ ======================== ======================== ===========
``ampdu_link``   120.528 x 156.600        118.368 x 154.440        18,875
``ampdu_top``    540.000 x 270.000        537.840 x 267.840        145,800
================ ======================== ======================== ===========

We derived the partition from the routed area of the frozen RTL on the
first outline. Its cells, taps and SRAMs took 9,871 um2, so 54% needs
18,280 um2 of core. The first outline (135.648 x 144.720 um) kept the
partition nearly square, and the top's 2:1 then followed from the width of
the partition row. That gave the top 300 um of height and left about two
thirds of the north strip empty. The partitions now take that height
instead.

* Partition width. The core is 274 steps of the 0.432 um x grid and the
  die 279, with the 1.08 um margin on each side. With the 10.368 um
  channel the row pitch is 130.896 um, which is 2,727 M5 tracks, so the
  pins of every copy stay on the top's tracks.
* Partition height. 18,280 um2 over 118.368 um gives 154.4 um, rounded to
  572 rows (154.440 um). The SRAM column needs 112.08 um of it.
* Top width. The margin, the 24 um west column snapped to the grid
  (partitions from x = 25.488 um), four partitions and three channels end
  at 538.704 um, and the die is rounded up to 540.000 um.
* Top height. The margin, 3.24 um of port buffer rows, the partition, a
  north strip of 108.0 um and the margin give 270.000 um, so the top is
  exactly 2:1. The strip holds the upright banks (84 um plus their halo)
  along its north edge, with about 18.7 um of rows below them.

Every figure is on its grid (0.432 um in x, 0.27 um rows). The locked
ceilings on the die area are about 1% above these outlines (19,100 and
147,500 um2). Utilization is a target of 54% for each partition, held
between 53% and 55% after routing by the floorplan check, and the top's
aspect is held between 1.9 and 2.1. The floorplan check also holds every
edge pin on a track of its layer, and at the top every pin of each placed
partition on the top's tracks.

The banks stand upright in facing pairs, because the turned banks of the
first arrangement left no router access to their pins (runs record
"Routing trial of the turned scoreboard banks").

The top's own cells gather between links 1 and 2, where all four links'
buses meet the banks and the allocator. Left to the stock placement they
crowded the foot of the north strip and overflowed the global route there.
The top's placer therefore aims its routability at 60% of the tracks, and
M6, whose power straps already take about a fifth of its tracks in the
strip, keeps a tenth back for detailed routing in place of the kit's
quarter. The global route then ends with no overflow (runs record "Routing
room in the north strip").

Power
-----

Partitions carry M1 and M2 rails and M5 and M6 straps, with supply pins on
M6. The top adds M7 straps over everything and M8 and M9 for power only,
fed from bumps at a 40 um pitch, each modelled as source points on the M9
straps under its pad. The 3% static drop per rail is shared as 0.5%
inside a partition and 2.5% at the top, because the banks' 32 mW dominate
the top. SRAM power for the drop analysis is 8 mW per 256x128, 5 mW per
256x64 and 3 mW per 128x64 at SS.

Clock trees
-----------

Each level builds its own tree to a skew of 30 ps, and the boundary between
the two is held to the same 30 ps in flat timing. The partition's tree
starts at its ``clk`` pin. Its SRAM clock pins hang on the register tree
beside their nearest registers, so they stand about 13 ps after the
register mean at the slow corner, and take no part in the boundary.

The top's tree drives each partition pin early by the insertion that the
partition's view states. The stock abstract stated the earliest and latest
of all clock sinks, clock gates and SRAMs included. The views now state the
mean early and mean late insertion of the partition's 584 port registers,
the registers that capture from an input port or launch to an output port,
at each input slew of the table (``flow/scripts/view_insertion.tcl``).
At the slow corner and an ideal edge that is 187 and 223 ps, against 191
and 230 ps for all sinks.

That alone left the port registers 10 to 27 ps ahead of their partners at
the slow corner in a trial, because the tree builder balances on placement estimates,
and the routed branches down to the partition pins come out faster against
the short leaves at the top's registers than estimated. The corners also
disagree, since the partition's insertion is mostly cells and the top's
branch to it mostly wire: a partition level at the slow corner is about
15 ps late at the fast one. The routed top is therefore balanced once more
(``flow/scripts/top_clock_balance.tcl``). For each partition it compares
the pin's arrival plus the view's insertion with the middle of the arrival
range of the top registers that exchange data with that partition, late at
the slow corner and early at the fast one. It times on the extracted top
each clock buffer that could stand in front of the pin and each size of
the pin's driver, keeps the choice that leaves the larger of the two
offsets smallest, routes the changed nets and measures again, for up to
three rounds. In release 1.1 it resized the two drivers of the partition
pins in one round, and left every partition within 5.5 ps of level at both
corners. Flat timing then reads 10.7, 11.3 and 13.4 ps of boundary skew at
the slow, typical and fast corners (runs record "Clock at the partition
boundary").

Block-ack resolution
--------------------

The specification allows 26 cycles for a 1,024-bit report, from its first
beat accepted on ``ba`` to its last row update accepted by its bank, also
when every link of one session reports in the same cycle. We count from the
cycle in which the header is accepted at the partition's pins (cycle 0),
with the beats back to back, 64 bitmap bits a cycle.

============================================== ===== ================================
Stage                                          Cycle Note
============================================== ===== ================================
Header in the partition's port registers       1     the top's resolution timer starts
Bitmap beat ``j`` resolved by step ``j``       j+2   16 steps, the last in cycle 17
Last row ready and sent, credit in hand        18    19 when the row waits for the
                                                     wrap chunk or another held row
Update in the partition's output registers     19
Update at the head of the link's buffer        20    written at the end of cycle 19
Accepted by its bank                           20-21 a bank accepts every second
                                                     cycle, in a phase of its own
============================================== ===== ================================

An update that meets nothing is accepted 20 to 22 cycles after the header,
so at most two operations can stand ahead of the last one in its bank.

What competes is the bank. Each bank takes one operation every two cycles.
A link sends at most one row every two cycles, and its consecutive rows lie
in consecutive banks. Every link of a session that holds own numbers up to
its last beat sends its last row in cycle 18 or 19, and those rows meet in
one bank when their start numbers put them there. In release 1.1 the
crossbar accepted one link's update per bank, round robin with the
allocator's walks and the retry queue's SETs, and all banks in the same
phase. Four last updates in one bank were then accepted in cycles 21, 23,
25 and 27, a walk and a SET ahead of them added four cycles, and a link
whose earlier updates waited behind another link's in a bank reached its
last row later still. The directed runs measured 29 cycles with the four
last rows in one row of a bank, 29 with two rows of one bank, 31 with drops
and a walk at that bank, and 35 with a link's credits out
(runs record "Block-ack resolution in the worst case").

We weighed five ways:

* Serving the last rows ahead of walks and SETs. Four updates still need
  eight cycles at one bank.
* More credits. They add no bank time, and a link's updates leave its
  buffer in order.
* A shorter resolver pipeline, the last row one cycle earlier. It saves
  one cycle, changes the partition and its views, and four updates still
  need eight cycles.
* A bank that accepts every cycle. The SRAM is single-ported and every
  operation reads and writes.
* Joining updates to one row in the crossbar, with the links ahead of the
  allocator and the SET port, and the banks' phases staggered. This was
  taken.

A session has two rows in each bank, so the last updates of its links are
at most two operations once updates to one row join. With the links ahead,
walks and SETs never stand before them, and they wait only in a cycle in
which no link update waits for that bank. With banks 0 and 2 in one phase
and banks 1 and 3 in the other, a link's updates to consecutive rows leave
in consecutive cycles, so a link held back once at a busy bank catches up
at the next instead of falling two cycles behind for the rest of its
report. The cost is a 4x4 comparison of the buffer heads and a shorter
turn for the allocator at a bank that link updates keep busy. The
directed runs measure 22 to 24 cycles for the cases above.

The bound is not yet met by construction. A unit sweep of the resolvers,
the crossbar and the banks over every start chunk of four links
(``make resolve-sweep``, runs record "Block-ack resolution in the worst
case") finds 23 of 131,072 cases over 26 where the four A-MPDUs lie in one
session window, up to 28 cycles, and 29 with start numbers inside a chunk.
In each of them one link's report starts a chunk below the window start,
and that link meets another link's different row in each bank in turn.
Release 1.1's crossbar reached 33 to 35 in the same classes.
The sweep prints the start chunks, offsets, phase and arbiter states of
the longest case of each class. The target stays open in
``signoff/pending`` with this figure.

Three crossbar changes were measured against these cases (the join with
the links ahead, the deepest buffer first, the staggered phases), and the
third left the misses above. What remains is head-of-line blocking in each
link's buffer. A link's oldest update waits at a busy bank while the
updates behind it, which name other banks, could leave. A crossbar that
may take any buffered update of a link would limit most updates' wait to
their own bank, where one session has two rows. It needs a comparison of
all 16 buffered rows for each bank, and the report's last update must
still be held until every earlier one is accepted, so that the
allocator's walk follows the merges. By our count that hold can still cost
a join (another link's update to the same row then leaves alone), and it
does nothing for a link that waits for credits, so it would not give the
bound by construction either. Release 1.2 does not carry it.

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
