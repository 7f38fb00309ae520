Routing trial of the turned scoreboard banks
============================================

The plan turns the four 256x128 banks R90 along the north edge of the
strip, pins facing south, and keeps R0 and MY in facing pairs as the
fallback if the router cannot reach the turned pins cleanly. We tried the
turned banks at the first top placement and took the fallback.

What was run
------------

* Top netlist of that time (43,050 cells), placed on the plan's first
  outline: die 403.056 x 201.690 um, north strip 58 um, banks R90 in a row
  along the north edge. The partition RTL had not landed, so the top used
  a stand-in partition of the plan's size (86.4 x 141.75 um) with the real
  port list.
* Global route of the whole top on M2 to M7 (``make top-route-trial``,
  ``flow/scripts/route_trial.tcl``).
* Detailed route of the 1,065 signal nets on the bank pins alone, every
  other signal net held as special, so that the trial measures access to
  the pins and not the crowding of the strip.

What failed
-----------

The router found no access point on any of the 1,068 bank pins. On a
turned bank the pins fall half an M5 track off the track grid. We moved
the banks by 0.024 um to put them on the tracks and removed the grid:
access points were then found, but every one of the 1,068 pins ended in a
short on M4, 2,512 violations in all after five iterations. The M4 landing
of the via is 0.084 um wide and runs into the bank's M4 obstruction, which
covers the whole macro up to its edge, so no track offset cures it.

The router's lines are kept in ``tools/logs/pnr_bank_pins_r90.txt``.
The first short::

    srcs: net:clk inst:u_sb.g_bank\[0\].u_bank.u_sram.u_macro
    bbox = (59.6050, 183.6000) - (59.6890, 183.6240) on Layer M4

The global route of that outline ended with 7,450 congested gcell edges,
0.8% of the die over capacity, the worst spot at 209% by the descriptor
pins at the west end of the south edge.

Fix
---

We took the plan's fallback in ``flow/scripts/top_macros.tcl``:

* the banks stand upright in two facing pairs (MY west, R0 east, a 20 um
  channel between their pins for the merge stages and hold buffers), each
  pair over the channel between two partitions;
* the strip is at least 120 um tall and the partition core is near square
  (112:105), in ``flow/scripts/floorplan_common.tcl``;
* the sequence and retry SRAMs, which no longer need the west end, stand
  back to back in the middle of the strip (see ``pnr_first_place.rst``).

The outline follows from the measured partition area, so the top is now
605.664 x 302.940 um rather than the plan's 480 x 240 um.

Before and after
----------------

================================= ======================= =======================
Figure                            Banks R90, plan outline Banks in facing pairs
================================= ======================= =======================
Top die (um)                      403.056 x 201.690       605.664 x 302.940
Bank pins without access          1,068                   0
Bank nets, violations left        no route                0 (after 5 iterations)
Global route, congested edges     7,450                   21 (all with free tracks)
Global route, worst gcell         209%                    105%
Signal track use, M2 to M7        23.6%                   7.5%
================================= ======================= =======================

The second column used the stand-in partition and an older top netlist,
and the third the netlists that synthesis wrote after commit d3cb210
(partition 37,206 cells, top 33,637), so the two columns differ in more
than the bank orientation. The access result depends on neither.

Not checked
-----------

* Detailed routing of the whole top: only the bank nets were routed.
* The trial ran before clock tree synthesis, with the clock as one net.
* The specification's floorplan section still describes the turned banks
  and the 50 um strip.
