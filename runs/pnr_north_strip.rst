Routing room in the north strip
===============================

The top of release 1.0 (d511dee) went into detailed routing with an
overflowing global route. The router finished clean, but the global route
was not. This record finds the cause, tries the fixes at global route, and
keeps the one that leaves no overflow.

Cause
-----

The router's last report of the global route stage marked 912 gcell edges,
all horizontal (M2, M4 and M6), in a band 40 um tall above links 1 and 2
(x 160 to 360 um, y 160 to 200 um)::

    [INFO GRT-9010] 1488 gcell edges exceed the adjusted capacity by 1606 tracks; all have free tracks.
    ...after repair_design, repair_timing and recover_power:
    [INFO GRT-9010] 1153 gcell edges exceed the adjusted capacity by 1211 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (293.0, 179.0) (295.3, 181.3) um: 107% of what detailed routing can fill

The placed picture (``runs/ampdu_top_congestion_r10.png``, with each such
edge marked) shows why. The crossbar's link buffers, the retry queue, the
dispatch channels and the bank pipelines sat in one heap at the foot of
the strip between links 1 and 2, with 899 crossbar cells and 877 retry
queue cells in the band's middle 110 um alone (x 220 to 330 um), and every
link's 128-bit buses ran along the strip's foot to reach it. Over the whole
die the horizontal layers were only 12 to 21% used.

Trials
------

Each trial re-placed the release netlist with the new partition views and
ran the clock tree and global route stages with 6 threads. Overflow is the
router's count at the end of the stage, against its adjusted capacity
(the kit keeps a quarter of every layer back for detailed routing). Slack
is the worst setup slack of the stage's report at the slow corner.

============================================================== ============= ===========
Trial                                                          Overflow      Slack (ps)
============================================================== ============= ===========
release 1.0                                                    1,153 edges   -17.7
placement density 0.45 (stock 0.62)                            264           +7.5
placement density 0.35                                         321           -5.1
per-link regions for crossbar buffers, channels, config        2,222         +59.6
band of 40% density over each partition's north edge           771           +15.7
placer's routability aim 0.8 of the tracks (stock 1.0)         41            +30.3
aim 0.75                                                       72            +22.9
aim 0.7                                                        45            +27.9
aim 0.6                                                        25            +28.4
aim 0.5                                                        13            +37.3
aim 0.8 and density 0.5                                        41            +14.2
aim 0.8 and cells swelling up to 5 times                       36            +55.9
aim 0.6 and cells swelling up to 5 times                       13            +46.0
aim 0.8 and two sites of padding on every cell                 122           -5.4
aim 0.8 and 100 rounds of the global router                    42            +30.3
aim 0.8 and no timing weight in the global router              55            +18.3
aim 0.8 and the partition-edge band                            71            +29.7
aim 0.6 and a 40% band beside each SRAM's pin edge             42            +41.0
aim 0.6, M4 keeps 15% back                                     26            +32.4
aim 0.6, M6 keeps 15% back                                     7             +34.2
aim 0.6, M2 and M4 20%, M6 15%                                 13            +35.5
aim 0.6, SRAM pin band, M6 15%                                 8             +43.8
aim 0.6, M6 keeps 10% back                                     0             +33.6
============================================================== ============= ===========

Lower density alone spread the heap only locally. Regions that held each
link's share over its own partition made it worse, because every link
buffer feeds all four banks, so the buses then crossed the strip twice.
The placer's routability aim was what moved the overflow: at 0.8 or below,
it swells the cells where the routes it foresees are dense, and the heap
spread up the strip. What stayed, 13 to 45 edges of one track each, lay
on M6 along the scoreboard banks (x 161, 175 to 178 and 386 um, y 181 to
216 um), where the top's M6 straps, 0.288 um wide at a 4.32 um pitch, take
about a fifth of the tracks and the kit's quarter is held back on top.
None of the placement changes reached these edges.

Fix
---

* The top's placer aims its routability at 0.6 of the tracks
  (``GLOBAL_PLACEMENT_ARGS`` in the top's flow settings).
* M6 keeps a tenth back for detailed routing instead of a quarter, at the
  top only (``flow/scripts/top_fastroute.tcl``). The other layers keep the
  kit's quarter.

The two padding scripts of the trials (the partition-edge band and the
SRAM pin band) and the region script were not kept.

Results
-------

``make top-final`` at be090c5 with the release 1.0 partition:

============================================= ================== ==================
Top                                           release 1.0        release 1.1
============================================= ================== ==================
Overflow after the first global route         1,488 edges        0
Overflow at the end of the global route stage 1,153 edges        0
Worst setup slack at global route (slow)      -17.7 ps           +51.8 ps
Total negative slack at global route          -32.8 ps           0
Worst setup path at global route              ``mpdu0_ready`` to ``u_link0``   ``mpdu3_ready`` to ``u_link3``
============================================= ================== ==================

The router's last congestion table of the stage, and its tightest area::

    Total         10846385       1314135           12.12%             0 /  0 /  0
    [INFO GRT-9011] Tightest area (167.6, 192.7) (169.9, 194.9) um: 117% of what detailed routing can fill; 0.2% of the die is above 100%.

The tightest area lies on the M6 band along bank 1, and it is tighter than
release 1.0's (107%): the count of zero is taken against M6's lowered
reserve, and the congestion along the banks is still there. When the route
stage loaded the same global routes, the router read them as 7 tracks over
their gcell edges::

    [WARNING GRT-1276] The global routes already in memory overflow their gcell edges by 7 tracks. ...

The detailed router finished with no violation, and three sign-off DRC
runs of this top (the whole run and seeds 31 and 32, 292 windows each)
found nothing.

After detailed routing, the clock balancing step of the same stage
(runs record "Clock at the partition boundary") resized two clock buffers
and rerouted their nets with an incremental global route, which left two
gcell edges one track over before the router wired them::

    [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.

The picture of the new global route, ``runs/ampdu_top_congestion.png``,
has no marks. The heap now reaches from the east side of banks 0 and 1 to
the west side of banks 2 and 3 and up to the north edge, but the strip's
ends west of bank 0 and east of bank 3 still hold few cells.

Not checked
-----------

* Each trial was judged at global route only, one draw each. The spread of
  results between neighbouring aims (25, 45, 72 and 41 edges at 0.6 to 0.8)
  shows how much one draw varies.
* The reserve of M6 was lowered on the evidence of the congestion map, not
  by a study of the detailed router's need for it. It hides the congestion
  along the banks from the count rather than removing it (117% in the
  tightest area). The detailed router finished with no violation, and
  sign-off's DRC judges a sample of the result.
