Integration notes
=================

The block is delivered as a top (``ampdu_top``) that contains four placed
copies of one hardened partition (``ampdu_link``). The chip sees only the
top. These notes give what the chip must provide around it.

Clocks and resets
-----------------

* ``clk`` (800 MHz) and ``pclk`` (100 MHz) are independent and may come
  from unrelated sources. In scan shift both run at 100 MHz.
* Both clocks must run while either reset is asserted, because every flop
  resets synchronously. Hold ``rst_n`` low for at least four ``clk``
  cycles and ``presetn`` for at least four ``pclk`` cycles.
* After ``rst_n`` rises the core sweeps its SRAMs for about 300 cycles.
  Poll ``STATUS.CORE_RESET`` until it reads 0 before the first core
  register access.
* A reset of one domain alone is legal. Its effect on the other domain is
  given in the specification.

Bring-up sequence
-----------------

1. Release both resets and wait for ``STATUS.CORE_RESET`` to read 0.
2. Set ``RETRY_LIMIT`` if the default of 4 does not suit.
3. For each session, write its ``LINK_STATE`` row on every link of its
   mask, then ``SESS_WINDOW`` and ``SESS_LINKS``, then ``SESS_CMD`` with
   the enable bit.
4. Enable the interrupts of interest in ``IRQ_ENABLE``.
5. Start the queue manager and the MAC.

Link state is not cleared by a reset, but sessions are disabled by a core
reset, so software repeats steps 3 and 4 after it.

To hand a session to a new client, write ``SESS_CMD`` with the enable bit
clear, then poll ``SESS_STATUS`` (select the session by writing its number)
until the busy bit reads 0, and enable it again. An enable of a busy or
enabled session ends with ``apb_pslverr`` and changes nothing. The
descriptors and unnumbered MPDUs that the disable drops are counted in
``DESC_DROPS``, and its dropped retries in ``RETRY_DROPS``.

Ports and floorplan
-------------------

* The 918 south-edge pins follow the MAC datapath's order, west to east:
  ``qm_desc``, then for each link its ``mpdu`` and ``ba`` signals. The
  pin order is generated from the top's port list by
  ``scripts/pin_order.tcl``.
* APB, clocks, resets and the test controls enter on the west edge, and the
  20 scan inputs and outputs on the north edge.
* Every data port is registered inside the block. Input and output
  budgets are in the plan and in ``constraints/``.
* The top routes on M1 to M7. M8 and M9 carry power only, fed from bumps
  at a 40 um pitch.

Test
----

* ``test_mode`` and ``scan_en`` are 0 in functional operation. Scan shift
  holds both at 1.
* Twenty chains: partition ``K`` on scan bits ``4K`` to ``4K+3``, the top's
  ``clk`` chains on bits 16 to 18 and its ``pclk`` chain on bit 19.

Hand-off views
--------------

The hand-off views are the GDS, LEF, Liberty (slow, typical and fast),
netlist, SPEF and SDC of each level. ``make`` builds them into
``build/handoff/LEVEL/``, with the commit they come from in
``build/handoff/commit.txt``. They are never committed. The partition's
Liberty views are written one corner at a time from its routed database.
