Bank operation counter
======================

A one-line fault in the crossbar's count of accepted bank operations
passed every bench run. The count is summed each cycle over the four
banks and feeds ``PERF_BANK_OPS``. Starting the sum from all ones
(``ops_accepted = '1`` in place of ``'0``) adds 7 in every cycle with no
accepted operation and takes 1 from every other cycle's count.

The bench read the register only to form ``bank_update_interval_cycles``
(``PERF_BANK_BUSY`` / ``PERF_BANK_OPS``) and held that to at most 2.0. An
inflated count only lowers the figure, so the fault passed with figures
that no design can give, since every accepted operation waits at least
its own acceptance cycle:

============ ======================== ======================================
Run          PERF_BANK_OPS, faulty    bank_update_interval_cycles, faulty
============ ======================== ======================================
``workload`` 25,412 (222 waiting)     0.009
``merge``    12,509 (32 waiting)      0.003
============ ======================== ======================================

The new checks
--------------

* Every reading of ``PERF_BANK_OPS`` is held to the number that four
  banks can accept, two a cycle, counted from the start of the last
  ``PERF_CTRL`` write, plus one for each bank.
* Run ``merge`` now opens with exact counts. After a clear and 200 idle
  cycles with no session enabled, ``PERF_BANK_OPS`` and
  ``PERF_BANK_BUSY`` must read 0. After the enable of session 5 (window
  1,024, so no walk starts), ``PERF_BANK_OPS`` must read 8, the CLEARs of
  the session's eight rows. The interface specification's section on
  registers now states both counts.

The opening adds 504 cycles to ``merge`` (25,319 to 25,823), and the
twelve runs now simulate 193,804 cycles.

Results
-------

The fault was put into a copy of the RTL by hand, at commit 62e8e96 and at
the commit before it, and run ``merge`` was run in both simulators with
seed 1:

=================== ================ ===================================
Bench               Faulty RTL       Errors
=================== ================ ===================================
before (f8f09e6)    ``merge``,       none, BENCH PASS (four-state
                    ``workload``     simulator)
after (62e8e96)     ``merge``        4: idle count 1,673, count bound
                                     twice, enable count 3,689 (both
                                     simulators)
=================== ================ ===================================

On the unchanged RTL the new checks pass: the idle count reads 0 and the
enable count 8. Runs ``workload`` and ``window_refusal``, which also read
the counter, pass in the four-state simulator, and all twelve runs pass in
Verilator. Sign-off's ``gatesim`` check with the new bench, on the routed
netlists of release 1.3 rebuilt at 62e8e96 (the same routed DEFs), passed
24 of 24 items at each level. The CI sequence on a clean clone of 62e8e96
passed its 16 steps in 1,573 s, with mutants unchanged (partition 28 of 30
and 18 of 20, top 29 of 30 and 18 of 20, the top's survivors still 23, 100
and 107) and coverage unchanged.

What stays unchecked
--------------------

The count is exact only while idle and at an enable. Under traffic the
bench holds it to two operations a cycle and no closer, because it does
not predict the allocator's walks, so a fault that miscounts by a few
operations under load would still pass.
