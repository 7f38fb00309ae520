Runs
====

One row for each layout run that decided something. Timing is setup at
the slow corner with ideal clocks unless a row says otherwise. Hold is
left open until the clock tree exists. Area is the utilization of the core
by cells, taps and macros.

============================= ========== ============= ======== ========= ==== =========== ============= ==================
Run                           Level      Stage reached WNS (ps) TNS (ps)  Hold Overflow    DRC           Area
============================= ========== ============= ======== ========= ==== =========== ============= ==================
pnr_bank_pins, banks R90      ampdu_top  global route  n/a      n/a       open 7,450 edges 1,068 shorts  stand-in partition
pnr_first_place, west SRAMs   ampdu_top  global route  -85.4    -16,810.8 open 13 edges    0 (bank nets) 51.4%
pnr_first_place, middle SRAMs ampdu_top  global route  -58.1    -109.1    open 2 edges     0 (bank nets) 51.4%
pnr_first_place               ampdu_link placement     +100.2   0         open not run     not run       48.9%
pnr_first_place               ampdu_top  global route  +48.0    0         open 21 edges    0 (bank nets) 51.5%
============================= ========== ============= ======== ========= ==== =========== ============= ==================

Overflow counts gcell edges over capacity after global routing. In the
last three runs every such edge still had free tracks. DRC counts the
router's violations on the bank nets, the only nets routed in detail.
