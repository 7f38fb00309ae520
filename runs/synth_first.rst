First synthesis
===============

We synthesized both levels from commit 425b763 at 1,250 ps against the SS
libraries, with every cell off the approved list barred and registers kept
by name. The top takes the partition as a black box. Log lines are in
``tools/logs/synth_first_counts.txt``.

========== ======= ========= ========== ====== ======== ========
Level      Cells   Registers Area (um2) SLVT   Off-list Planned
========== ======= ========= ========== ====== ======== ========
ampdu_link 44,867  13,285    8,860      7.9%   0        24,000
ampdu_top  37,409  9,678     12,060     2.2%   0        16,000
========== ======= ========= ========== ====== ======== ========

Areas include the SRAM macros. Both levels meet the clock by the synthesis
estimate only, with 1 to 3 ps to spare. No placed timing exists yet.

The partition is 87% over its estimate, and the top 134% over. Both stay
under the sign-off size bar (1.5 times the locked ``cells``, so 72,000 and
48,000). In the partition the slot table holds 9,021 of the 13,285
registers, the resolver 3,209 and the builder 801.

``BA_BITS_PER_CYCLE`` was tried at 32, 64 and 128 on one later working
tree, with nothing else changed:

===== ======= ========= ==========
Bits  Cells   Registers Area (um2)
===== ======= ========= ==========
32    42,417  12,514    8,442
64    41,098  12,608    8,422
128   44,707  12,863    8,839
===== ======= ========= ==========

The parameter moves the partition by less than 10%, and 64 gave the fewest
cells, so no value in the accepted range brings it near 24,000. The size
follows from the slot table's per-slot registers.

Second synthesis
----------------

The partition's RTL then changed (7eac8c4: the resolver takes any
bits-per-cycle setting, and register logic was cut). We synthesized both
levels again at 38ad9ac, and the partition at each width.

========== ===== ======= ========= ========== ======
Level      Bits  Cells   Registers Area (um2) SLVT
========== ===== ======= ========= ========== ======
ampdu_link 32    36,265  12,515    8,024
ampdu_link 64    38,801  12,609    8,241      3.5%
ampdu_link 128   38,318  12,864    8,342
ampdu_top        33,847  9,678     11,768     1.7%
========== ===== ======= ========= ========== ======

Both levels have no cell off the approved list. The partition is still 62%
over its estimate at 64 bits. Going to 32 bits saves 6.5% of its cells but
takes 32 cycles for the bitmap of a 1,024-bit report, over the 26-cycle
target. The slot table holds 9,022 of the 12,609 registers, so the size is
set there.

Not checked: timing after placement, equivalence with the RTL, and the
four-state simulation of the netlists.
