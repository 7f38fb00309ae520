First routed partition and top
==============================

Both levels went from placement through the clock tree, repair, global and
detailed routing, fill and the GDS merge, and the partition's LEF and
timing views were written from its routed database. The figures below are
from the last run, with the netlists that synthesis wrote for the RTL of
commit a12aaf9 (partition 35,749 cells and 12,335 registers, top 33,630
cells and 9,676 registers) and the layout scripts of commit 697b78c::

    make synth
    make -f tools/pnr.mk link-final link-views link-route
    make -f tools/pnr.mk top-final top-route route-pictures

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
* Setup and hold are repaired at the slow and fast corners together, with
  10 ps of hold margin, after the tree and again at global route, from the
  approved cell list alone. Hold repair used BUFx2 to BUFx4.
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
Placed cells (no fill, taps)        42,109                43,097
Utilization (cells, taps, macros)   50.9%                 51.7%
Clock latency, skew at the tree     229 to 248 ps, 19 ps  314 to 564 ps
Hold buffers, tree and global route 1,919 and 811         1,706 and 2,138
Global route overflow               0                     73 edges, free tracks
Router violations                   0                     0
Setup WNS, slow corner              +26.9 ps              +43.5 ps
Hold WNS, fast corner               +2.9 ps               +10.7 ps
Hold WNS, slow corner               +19.8 ps              +31.7 ps
TNS, setup and hold                 0                     0
SLVT share, off-list cells          1.8%, 0               1.5%, 0
=================================== ===================== =====================

The top's latency range spans its own registers (about 540 ps at the slow
corner) and the partition clock pins, which the tree drives early::

    slow: top registers 9515, mean arrival 541.8
    slow: u_link0     ampdu_link    308.2 (-233.5)
    slow: u_link2     ampdu_link    288.4 (-253.4)
    fast: u_link0     ampdu_link    220.1 (-126.3)
    fast: u_link2     ampdu_link    202.7 (-143.6)

The partition's view gives 230 to 263 ps of insertion at the slow corner
and 137 to 152 ps at the fast one, so its registers run within about 20 ps
of the top's mean at both corners.

Sign-off's timing on the partition
----------------------------------

``signoff run signoff/ampdu_link.toml --only slack,electrical`` on the
routed partition of this run passed both checks, in both modes at all three
corners::

    PASS  electrical   13 of 13 items passed, 399 s
    PASS  slack        36 of 36 items passed, 402 s
    figures: period_ns=1.25 setup_slack_ns=0.033766 hold_slack_ns=0.003314

The worst setup, 33.8 ps at SS, runs inside the resolver
(``u_resolver.u_skid.count[0]`` to ``u_resolver.limit_steps[4]``). The
worst hold, 3.3 ps at FF, runs from the port ``seq_gnt_seq[10]`` to its
register. Sign-off reads 7 ps more setup slack than the flow and about the
same hold. The run before this one (RTL of commit eea7fe0) passed the same
checks with 46.8 ps of setup and 2.3 ps of hold.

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
* Sign-off has not been run on the top, and the partition's timing has not
  been checked flat across both levels. The top reads the partition only
  through its views.
* DRC and LVS by KLayout, the power grid and static IR drop under
  sign-off's settings were not run at either level. The flow's own drop
  analysis, fed from every top strap, reads 0.38% in the partition.
* The hold margin at the partition's fast corner is small (2.9 ps in the
  flow, 3.3 ps in sign-off), against the 4 to 6 ps by which flat timing
  has read worse than a block alone elsewhere.
