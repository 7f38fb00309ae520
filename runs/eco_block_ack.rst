Functional ECO of the crossbar change
=====================================

Release 1.2 changes the crossbar of the scoreboard banks (``rtl/sb_xbar.sv``)
so that block-ack resolution stays within 26 cycles (runs record "Block-ack
resolution in the worst case"). The change was first tried as a functional
ECO of release 1.1's routed top, as a released block is changed. Three
attempts left the slow corner 429 to 447 ps short of the 1.25 ns clock, so
the top was laid out again from its frozen floorplan scripts. The partition
is unchanged.

Start database
--------------

``make release-1-1`` extracts commit 640ee05 into ``build/release_1_1/src``
and runs its own ``make celllist synth layout`` at 8 cores there. The routed
DEFs came out byte for byte equal to those that release 1.1 signed off::

    037e93a35c627ecebb7f0fa3137b4449  .../ampdu_top/results/asap7/ampdu_top/base/6_final.def
    889467b99b8efd52d6a39ba0a98f4ce2  .../ampdu_link/results/asap7/ampdu_link/base/6_final.def

The patch
---------

``make eco-patch`` (``flow/scripts/eco_patch.py``, rounds in
``tools/eco_patch.mk``) compares the routed netlist of release 1.1 with the
new synthesized netlist. Every net of both is simulated over 4,096 patterns
of the registers and ports, half uniform and half with registers of one bit
index mostly equal, so that comparisons in the logic see both outcomes. A
register or port pin whose value differs is changed. From each changed pin
the new cone is matched against the routed one from the pin down: a routed
cell of the same function, with its interchangeable inputs in the order that
keeps most connections, is kept and only its inputs are rewired. Where a new
net has a routed net of equal value and equal support, that net is used.
Everything else is copied as new cells, and cells that no longer reach a
load are removed. Where every pin below a routed buffer moves to one net,
the buffer moves instead, so that the buffer trees of the old nets serve the
new ones.

The equivalence checker then compares the routed netlist with the patch in
against the new netlist, register by register, with scan held off. A pin
that it still finds different is patched as changed in the next round, and
copied whole in the round after, and its counterexample joins the patterns.
A round ends the stage only with an equivalent verdict. After the database
is patched and routed, ``make eco-compare`` repeats the comparison on the
netlist written from the database. On a copy of that netlist with one
copied AND3 cell made an OR3, ``make test-eco-compare`` saw the comparison
fail at 21 pins, as it must.

============================== ============ =========
Patch                          Attempts 1-2 Attempt 3
============================== ============ =========
Rounds to an equivalent patch  6            10
Register and port pins changed 806          805
Cells kept and rewired         1,101        1,086
Cells added                    2,217        2,219
Cells removed                  1,169        1,119
Pins copied whole              24           28
Buffer trees moved             (none)       12
Connections                    15,583       15,320
============================== ============ =========

The start top holds 53,849 cells, so the patch adds 4.1% and removes 2.2%.
The changed pins are the 512 mask registers of the four bank pipelines, the
128 ``walk_wanted`` registers of the allocator, which read the links' last
updates, the resolution timers and the crossbar's own pointers and credits.
The synthesized netlist of the new RTL is not a small edit of the old one,
because synthesis restructures the whole crossbar once its grant changes,
and the matching found the same cells with different inputs or a different
order in most places.

Attempts
--------

``make -f Makefile -f tools/eco.mk eco-apply`` (``flow/scripts/eco_apply.tcl``)
removes the fillers, applies the patch, places each new cell at the middle
of the cells that drive and load it, legalizes with every other cell
locked, reroutes the changed nets incrementally, and fills again.
``ECO_REPAIR=1`` adds ``repair_design`` and ``repair_timing`` for the checks
that the patch broke. Figures are the stage's own, at 4 threads.

========================== ============= ============= =============
Figure                     1: patch      2: + repair   3: trees kept
                                                       and repair
========================== ============= ============= =============
Setup WNS, slow (ps)       -871.31       -429.51       -446.66
Hold WNS, slow (ps)        29.13         29.33         29.31
Hold WNS, fast (ps)        7.86          7.92          7.81
Slew violations            2,266         8             13
Capacitance violations     6             0             0
Cells added                2,217         2,327         2,326
Cells removed              1,169         1,169         1,119
Cells resized              0             136           128
Cells moved                0             19            11
Nets rerouted              4,758         5,111         5,088
Route and antenna faults   0             0             0
Run time (s)               255           434           571
========================== ============= ============= =============

Release 1.1 started at +73.83 ps setup and +7.53 ps fast hold in the same
measure. The worst path after attempt 3 runs from a crossbar read pointer
through the head comparison and the joined grant into the allocator's
``walk_wanted`` registers, through 16 new cells of the patch::

    Startpoint: u_sb.u_xbar.g_link[1].read_pointer[1]$_DFFE_PP_
    Endpoint: u_sb.u_alloc.walk_wanted[83]$_DFF_P_
      137  120.0   61.3 1498.5 v eco_181/Y (AND2x6_ASAP7_75t_SL)
        2    7.7  199.4 1697.8 v eco_234/Y (OR4x2_ASAP7_75t_SL)
                     2239.4   data arrival time
                     1720.6   data required time
                     -518.8   slack (VIOLATED)

(read from attempt 3's database with global-route parasitics, so it is
worse than the stage's extracted -446.66 ps). The new cells of the patch
came from a synthesis that had the whole top's placement freedom in mind,
and the old placement puts them where the cells that they connect to
happen to be, across the north strip. Repair could buffer the nets but not
restructure the path. Attempt 3 kept the old buffer trees on twelve nets,
which did not change the worst path.

Decision
--------

With setup more than 400 ps short after three attempts, the patch was
judged too wide for an ECO, as the block's change procedure allows. The top
was laid out again from its frozen floorplan scripts with the new netlist:
the same outline, pins, macro places, power grid and bump model, and a new
placement. The top's sign-off configuration compares it with release 1.1's
routed DEF under ``[frozen]`` for ports, pin shapes, pin order and
outline. Placement is not kept and is not compared.

The ECO stage stays in the repository as ``make top-eco`` for a change
small enough for it.

Not done
--------

* No patch smaller than 2,217 new cells was found. A patch that rewires
  only the grant nets of the old crossbar would be far smaller, but needs
  the old grant logic as named nets, which synthesis does not keep.
* The ``[frozen]`` placement check was not run, since the top was placed
  anew.
