Clock at the partition boundary
===============================

In flat timing of release 1.0 (d511dee) the partitions' boundary flops
were clocked up to 69 ps ahead of the top's registers at the slow corner
and 40 ps at the fast one, against the 30 ps to which each level builds
its own tree. ``make flat-timing`` now holds the boundary to that 30 ps
and fails beyond it, and the layout was changed until it passed.

Cause
-----

The top's tree builder drives each partition's clock pin early by the
clock insertion that the partition's slow view states. Two things made the
pin too early.

* The view stated the stock abstract's figure, the earliest and latest
  arrival over all clock sinks, clock gates and SRAMs included. The builder
  balances to the latest (a trial with the view's minimum and maximum set
  to 150 and 250 ps put the pins 245 ps ahead of the top's registers). At
  the slow corner and an ideal edge the view said 191 and 230 ps, while the
  partition's 584 port registers have 187 ps early and 223 ps late on
  average. The SRAM clock pins stand about 13 ps after the register mean
  inside the partition, less than the 60 ps that the release notes had
  supposed, so balancing them alone would have moved little.
* The builder balances on placement estimates. On the routed top, the
  branches down to the partition pins came out faster against the short
  leaves at the top's registers than estimated, by 10 to 25 ps. The
  estimates of the global route were no closer: in one trial they put the
  four pins 37 to 51 ps early where the extracted layout had 10 to 27.

The corners disagree as well. The partition's insertion is mostly cells and
the top's branch to its pin mostly wire, so a partition that is level at
the slow corner is about 10 to 15 ps late at the fast one.

Fix
---

* The partition views of each corner state the port registers' mean early
  and mean late insertion at each input slew of the table
  (``flow/scripts/view_insertion.tcl``, run by the views step in a session
  with that corner's libraries alone). After a review (finding C2 of the
  design review) the top's views state theirs too, on ``clk`` and ``pclk``.
* After detailed routing, the top extracts its parasitics and compares, for
  each partition, the pin's arrival plus the view's insertion with the
  middle of the arrival range of the 1,034 top registers that exchange data
  with that partition, late at the slow corner and early at the fast one
  (``flow/scripts/top_clock_balance.tcl``). It times each clock buffer that
  could stand in front of the pin and each size of the pin's driver on the
  extracted top, keeps the choice that leaves the larger of the two offsets
  smallest, routes the changed nets again and repeats for up to three
  rounds. Predictions came out up to 10 ps off in a first trial once the
  nets were routed, which is why the rounds measure again. After the last
  route it extracts once more, reports each partition at both corners and
  stops the stage if one is more than 10 ps off level (finding C3).

In the layout of this record the script resized both drivers of the
partition pins from BUFx16f to BUFx6f (LVT) in one round::

    u_link0 before, slow: port registers 480.8 ps, partners 481.2 to 495.3 ps, early by 7.5 ps; fast: ... early by -3.7 ps
    u_link1 before, slow: ..., early by 7.2 ps; fast: ..., early by -4.0 ps
    round 1, worst 7.5 ps now, 4.3 ps expected
    clkbuf_leaf_0_clk from BUFx16f_ASAP7_75t_L to BUFx6f_ASAP7_75t_L
    clkbuf_leaf_1_clk from BUFx16f_ASAP7_75t_L to BUFx6f_ASAP7_75t_L
    u_link1 after round 1, slow: ..., early by -2.2 ps; fast: ..., early by -5.5 ps
    round 2 stops, worst 5.5 ps now and 5.5 ps at best

The placement change of the same release (runs record "Routing room in
the north strip") also narrowed the partner registers' range from about
28 to about 16 ps.

Results
-------

``make flat-timing`` on each layout. Skew is launch minus capture arrival
for the worst flop pair of the boundary paths, in either direction. Hold is
the whole design's worst hold slack. All figures in ps.

======================== ============ ============ ============ ============ ============ ============
Layout                   Skew slow    Skew typical Skew fast    Hold slow    Hold typical Hold fast
======================== ============ ============ ============ ============ ============ ============
release 1.0 (d511dee)    69.08        50.30        40.15        25.96        17.89        4.36
views only, trial        -45.75       (not run)    24.49        22.80        (not run)    8.65
release 1.1 layout       -10.68       -11.32       13.39        29.02        17.10        7.53
======================== ============ ============ ============ ============ ============ ============

The trial kept the release's placement and clock tree builder, took the
new slow view and routed without the balancing step. The release 1.1
layout was built by ``make top-final`` at be090c5 with the partition of
release 1.0, whose layout did not change. Setup WNS over the whole design
rose from +12.7 to +68.7 ps at the slow corner. At the fast corner the
boundary keeps 46.6 ps of hold from the top into the partitions (through
``u_link1/seq_gnt_seq[6]``), 34.4 ps from the partitions into the top
(through ``u_link2/sb_mask[69]``) and 30.6 ps between the chip's scan ports
and the partitions. The worst hold of the whole design is now on a
scan input of the top's crossbar (``u_sb.u_xbar.g_link[2].g_slot[1].stored[62]``,
7.5 ps at the fast corner), not on a boundary path.

The partition alone keeps its worst hold of +5.4 ps on a north input
(``seq_gnt_seq[6]``), because its layout and its port budgets did not
change. In flat timing the same input has 46.6 ps.

Unconstrained endpoints
-----------------------

Every mode and corner counts 94 unconstrained endpoints. The script now
keeps a list of them, each pattern with its reason, and fails on any other
unconstrained endpoint and on a pattern that matches none:

=============================================== ======= ===========================================================
Endpoint                                        Count   Reason
=============================================== ======= ===========================================================
``apb_penable``                                 1       unread input, the slave answers in the cycle after the
                                                        setup phase
``apb_pstrb[0]`` to ``[3]``                     4       unread inputs, every register write is whole
``qm_desc_data`` bits 7, 22 to 31, 54 to 127    85      unread inputs, the reserved bits of the descriptor
first stage of the four reset synchronizers     4       fed only by ``rst_n`` or ``presetn``, which have no input
(``u_reset_sync.u_{core,apb}_{clk,pclk}``)              delay and are bounded by ``set_max_delay`` instead
=============================================== ======= ===========================================================

The unread inputs are the ones that the top's sign-off settings allow by
name. The reset synchronizers are four, not three: each reset enters its
own domain and the other one.

Checks of the checks
--------------------

``make test-flat-timing`` on the release 1.1 layout, 5 of 5 failed as they
must::

    late_clock failed as it must: flat_timing: FAIL boundary skew -102.11 ps beyond the 30 ps bound
    open_input failed as it must: flat_timing: FAIL 1 unconstrained endpoints not allowed (u_dispatch.u_desc_ingress.skid_fields[0]$_DFF_P_/D)

The balancing step's own bound was seen to stop the stage once, on a copy
of the routed top's global route into which ``tests/cases/late_partition_clock.tcl``
(given to the route stage as its pre-route hook) put four RVT buffers in
front of ``u_link0``'s clock pin. No choice of the step could make the
partition earlier again::

    top_clock_balance: round 2 stops, worst 91.4 ps now and 91.4 ps at best
    top_clock_balance: u_link0 final, slow: port registers 579.8 ps, partners 481.2 to 495.6 ps, early by -91.4 ps; fast: ... early by -48.3 ps
    [ERROR FLW-0995] top_clock_balance: a partition is 91.4 ps off level, over the 10 ps bound

``late_clock`` delays the wire into ``u_link0``'s clock tree by 100 ps, and
``open_input`` takes the input delay off ``qm_desc_data[0]``. The three
earlier cases (a 700 ps clock, a partition SPEF of one net, a missing SPEF)
failed for their own reasons too. A pattern that matches no endpoint was
seen to fail once by hand, with a trial copy of the script, and is not in
the test target.

Not checked
-----------

* The balancing script compares the mean of the port registers (from the
  view) with the middle of the partners' range. The worst flop pair in flat
  timing is a different measure, and only flat timing judges it.
* Corners of the wiring: both levels carry the flow's single extraction.
