Layout and sign-off of the frozen RTL
=====================================

The RTL was frozen at commit bc23b58, after the changes that the second
review of the plan called for (design review R14 to R19): numbers granted at
the input before steering, the home link for refused descriptors, over-limit
MPDUs numbered before their return, session disable with drain and a busy
status. Its last change only gates two simulation assertions, so the
netlists are those of commit db3cb18. Both levels were synthesized and laid
out from a clean build folder (``make layout``, 8 threads), and the top again
from placement after the port buffer fix below.

What was run
------------

* ``make layout`` at db3cb18's RTL. A second synthesis gave netlists equal to
  the first, byte for byte, and the rebuilt layout gave the same figures.
* ``signoff run signoff/ampdu_top.toml --only`` every logic, layout, deck and
  timing check, on the top as first routed. It failed ``electrical``.
* The top again from placement with ``flow/scripts/port_buffers.tcl``
  (commit 95737e2), and the same checks.
* ``signoff run signoff/ampdu_link.toml``, whole, on the partition, from a
  checkout of commit f32bf74.
* ``signoff run signoff/ampdu_link.toml --only gatesim`` and
  ``signoff run signoff/ampdu_top.toml``, whole, from a checkout of
  bc23b58.
* ``make own-checks``: floorplan and utilization after routing, the Vt mix
  of the routed netlists, the four-state reset run, the scan shift, the flat
  timing, and each of them on a bad input.

Port buffers at the top
-----------------------

::

    FAIL  electrical   12 of 13 items passed, 541 s
            fail port_buffers: 3 ports meet logic with no buffer or pad between: apb_paddr[0],
            apb_paddr[10], apb_paddr[1]

The new top netlist has one gate whose inputs are these three ports, two of
its pins on ``apb_paddr[1]``. The flow's ``buffer_ports`` passed over them.
A hook after global placement gave each its buffer, and the check still
failed, because timing repair after the clock tree removed those buffers
again::

    3_place.def:  - apb_paddr[0] ( PIN apb_paddr[0] ) ( port_buffer5550 A )
    4_cts.def:    - apb_paddr[0] ( PIN apb_paddr[0] ) ( _47353_ C )

The hook now marks its buffers dont_touch. The routed top keeps them, and
``electrical`` passes (13 of 13).

Gate-level runs
---------------

The partition's whole run failed ``gatesim`` on every run from a random
start::

    fail synth/test=workload: fails from seed1: %Error: desc_ingress.sv:338: Assertion failed
    in ampdu_tb.dut.u_dispatch.u_desc_ingress: number answer with no request outstanding

The assertion was checked as soon as the module's reset input read 1, which
a flop that starts at random does in the first cycle. Both new assertions
are now checked only after a reset has been seen (bc23b58). The bench passes
from random starts with them in Verilator.

Figures
-------

========================================= ================= =================
Figure                                    ``ampdu_link``    ``ampdu_top``
========================================= ================= =================
Synthesized cells                         35,753            41,018
Placed cells (sign-off)                   44,035            54,843
Die (um)                                  135.648 x 144.720 600.480 x 300.240
Utilization of the core                   51.9%             52.8%
Setup slack, sign-off, slow (ps)          +55.5             +86.9
Hold slack, sign-off, fast (ps)           +12.9             +10.2
Setup WNS, flow's final report (ps)       +48.8             +72.4
Global-route overflow                     1 edge            24 edges
Router and sign-off DRC violations        0                 0
SLVT share, routed netlist                0.81%             3.20%
Power, sign-off workload (mW)             24.6              not read
Static IR drop (sign-off)                 0.341%            1.26%, 1.70%
========================================= ================= =================

Each overflowing gcell edge still had free tracks, and detailed routing
finished with no violation. The partition's whole run ended in SIGNOFF FAIL
with 25 checks passed, ``gatesim`` failed (the assertion above) and
``mutants`` and ``record`` open. Its coverage check passes, and mutants
catch 22 of 30 over all modules (26 needed) and 17 of 20 in control.

Flat timing of the top with the four partitions' netlists and parasitics
passes in both modes at all three corners. The tightest hold is 10.3 ps at
the fast corner, inside the top, and 13.3 ps inside a partition. Across the
boundary, setup keeps 337 ps and hold 35 ps at their worst. The partition's
edge flops see the clock 509.6 to 521.5 ps after the source at the slow
corner, the top's 506.3 to 530.5 ps, and the worst skew on a boundary path is
16.6 ps.

Not settled
-----------

* The top's whole run is recorded in the sign-off record of the top. Its
  power total was not read from the run.
* Partition mutants stayed open here. Four directed bench cases later
  raised them to 26 of 30, and both levels' whole runs then passed
  (``runs/bench_mutants.rst``, ``runs/signoff_whole.rst``).
* The DRC deck covers a sample of windows at each level (42 of 210 for the
  partition, 379 of 1,891 for the top in an earlier run), so the rest of each
  die is not checked by it.

Outline from the measured areas
-------------------------------

The routed partition fills 51.9% of a core of 19,030 um2, so its cells,
taps and SRAMs take 9,871 um2. At the planned 54% the core is 18,280 um2.
Keeping the present shape (height 1.07 times the width) and the placement
grid (0.054 um sites, 0.27 um rows), with the 1.08 um margin on each side:

========== =================== ===================
Level      Core (um)           Die (um)
========== =================== ===================
partition  130.896 x 139.860   133.056 x 142.020
top        587.952 x 292.896   590.112 x 295.056
========== =================== ===================

The top's width is that of four partitions, three channels of 10.368 um
and the west column and margins of today's top (26.784 um). Its height
follows from 2:1 and leaves 120 um or more for the north strip above the
partitions and their port buffer rows. These outlines are not built yet.
The layout still sizes each level from its synthesized area.
