First routed partition and top
==============================

Both levels went from placement through the clock tree, repair, global and
detailed routing, fill and the GDS merge, and the partition's LEF and
timing views were written from its routed database. The figures below are
from the last run, with the netlists that synthesis wrote for the RTL of
commit a12aaf9 (partition 35,749 cells and 12,335 registers, top 33,630
cells and 9,676 registers) and the layout scripts of commit 12554c7::

    make synth
    make -f tools/pnr.mk link-final link-views
    make -f tools/pnr.mk top-final route-pictures

Each level takes about five minutes to its GDS on 8 threads.

How the levels are built
------------------------

* The clock tree is built with skew bounded to 30 ps and slew to 60 ps,
  from LVT buffers only, with clock wires estimated on M5. The SRAM clock
  pins are taken off the net first and get a buffer each afterwards
  (``pnr_sram_clocks.rst``).
* After the tree the level's constraints are read again, so that the port
  budgets count from the mean clock arrival. The flow leaves ``scan_en``
  free, so shift paths get hold repair too, and the partition adds hold
  margins on its MAC-side ports (``pnr_south_ports.rst``).
* Setup and hold are repaired at the slow and fast corners together, after
  the tree and again at global route, from the approved cell list alone,
  with 16 ps of hold margin in the partition and 10 ps at the top. Hold
  repair used BUFx2 to BUFx4.
* The top's tree reads each partition's insertion delay from its view and
  drives the partition clock pin that much earlier than its own registers.
  The router's buffers against crosstalk on wires into and over the
  partitions are turned off.
* Antenna repair runs after global and detailed routing. ASAP7 has no
  antenna rules, so it finds nothing to do.

Results
-------

Timing is from the flow's final report, which reads the extracted
parasitics for each corner on its own.

=================================== ===================== =====================
Figure                              Partition             Top
=================================== ===================== =====================
Die (um)                            136.080 x 144.990     602.208 x 301.320
Placed cells (no fill, taps)        44,439                43,203
Utilization (cells, taps, macros)   51.8%                 51.7%
Clock latency, skew at the tree     229 to 248 ps, 19 ps  315 to 564 ps
Hold buffers, tree and global route 4,500 and 560         1,479 and 2,585
Global route overflow               0                     47 edges, free tracks
Router violations                   0                     0
Setup WNS, slow corner              +29.5 ps              +33.1 ps
Hold WNS, fast corner               +6.6 ps               +10.1 ps
Hold WNS, slow corner               +25.9 ps              +22.8 ps
TNS, setup and hold                 0                     0
SLVT share, off-list cells          1.0%, 0               2.0%, 0
=================================== ===================== =====================

The top's latency range spans its own registers (about 540 ps at the slow
corner) and the partition clock pins, which the tree drives early::

    slow: top registers 9515, mean arrival 536.2
    slow: u_link0     ampdu_link    296.1 (-240.1)
    slow: u_link3     ampdu_link    285.0 (-251.2)
    fast: top registers 9515, mean arrival 336.6
    fast: u_link0     ampdu_link    202.4 (-134.1)
    fast: u_link3     ampdu_link    193.0 (-143.5)

The partition's view gives 230 to 263 ps of insertion at the slow corner
and 138 to 153 ps at the fast one, so its registers run within about 15 ps
of the top's mean at both corners.

Hold margin of the partition
----------------------------

With 10 ps of hold margin the partition came out of extraction with 2.9 ps
of hold at the fast corner, and sign-off read 3.3 ps. Flat timing has read
hold inside a block 4 to 6 ps worse than the block alone, so the margin
went up to 16 ps, and sign-off then read 6.7 ps. Same netlists, one run
each:

=============================== ============= =============
Partition                       Margin 10 ps  Margin 16 ps
=============================== ============= =============
Hold buffers, tree and route    1,919 + 811   4,500 + 560
Utilization                     50.9%         51.8%
Setup WNS, slow (ps)            +26.9         +29.5
Hold WNS, fast (ps)             +2.9          +6.6
=============================== ============= =============

The top ran on the views of each and met setup and hold both times (+43.5
and +10.7 ps, then +33.1 and +10.1 ps).

Sign-off's timing on the partition
----------------------------------

``signoff run signoff/ampdu_link.toml --only slack,electrical`` on the
routed partition of this run passed both checks, in both modes at all three
corners::

    PASS  electrical   13 of 13 items passed, 626 s
    PASS  slack        36 of 36 items passed, 628 s
    figures: period_ns=1.25 setup_slack_ns=0.037383 hold_slack_ns=0.006739

The worst setup, 37.4 ps at SS, runs inside the resolver
(``u_resolver.u_skid.count[0]`` to ``u_resolver.limit_steps[3]``). The
worst hold, 6.7 ps at FF, runs from the port ``seq_gnt_seq[5]`` to its
register. Sign-off reads 8 ps more setup slack than the flow and about the
same hold. With the 10 ps margin the same check read 33.8 ps of setup and
3.3 ps of hold.

Crosstalk buffers at the top
----------------------------

At the top's global route the router's repair buffered every net into or
over a partition for sharper edges, which no limit asks for::

    [INFO RSZ-9972] Found 6501 net(s) into or over blocks that need sharper edges.
    [INFO RSZ-0038] Inserted 6485 buffers in 6282 nets.

We turned that cure off (``tools/pnr_block_wires.tcl``) and ran the top
again on the same netlists. Slew, capacitance and fanout are still
repaired.

=============================== ============== ==============
Top, same netlists              Cure on        Cure off
=============================== ============== ==============
Placed cells                    51,089         45,049
Timing repair buffers           16,109         10,025
Setup WNS, slow (ps)            +55.0          +50.5
Hold WNS, fast (ps)             +9.4           +10.3
Edges over adjusted capacity    36             33
=============================== ============== ==============

What failed or was not checked
------------------------------

* The top first failed global routing, and its SRAM clocks first came out
  200 ps late. Both are in their own records.
* Sign-off's electrical check on this top failed on 746 link ports without
  a buffer. The fix moved the partitions and is in ``pnr_port_buffers.rst``,
  with the figures of the last run of both levels.
* The partition's timing has not been checked flat across both levels.
  The top reads the partition only through its views.
* DRC and LVS by KLayout, the power grid and static IR drop under
  sign-off's settings were not run at either level. The flow's own drop
  analysis, fed from every top strap, reads 0.38% in the partition.
* The partition's hold at the fast corner (6.7 ps in sign-off) only just
  covers the 4 to 6 ps by which flat timing has read worse than a block
  alone elsewhere.
