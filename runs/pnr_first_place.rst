First placement of the partition and the top
============================================

We placed both levels with the floorplan, pin, grid and scan hooks of
``flow/scripts`` (``make -f tools/pnr.mk link-place link-views top-place``),
then global-routed the top and routed the bank nets in detail
(``top-route-trial``). Timing is at the slow corner with ideal clocks,
after detailed placement, from ``3_detailed_place.rpt`` of each level. The
top reads the placed partition's LEF and a slow timing view written in a
session of its own. The last run used the netlists that synthesis wrote
after commit d3cb210: the partition at 37,206 cells (12,609 registers) and
the top at 33,637 cells (9,674 registers).

Results of the last run
-----------------------

================================= ===================== =====================
Figure                            Partition             Top
================================= ===================== =====================
Die (um)                          136.944 x 146.070     605.664 x 302.940
Placed cells                      40,727                38,956
Utilization (cells, taps, macros) 48.9%                 51.5%
Worst setup slack, SS             +100.2 ps             +48.0 ps
Setup TNS, SS                     0                     0
Scan flops stitched               12,609 in 4 chains    9,674 in 4 chains
scan_en buffers                   776, 3 levels         498, 3 levels
Global route overflow             not run               21 gcell edges, 1 track each
Bank nets routed in detail        n/a                   1,065, 0 violations
================================= ===================== =====================

Utilization is taken before the clock tree, scan-enable growth and hold
repair. The outline is sized for 54% after 1.35 times the synthesized
area, so 49% at placement is on plan. The top's overflow leaves free
tracks on every edge, and the tightest gcell is at 105%::

    partition   worst slack max 100.15
                clk period_min = 1149.85 fmax = 869.68
    top         worst slack max 47.99
                clk period_min = 1202.01 fmax = 831.94
                pclk period_min = 5176.37 fmax = 193.19

The top's worst path runs from ``u_sb.resolve_done[2]`` to
``u_sb.perf_ba_resolve_max[6]``.

What failed on the way
----------------------

SLVT flops at the floorplan. The floorplan step repairs timing, threshold
swaps included, before the stock flow bars any cell, and it turned some
flops into DFFHQNx1 SLVT. The scan swap found no approved twin for them and
stopped. ``outline.tcl`` now applies the approved list at the start of the
floorplan step.

Retry SRAM at the west end. With the banks in facing pairs the strip is
600 um long, and the retry queue's logic sat far from its SRAM: nine
long-wire buffers after ``rd_out`` and a TNS of -16.8 ns. We moved the
sequence and retry SRAMs to the middle of the strip, back to back.

Port paths across a partition. The next worst paths were
``ba3_valid`` to ``u_report_start.report_start[3]`` in the strip (-58 ps),
then a partition's ``scan_out`` to the top's ``scan_out`` port (-25 ps,
446 ps inside the partition). The first disappeared with later RTL. For
the second the chains now run down and back up a column, so that both ends
lie by the north edge, and the top's scan ports for a partition stand
straight above its scan pins.

==================================== ======== ========= =========
Top run                              WNS (ps) TNS (ps)  Congested
==================================== ======== ========= =========
SRAMs at the west end                -85.4    -16,810.8 13
SRAMs in the middle                  -58.1    -109.1    2
Partition netlist from synthesis     -25.1    -75.0     26
Chains ending north (this run)       +48.0    0         21
==================================== ======== ========= =========

The first two rows placed a partition that we synthesized ourselves from
the working tree (44,867 cells), because the published partition netlist
was still the port list alone. The later rows also differ in their netlists, which synthesis rewrote
between runs, so only the first two rows compare the floorplan alone.

Early sign-off
--------------

``signoff run --early`` on each placed DEF, with the partition's slow,
typical and fast views:

* partition: SIGNOFF PARTIAL, lock, placement (taps), sdc, constrained and
  exceptions all pass;
* top: SIGNOFF FAIL on ``constrained``, 64 unconstrained endpoints in each
  mode, ``mpdu0_data[112]`` to ``mpdu3_data[127]``. These are the reserved
  bits of the MPDU descriptor, which the partition drives from constants,
  so its timing view has no arc to them. Taps, sdc and exceptions pass.

Not checked
-----------

* Hold: no clock tree yet, so the fast-corner slacks in the reports mean
  little.
* The top has the partition's slow view only, so it was timed at SS alone.
* Static IR drop: the bump source points are written to
  ``results/.../power_sources.toml`` of the top, but no drop was computed.
* Detailed routing of the whole top, and any routing of the partition.
