Buffers on the top's link ports
===============================

Sign-off's electrical check wants a buffer or a pad between every port that
switches and the logic behind it. The top had none on its link ports, which
ran straight to the partition pins, and the partitions stood flush on the
south edge of the core, so there was no row to put one in.

What was run
------------

``signoff run signoff/ampdu_top.toml --only slack,electrical`` on the
routed top of commit 12554c7 (``pnr_first_route.rst``). Then both levels
again with the scripts of commit 1be4f48 (``make -f tools/pnr.mk
top-final``, which rebuilds the partition and its views first), and the
same check on each.

What failed
-----------

::

    FAIL  electrical   12 of 13 items passed, 449 s
            fail port_buffers: 746 ports meet logic with no buffer or pad between: ba0_data[0],
            ba0_data[10], ba0_data[11], ba0_data[12], ba0_data[13] and 741 more
    PASS  slack        36 of 36 items passed, 451 s

The 746 ports are every ``mpdu*`` and ``ba*`` port whose net joined a
partition pin directly. Those that had picked up a hold buffer in the
channels passed. The flow had ``DONT_BUFFER_PORTS`` set, because the plan
let the link ports run straight to the partition pins. The partition
budgets already count 30 ps of the top's buffer and wire on these ports, so
the buffer was always meant to be there.

Fix
---

* The partitions stand 3.24 um above the south edge of the core
  (``top_port_rows`` in ``flow/scripts/floorplan_common.tcl``). After the
  2 um row halo around each partition that leaves four rows under it.
* The top buffers every port (``DONT_BUFFER_PORTS`` no longer set). The
  placer puts each link port's buffer in those rows, within 0.2 um of the
  port and straight under its partition pin::

      net mpdu2_data[100]:  output679 BUFx2_ASAP7_75t_R at (388.746, 1.080), port at x = 388.896

* The die keeps its size, since the 2:1 aspect sets its height. The north
  strip loses the 3.24 um.

After the change both levels pass sign-off's slack and electrical
checks::

    ampdu_top   PASS  electrical   13 of 13 items passed, 724 s
                PASS  slack        36 of 36 items passed, 726 s
                figures: period_ns=1.25 setup_slack_ns=0.021982 hold_slack_ns=0.009718
    ampdu_link  PASS  electrical   13 of 13 items passed, 755 s
                PASS  slack        36 of 36 items passed, 758 s
                figures: period_ns=1.25 setup_slack_ns=0.034741 hold_slack_ns=0.013242

The top's worst setup now runs from ``mpdu1_ready`` through its buffer to
the partition pin (22.0 ps at SS). Its worst hold, 9.7 ps at FF, is a scan
path in the crossbar.

=================================== ============== ==============
Top                                 Flush          Port rows
=================================== ============== ==============
Ports with no buffer (sign-off)     746            0
Port buffers                        0              885
Edges over adjusted capacity        47             16
Setup WNS, slow, flow (ps)          +33.1          +22.7
Hold WNS, fast, flow (ps)           +10.1          +8.7
Setup, hold in sign-off (ps)        +48.2, +9.7    +22.0, +9.7
Utilization                         51.7%          51.8%
=================================== ============== ==============

The partition was run again with unchanged inputs on the way, and moved by
the threads' order alone: setup +29.5 to +28.1 ps and hold +6.6 to
+10.4 ps in the flow, +37.4 to +34.7 and +6.7 to +13.2 ps in sign-off.

Not settled
-----------

* The check of the floorplan script (``scripts/check_floorplan.tcl``) asks
  the partitions to stand on the south edge of the core, which they no
  longer do. It runs on the partition alone in CI.
* Port buffering put in 956 SLVT BUFx3 cells. Repair sized them again, and
  the 885 that remain are BUFx2 to BUFx5, 9 of them SLVT.
