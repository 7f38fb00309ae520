Scan shift through the routed netlists
======================================

Each partition holds four scan chains in ``clk``, and the top holds four of
its own, three in ``clk`` and one in ``pclk`` on bit 19. The top carries
bits 0 to 15 of its scan ports to the partitions, link n on bits 4n to
4n+3, so twenty chains run from ``scan_in`` to ``scan_out`` in all. The
chains are stitched by location after a first global placement, and
sign-off does not trace them. We therefore shift patterns through every
chain of the routed netlists in simulation.

What was simulated
------------------

The routed netlists of both levels, built from the RTL and layout scripts
of commit a296da0:

============ ================================= ======= ==========
Level        Netlist                           Cells   Scan flops
============ ================================= ======= ==========
ampdu_link   the partition's final netlist     44,271  12,335
ampdu_top    the top's final netlist, with     47,859  9,676
             the partition's in all four links
============ ================================= ======= ==========

The cells are the kit's behavioural models. The kit has them for RVT only,
so each is copied under its LVT and SLVT names at run time, outside the
repository. The SRAMs are the project's own models. The run is four-state,
from X, with no specify blocks and no SDF, so every cell has zero delay.

The bench holds ``test_mode`` and ``scan_en`` at 1, both resets high and
every functional input low. ``clk`` and ``pclk`` run at 100 MHz, ``pclk``
3.3 ns behind, and each chain is driven and sampled on the falling edge of
its own clock. Every chain gets the same sequence:

* zeros for the longest stitched chain plus 256 cycles, to flush it,
* a single one (the walking one), then 15 zeros,
* a pseudo-random run of the same length as the flush, from a 31-bit LFSR
  seeded differently for each chain, so that crossed chains cannot match,
* zeros until the whole run is out.

The length of a chain is the number of cycles the walking one takes to
reach its output, and its polarity is the value the zeros come out as.
Every output bit from the end of the first pass onward must then equal the
input bit of exactly that many cycles before, with that polarity. The
measured length must equal the stitched one from the placement logs, and
the polarity must be that of as many inverting flops (the scan flop has
only QN). The top runs 10,297 cycles and the partition 10,036.

Results
-------

Both levels pass, with every chain at its stitched length and polarity:

================================ ===== ======== ======== ========
Chains                           Clock Stitched Measured Output
================================ ===== ======== ======== ========
partition alone, chain 0         clk   3,083    3,083    inverted
partition alone, chains 1 to 3   clk   3,084    3,084    true
top bits 4n (chain 0 of link n)  clk   3,083    3,083    inverted
top bits 4n+1 to 4n+3            clk   3,084    3,084    true
top bit 16                       clk   3,170    3,170    true
top bit 17                       clk   3,170    3,170    true
top bit 18                       clk   3,171    3,171    inverted
top bit 19                       pclk  165      165      inverted
================================ ===== ======== ======== ========

::

    chain 18  clk   expected  3171  measured  3171  inverted
    chain 19  pclk  expected   165  measured   165  inverted
    BENCH PASS

The simulator built and ran both in seconds on four threads, so Verilator
was not needed and was not run on this bench.

============ ============== ===========
Run          Time           Peak memory
============ ============== ===========
partition    2.3 s          0.33 GB
top          4.6 s          0.63 GB
============ ============== ===========

The times include the build. ``make scan-shift`` runs both.

Damaged netlists
----------------

``make test-scan-shift`` runs the bench on two copies of the partition
netlist, each of which must fail with the error that names its fault:

* one scan flop (``u_builder.u_staged.q[77]``) with its SI tied low,
* one chain a flop short, with ``u_resolver.g_map[8].bits[17]`` left out.

Both fail as they must::

    ERROR chain 0: the walking one never reached scan_out[0] (stuck at 0)
    ERROR chain 2: 3083 flops measured, 3084 stitched
    ERROR chain 2: inverted, where 3084 inverting flops give true

What was not checked
--------------------

* Capture. Only shift was run, so the D side of every scan flop and the
  functional logic are untouched.
* Timing. With zero delay, hold on the shift paths and the skew between
  clock gates are left to the timing sign-off of the shift mode.
* The clock of the ``pclk`` chain. Both clocks run at the same rate, so a
  flop of that chain on ``clk`` would shift just the same.
* The test enable of each clock gate on its own. A gate whose test enable
  missed ``scan_en`` would most likely have broken its chain, since its
  enable comes from registers that start unknown, but no gate was checked
  by itself.
* ``test_mode``, which has no load in the RTL.
* Verilator, which sign-off uses for the functional bench.
