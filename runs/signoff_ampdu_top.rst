First sign-off runs of the top
==============================

The top was judged in two runs on the routed top of the run
"pnr_port_buffers" (GDS of 03:33, working tree near commit b3439a6).
Neither is a whole run, and neither gives a verdict on the whole top.

First run, whole, stopped
-------------------------

``signoff run signoff/ampdu_top.toml`` was started whole and stopped after
its logic checks, when a process group was ended by hand. What it judged::

    PASS  size         2 of 2 items passed, 70 s
    FAIL  structure    5 of 6 items passed, 87 s
            fail unread_input: 90 unread inputs not listed under [[allow]] ...
    PASS  design       14 of 14 items passed, 113 s
    PASS  placement    4 of 4 items passed, 201 s
    FAIL  crossings    5 of 6 items passed, 485 s
            fail other/rst_n: ... matches no crossing that an earlier entry has not taken
    PASS  equiv        6 of 6 items passed, 501 s
    PASS  rtl          6 of 6 items passed, 521 s

The 90 unread inputs are the descriptor's reserved bits, the byte strobes
and ``apb_penable``, all unread by design, and are now listed under
``[[allow]]``. The crossing entry for the shift mode matched nothing,
because sign-off does not search that mode, and was removed.

Second run, layout and timing
-----------------------------

``--only structure,crossings,placement,routing,grid,power,ir,drc,lvs,slack,
clocks,electrical,sdc,constrained,exceptions,corners,parasitics,macros,levels``::

    PASS  structure    7 of 7 items passed, 122 s
    PASS  placement    4 of 4 items passed, 176 s
    PASS  crossings    5 of 5 items passed, 255 s
    PASS  grid         7 of 7 items passed, 415 s
    PASS  macros       19 of 19 items passed, 451 s
    PASS  electrical   13 of 13 items passed, 473 s
    PASS  corners      11 of 11 items passed, 481 s
    PASS  slack        36 of 36 items passed, 482 s
            note: timed by the project's Liberty views as given, not flat: ampdu_link
    ERROR drc, lvs, power, ir
            error run: ... there is no file build/flow/ampdu_link/results/asap7/ampdu_link/base/6_final.gds

Setup and hold pass in both modes at every corner, with the partition
timed through its Liberty views. The DRC, LVS, power and IR checks could
not run, because a layout run of the partition (a denser grid for its IR
miss) was rewriting the partition's GDS at the time. They stay open.

Not run at the top: bench, coverage, mutants (CI runs bench and mutants
on every landing), gatesim, and flat timing across the levels.

Whole run of the frozen RTL
---------------------------

``signoff run signoff/ampdu_top.toml``, whole, from a checkout of commit
bc23b58, on the top of commit 95737e2 with the partition's routed views.
The pending list of that checkout still held rows for the top's gatesim,
power, IR and mutants, which this run found passing, so it reported them as
rows to remove, and they were removed::

    PASS  bench        16 of 16 items passed, 202 s
    PASS  coverage     3 of 3 items passed, 302 s
    PASS  slack        36 of 36 items passed, 267 s
    PASS  electrical   13 of 13 items passed, 262 s
    FAIL  gatesim      24 of 25 items passed, 663 s
            fail pending/*: nothing fails under the pending row ampdu_top:gatesim: remove the row
    FAIL  power        4 of 5 items passed, 832 s
            note: each ampdu_link counts with the 24.6 mW of its own run
    FAIL  ir           2 of 3 items passed, 1531 s
            note: static, with ideal supplies: VDD at the 332 points of power.sources; VSS at the 328 points of power.sources
    FAIL  mutants      2 of 3 items passed, 2069 s
            fail pending/*: nothing fails under the pending row ampdu_top:mutants: remove the row
    PASS  lvs          7 of 7 items passed, 1325 s
    PASS  routing      6 of 6 items passed, 1499 s

The power check counts each partition with the power of its own whole run,
so the top's drop includes the partitions' current (design review R19).
The drop is 1.26% on VDD and 1.70% on VSS, against the top's share of
2.5%. The top's mutants catch 26 of 30 over all modules and 14 of 20 in
control. Its survivors are a saturating counter's bit 21 (about two
million drops), the order of one bank's arbiter (free by the
specification), the resolution timer's saturation, a resolver row for own
numbers below the start number, and two in control logic.

``levels`` fails, since the partition's whole run has not passed (its
mutants are open), and ``record`` is taken from a placement and slack run
with ``--record``. The run ended::

    PASS  drc          3 of 3 items passed, 3355 s
            note: the deck ran on 379 of the die's 1891 windows; --seed draws others
    SIGNOFF FAIL ampdu_top (not signed off): 24 passed; failed: mutants, gatesim, power, ir;
    open: levels, record

The four failures are the stale pending rows named above, which are gone.
