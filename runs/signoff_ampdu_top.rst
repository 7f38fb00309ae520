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
