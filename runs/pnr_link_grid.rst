Partition grid at the link-state SRAM
=====================================

The first whole sign-off of the partition failed its share of the static
drop, 0.5% per rail, at the link-state SRAM in the north-west corner
(``signoff_ampdu_link.rst``). We halved the pitch of the partition's M5
straps and the drop fell to 0.34%.

What was run
------------

``signoff run signoff/ampdu_link.toml --only ir`` on the routed partition of
commit 1be4f48, then the partition again from its floorplan with only
``flow/scripts/link_pdn.tcl`` changed (``make -f tools/pnr.mk link-final
link-views``), and the same check. Each check ran the workload on the
routed netlist for its power and took about 22 minutes.

Before
------

::

    fail drop/VDD: 0.5254 % (at most 0.5), 3.31 mV at u_link_state.u_sram.u_macro (9.44, 131.76)
    fail drop/VSS: 0.51778 % (at most 0.5), 3.26 mV at u_link_state.u_sram.u_macro (9.44, 131.376)
    note: static, with ideal supplies: VDD over its 33 pin shapes on M6

The drop check feeds each rail over the M6 straps, which cross the SRAM
column, and each SRAM draws its supply from its horizontal M4 bars where the
M5 straps cross them. At a pitch of 4.32 um four M5 straps of each net
cross an SRAM. The 128x64 has 29 bars of each net for its 3 mW, against 56
for the 5 mW of a 256x64, so it had the fewest M4 to M5 vias for its power.
Its node read 3.31 mV, those of the 256x64 2.34 mV.

Fix
---

The core's M5 straps stand at 2.16 um, half the top's pitch, over the
whole partition. That doubles the vias into every SRAM and into the rails.

=============================== ============== ==============
Partition                       M5 at 4.32 um  M5 at 2.16 um
=============================== ============== ==============
Drop, VDD and VSS (sign-off)    0.525, 0.518%  0.335, 0.341%
Drop in the flow's own report   0.38%          0.28%
Signal track use, M2 to M6      23.9%          25.4%
Global route overflow           0              0
Router violations               0              0
Setup WNS, slow, flow (ps)      +28.1          +34.7
Hold WNS, fast, flow (ps)       +10.4          +9.0
Setup, hold in sign-off (ps)    +34.7, +13.2   +47.4, +10.6
=============================== ============== ==============

The top ran again on the new views and GDS. Sign-off's slack and electrical
checks pass on both levels: the top at +45.1 ps of setup and +10.1 ps of
hold, the partition at +47.4 and +10.6 ps.

Not settled
-----------

* The ir check still fails on the pending list's row for this drop, which
  nothing fails any more. The row has to go for the check to pass.
* The top's own drop, with the partitions' power and the bumps, has not
  been computed.
