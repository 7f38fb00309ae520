Flat timing across the partition boundary
=========================================

The top holds four copies of the hardened link partition, and every signal
on a partition's north edge runs from a register on one side to a register
on the other (implementation plan, "Port budgets"). Each level was so far
timed alone, the top with the partition's Liberty views, so no run had
seen the real paths across the edge or the clock arrival at both ends. We
now time the routed top with the routed partition's netlist in place of
each copy.

Method
------

``make flat-timing`` runs ``scripts/flat_timing.tcl`` once for each mode
(``func``, ``shift``) and corner (slow, typical, fast), each in a session
of the router of its own with 4 threads and only that corner's cell
Liberty. The cell lists are the flow's own (the top's corner lists without
the partition's view), and the SRAMs keep their typical view. The session
links the top's ``6_final.v`` with the partition's ``6_final.v`` as module
``ampdu_link``, reads the top's SPEF once and the partition's SPEF once for
each copy with ``read_spef -path u_linkN``, reads the mode's SDC with the
clocks propagated, and sets the sign-off derates (5% on cells and nets,
10% on the SRAMs). Uncertainty (38 ps setup, 8 ps hold) comes from the
SDC.

Both SPEF files hold one extraction. The flow's final stage extracts once
with the kit's only rule set and writes it once, and each corner reads the
same file, so the three corners differ in the cells alone.

The script stops with a non-zero exit when an input is missing, a SPEF
cannot be read, any slack is negative, or a driver whose net has a load
has no parasitics. Drivers without parasitics on nets with no load are
listed in the report and allowed. There are 235 of them, namely the unused
outputs 31 to 63 of each partition's link state SRAM and the unused carry
outputs of full adders, which the extraction skips because they have no
wire. No driver is annotated in part.

Boundary paths are those through a north pin of a copy (every pin but
``clk``, ``mpdu_*`` and ``ba_*``), taken as the worst path to every
endpoint through every pin. Paths from or to a chip port (the scan pins
run through the top between the chip's pins and the partition) are
counted apart. Clock arrival is measured at the flops on the boundary
paths, as the mean of early and late arrival, which is how sign-off
measures port budgets. The 32 boundary paths that end at clock gates or
SRAMs are kept out of the arrival and skew figures. Skew is launch minus
capture arrival for each flop pair, without uncertainty or CRPR.

Results
-------

The layout is that of the run started at 07:12 on 20 December with HEAD
at 6cd2970 (``make layout``). The top's netlist was synthesized at 07:14,
after a296da0, and the partition's at 07:12. The flow logs record no
commit, so these are taken from the file times. Flat timing ran at
a3f5790, with the constraints and the flow's settings unchanged since the
layout run. The RTL has changed since (964b2c0, 2f507e0), and the figures
are of the layout from before those changes.

All six runs pass. Slacks and arrivals are in ps. "In" is top to
partition, "out" is partition to top.

======= ======= ========= ===== ========= ======== ======== ========= ========= ============ ============ ======= ======= =======
Mode    Corner  Setup WNS TNS   Hold WNS  In setup In hold  Out setup Out hold  Inside flops Top flops    Skew    Time    Memory
======= ======= ========= ===== ========= ======== ======== ========= ========= ============ ============ ======= ======= =======
func    slow    +34.7     0     +36.2     +439.5   +163.0   +400.8    +77.2     472.4-485.6  496.4-515.7  -41.4   9.9 s   2.7 GB
func    typical +239.2    0     +22.2     +674.9   +106.1   +663.7    +45.2     368.5-379.7  387.5-404.3  -33.6   9.6 s   2.7 GB
func    fast    +333.0    0     +7.5      +788.3   +73.2    +796.7    +24.5     309.5-320.1  323.8-341.1  -29.0   9.5 s   2.7 GB
shift   slow    +994.0    0     +36.2     +9,189.5 +163.0   +9,150.8  +77.2     472.4-485.6  496.4-515.7  -41.4   9.6 s   2.7 GB
shift   typical +1,086.0  0     +22.2     +9,424.9 +106.1   +9,413.7  +45.2     368.5-379.7  387.5-404.3  -33.6   9.1 s   2.7 GB
shift   fast    +1,132.4  0     +7.5      +9,538.3 +73.2    +9,546.7  +24.5     309.5-320.1  323.8-341.1  -29.0   9.4 s   2.7 GB
======= ======= ========= ===== ========= ======== ======== ========= ========= ============ ============ ======= ======= =======

Time is the wall time of one session and Memory its peak resident size.
Earlier runs of the same six took 10 to 14 s each, and the whole ``make
flat-timing`` takes about a minute. Hold TNS is 0 in every run.

Within one copy the boundary flops spread over 13 ps inside and up to
19 ps on the top's side, and the copies agree within 1 ps inside and 3 ps
on the top's side, so the table gives the range over all four. At the
slow corner, for example::

    instance   side      flops      min      max
    u_link0    inside      915   473.31   485.63
    u_link0    top        1033   499.44   513.29
    u_link3    inside      915   472.43   484.74
    u_link3    top        1033   496.62   514.79

The partition's boundary flops are clocked 10 to 43 ps before the top's at
the slow corner and 4 to 32 ps before them at the fast one, against the
"about the same clock arrival" of the specification's "Floorplan and
clocking". That gap is in the worst skew of every run. It helps setup from
the partition and costs hold on the same paths, which are the boundary's
tightest hold::

    partition to top, hold  24.46  u_link1/u_resolver.u_sb_data.q[97]$_DFF_P_/QN
                                   -> u_sb.u_xbar.g_link[1].g_slot[1].stored[106]$_DFF_P_/D
                                   through u_link1/sb_mask[96]     (func, fast)

The boundary keeps at least 400 ps of setup and 24 ps of hold at every
corner, so the 700 ps and 512 ps split of the plan is not close to binding.
The whole design's worst setup (+34.7 ps at slow) is inside the partitions
(``u_builder.pending[0][34]``, the same in each copy). The worst hold
(+7.5 ps at fast) is at the top, on a scan input of the retry queue.

Against each level alone
------------------------

The flow's final report times each level with one corner a session. Inside
the partitions the flat figures match the partition alone at the slow
corner and are better at the fast one. The 4 to 6 ps of extra hold loss
inside a block that flat timing showed on other designs did not appear
here.

================================ ============ ============ ============
Figure (ps)                      Alone        Flat, slow   Flat, fast
================================ ============ ============ ============
partition setup, slow            +34.7        +34.7
partition hold, slow             +38.3        +38.3
partition hold, fast             +9.0                      +11.8
top setup, slow                  +43.4        +54.0
top hold, fast                   +7.5                      +7.5
================================ ============ ============ ============

The partition alone sees its ports through the SDC's budgets, and the flat
run sees the real drivers and loads. We did not trace which path sets the
+9.0 ps alone, so the 2.7 ps gain at the fast corner is unexplained.

Not checked
-----------

* Corners of the wiring. Both levels carry the flow's single extraction,
  not sign-off's own, and no corner scales the RC.
* Slew, capacitance, fanout and pulse width limits. Only path slack is
  judged.
* The south ports (``mpdu`` and ``ba``). They pass the top's port buffers
  to the chip's pins and are in the whole design's slack, but not in the
  boundary figures.
* Clock arrival at falling edges. There are no falling-edge flops in
  either netlist, and arrival is taken at the rising edge.
* Boundary paths that end at clock gates or SRAMs (32) have slack figures
  but no arrival or skew figures.
* In both modes the scan flops' functional and scan inputs are timed
  alike. Case analysis on ``scan_en`` does not switch off their checks in
  these libraries, so the shift mode repeats the functional mode's hold
  figures.
* ``make test-flat-timing`` runs the script on three broken inputs (the
  ``clk`` period cut to 700 ps, a partition SPEF with one net, a missing
  SPEF) and requires each to stop for its own reason. All three did. The
  whole run and the test are not part of ``make test`` or CI.
