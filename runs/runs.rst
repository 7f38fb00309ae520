Runs
====

One row for each layout run that decided something. WNS and TNS are setup
at the slow corner, and Hold is the worst hold slack at the fast corner.
Rows up to placement use ideal clocks, and hold is open there. Rows at the
clock tree and global route use the flow's estimated parasitics, and GDS
rows the extracted ones, each corner read on its own. Area is the
utilization of the core by cells, taps and macros.

================================= ========== ============== ========= ========== ======= ============= ============== ===================
Run                               Level      Stage reached  WNS (ps)  TNS (ps)   Hold    Overflow      DRC            Area
================================= ========== ============== ========= ========== ======= ============= ============== ===================
pnr_bank_pins, banks R90          ampdu_top  global route   n/a       n/a        open    7,450 edges   1,068 shorts   stand-in partition
pnr_first_place, west SRAMs       ampdu_top  global route   -85.4     -16,810.8  open    13 edges      0 (bank nets)  51.4%
pnr_first_place, middle SRAMs     ampdu_top  global route   -58.1     -109.1     open    2 edges       0 (bank nets)  51.4%
pnr_first_place                   ampdu_link placement      +100.2    0          open    not run       not run        48.9%
pnr_first_place                   ampdu_top  global route   +48.0     0          open    21 edges      0 (bank nets)  51.5%
pnr_sram_clocks, on a leaf        ampdu_top  clock tree     +1.9      0          +0.5    not run       not run        5,180 hold buffers
pnr_sram_clocks, own buffer       ampdu_top  clock tree     +19.2     0          +2.5    not run       not run        1,876 hold buffers
pnr_south_ports, no margin        ampdu_top  global route   failed    failed     n/a     12,779 edges  not run        n/a
pnr_south_ports, -50/+30 ps       ampdu_top  global route   +35.3     0          +10.1   16 edges      not run        n/a
pnr_first_route, eea7fe0          ampdu_link GDS            +37.8     0          +1.6    0             0              51.2%
pnr_first_route, crosstalk cure   ampdu_top  GDS            +55.0     0          +9.4    36 edges      0              51,089 cells
pnr_first_route, no cure          ampdu_top  GDS            +50.5     0          +10.3   33 edges      0              51.9%
pnr_first_route, a12aaf9          ampdu_link GDS, views     +26.9     0          +2.9    0             0              50.9%
pnr_first_route, a12aaf9          ampdu_top  GDS            +43.5     0          +10.7   73 edges      0              51.7%
pnr_first_route, hold 16 ps       ampdu_link GDS, views     +29.5     0          +6.6    0             0              51.8%
pnr_first_route, hold 16 ps       ampdu_top  GDS            +33.1     0          +10.1   47 edges      0              51.7%
pnr_port_buffers, rerun           ampdu_link GDS, views     +28.1     0          +10.4   0             0              51.8%
pnr_port_buffers                  ampdu_top  GDS            +22.7     0          +8.7    16 edges      0              51.8%
pnr_link_grid, M5 at 2.16 um      ampdu_link GDS, views     +34.7     0          +9.0    0             0              51.6%
pnr_link_grid                     ampdu_top  GDS            +35.1     0          +10.3   14 edges      0              51.8%
frozen RTL, db3cb18               ampdu_link GDS, views     +48.8     0          +12.9   1 edge        0              51.9%
frozen RTL, port buffers 95737e2  ampdu_top  GDS            +72.4     0          +10.2   24 edges      0              52.8%
frozen outline, d511dee           ampdu_link GDS, views     +68.7     0          +6.1    0             0              54.0%
frozen outline, d511dee           ampdu_top  GDS, views     +12.7     0          +9.8    1,606 edges   0              63.2%
release 1.0, ddac425, clean       ampdu_link GDS, views     +68.7     0          +6.1    0             0              54.0%
release 1.0, ddac425, clean       ampdu_top  GDS, views     +12.7     0          +9.8    1,606 edges   0              63.2%
north strip, aim 0.6, M6 10%      ampdu_top  global route   +33.6     0          open    0             not run        trial
boundary clock, be090c5           ampdu_link GDS, views     +68.7     0          +6.1    0             0              54.0%
boundary clock, be090c5           ampdu_top  GDS, views     +73.8     0          +7.5    0             0              63.2%
release 1.1, 640ee05, clean       ampdu_link GDS, views     +68.7     0          +6.1    0             0              54.0%
release 1.1, 640ee05, clean       ampdu_top  GDS, views     +73.8     0          +7.5    0             0              63.2%
eco_block_ack 1, patch            ampdu_top  ECO route      -871.3    open       +7.9    not run       0              +2,217 cells
eco_block_ack 2, with repair      ampdu_top  ECO route      -429.5    open       +7.9    not run       0              +2,327 cells
eco_block_ack 3, trees kept       ampdu_top  ECO route      -446.7    open       +7.8    not run       0              +2,326 cells
crossbar staggered, 89e1f55       ampdu_top  GDS, views     +68.7     0          +8.3    not read      0              63.1%
release 1.2, 1510473, clean       ampdu_link GDS, views     +68.7     0          +6.1    0             0              54.0%
release 1.2, 1510473, clean       ampdu_top  GDS, views     +68.7     0          +8.3    not read      0              63.1%
release 1.3, bbd62aa, clean       ampdu_link GDS, views     +47.7     0          +6.1    0             0              54.2%
release 1.3, bbd62aa, clean       ampdu_top  GDS, views     +24.1     0          +8.8    2 edges       0              63.2%
release 1.3, 745b7c5, rebuilt     ampdu_link GDS, views     +47.7     0          +6.1    0             0              54.2%
release 1.3, 745b7c5, rebuilt     ampdu_top  GDS, views     +24.1     0          +8.8    2 edges       0              63.2%
================================= ========== ============== ========= ========== ======= ============= ============== ===================

Overflow counts gcell edges over capacity after global routing. Every such
edge still had free tracks, except in the bank pin trial, the first south
port run and the top at the frozen outline, where edges of the north strip
were up to three tracks short and the detailed router still finished clean
(``pnr_frozen_outline``). Release 1.1 has no overflow at the top
(``pnr_north_strip``, ``clock_boundary``). The partition's layout did not
change for it, only its views. The top's area at the frozen outline counts the
partitions with its own cells and SRAMs over its core. DRC counts the router's violations, on the bank nets alone
in the routing trials. The ECO rows are the stage's own figures on release
1.1's routed top with the patch of the crossbar change
(``eco_block_ack``); their area column gives the cells added. The release 1.2 rows are the
layout of the 89e1f55 row, rebuilt from a clean checkout with the same
routed DEFs (``release_1_2``).
