First whole sign-off of the partition
=====================================

We ran ``signoff run signoff/ampdu_link.toml`` once, whole, on the routed
partition of the run "pnr_first_route, hold 16 ps" (working tree at commit
fbd4054, RTL of a12aaf9). It ended in SIGNOFF FAIL with 23 checks passed.

What passed
-----------

Function (design, bench, coverage, gatesim from three random starts and
all ones), logic (equiv, rtl, crossings), timing (slack in both modes at
every corner, clocks, electrical, sdc, constrained, exceptions, corners,
parasitics), layout (placement, routing, grid), lvs and macros. Lines from
the run::

    PASS  slack        36 of 36 items passed, 834 s
    PASS  electrical   13 of 13 items passed, 826 s
    PASS  gatesim      22 of 22 items passed, 1847 s
    PASS  coverage     3 of 3 items passed, 792 s
    figures: ... setup_slack_ns=0.033766 hold_slack_ns=0.003314 ...
             bench_grant_interval_cycles=1.67 bench_grant_latency_cycles=6
             bench_bank_update_interval_cycles=1.724 bench_ba_resolve_cycles=14

What failed, and what followed
------------------------------

* ``structure``: two unread inputs, ``cfg_wdata[31]`` and ``test_mode``.
  Both are unread by design and are now listed under ``[[allow]]`` with
  their reasons. A run of ``--only structure`` then passed (7 of 7).
* ``drc``: the GDS had been rewritten by a layout run while sign-off was
  reading it, and the check found no file. It was run again on its own
  (``--only drc,structure``) on the GDS of 03:29 and passed::

      note: the deck ran on 42 of the die's 210 windows; --seed draws others
      note: 21821 markers lie in 11 rules that stock blocks break too, and are not judged
      SIGNOFF PARTIAL ampdu_link (not signed off): 2 passed

  The deck covered 42 of 210 windows of the die, so the rest of the die is
  not yet checked by it.
* ``ir``: 0.525% on VDD and 0.518% on VSS, against the partition's share
  of 0.5%, both at the link-state SRAM in the north-west corner::

      fail drop/VDD: 0.5254 % (at most 0.5), 3.31 mV at u_link_state.u_sram.u_macro (9.44, 131.76)
      fail drop/VSS: 0.51778 % (at most 0.5), 3.26 mV at u_link_state.u_sram.u_macro (9.44, 131.376)

  The SRAM sits in the corner farthest from most of the M6 supply pins.
  It stays open in the pending list.
* ``mutants``: 17 of 30 caught (85% needed). Most survivors are in the
  per-slot state of slots that no bench run reaches, since the free-slot
  finder takes the lowest free slot first. The bench is being sharpened.
  It stays open in the pending list.
* ``record``: no row in ``runs/signoff.csv`` yet.

Not judged by this run: the top level, flat timing across the levels,
the scan shift simulation and the static IR drop with the top's bumps.
