Vt mix and off-list instances
=============================

We ran ``scripts/vt_report.tcl`` on the routed netlist of each level
(``6_final.v`` of the runs "pnr_first_route, hold 16 ps" in the runs table),
with the approved list that ``scripts/cell_list.tcl`` derived from the
installed libraries. The working tree was at commit ce5a16d. Cells count every
standard-cell instance in the netlist. Fillers, taps and decaps are not in
the netlist and are not counted. Macros and the partitions are counted
apart.

========== ====== ====== ===== ===== ======= ========
Level      Cells  RVT    LVT   SLVT  SLVT %  Off-list
========== ====== ====== ===== ===== ======= ========
ampdu_link 44,462 41,313 2,399 750   1.69%   0
ampdu_top  44,248 40,821 2,626 801   1.81%   0
========== ====== ====== ===== ===== ======= ========

Both levels are within the SLVT cap of 28% and use no cell off the
approved list. The report lines::

    level      ampdu_link
    source     build/flow/ampdu_link/results/asap7/ampdu_link/base/6_final.v
    cells      44462 (fillers, taps and decaps left out: 0)
    macros     3 (fakeram7_128x64 1, fakeram_256x64 2)
    RVT          41313  92.92%
    LVT           2399   5.40%
    SLVT           750   1.69%
    other            0   0.00%
    slvt_share 1.69% (limit 28%) PASS
    off_list   0 (limit 0) PASS
    result     PASS

    level      ampdu_top
    source     build/flow/ampdu_top/results/asap7/ampdu_top/base/6_final.v
    cells      44248 (fillers, taps and decaps left out: 0)
    macros     10 (fakeram_256x64 1, ampdu_link 4, fakeram_256x128 4, fakeram7_128x64 1)
    RVT          40821  92.26%
    LVT           2626   5.93%
    SLVT           801   1.81%
    other            0   0.00%
    slvt_share 1.81% (limit 28%) PASS
    off_list   0 (limit 0) PASS
    result     PASS
