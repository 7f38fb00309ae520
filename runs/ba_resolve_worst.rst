Block-ack resolution in the worst case
======================================

The specification promises at most 26 cycles from a 1,024-bit report's
first beat to its last row update accepted by its bank, also when every
link of one session reports in the same cycle. Release 1.1's own notes
estimated about 28 in the worst case. The count in the plan (section
"Block-ack resolution") names the worst case, the bench now builds it, and
release 1.1 broke the promise by up to 9 cycles. The crossbar was changed
until every directed case came within 24.

The figure of every run
-----------------------

Every run of the bench now prints ``FIGURE ba_resolve_cycles N``, N being
the largest ``PERF_BA_RESOLVE_MAX`` that the run read. The bench reads the
register before each performance clear, before each core reset and at the
end, and keeps the largest. The locked goal
``bench_max_ba_resolve_cycles`` holds the largest over the twelve runs to
26.

The bound is for beats that come back to back, and three phases hold beats
back on purpose: ``slow_reports`` holds a report for 1,100 cycles after its
header to see the register saturate at 1,023, and the random reports of
``reports`` and ``limits`` leave gaps between beats. A reading that covers
a report whose beats the MAC held back is printed and left out of the
figure, and the register is cleared after it::

    ba_resolve in phase slow_reports, with report beats held back by the MAC, not in the figure: 1023 cycles
    ba_resolve in phase reports, with report beats held back by the MAC, not in the figure: 9 cycles
    ba_resolve in phase limits, with report beats held back by the MAC, not in the figure: 7 cycles

Worst cases in the bench
------------------------

Four phases build the cases that the count names, from the specification
alone. Session 64 runs on all four links with a window of 1,024, and each
of links 0, 2 and 3 is made to hold eight long MPDUs, one in each row, by
length limits that let only it take them from the retry queue. The four
reports are then released in the same cycle from fixed start numbers, so
that every link has an own number in its last beat. Each phase checks that
its setup was reached (four first beats in one cycle and 17 beats in 17
cycles, the final rows' numbers, more rows than update credits on at least
three links, and the drops where asked) and fails with ``BENCH FAIL`` above
26 cycles.

.. list-table::
   :header-rows: 1
   :widths: 18 16 44 8 8

   * - Phase
     - Run
     - Case
     - 1.1
     - 1.2
   * - ``worst_same_row``
     - ``merge``
     - last rows of all four links in one row
     - 29
     - 22
   * - ``worst_split_rows``
     - ``merge``
     - last rows in rows 7 and 3 of one bank
     - 29
     - 24
   * - ``worst_drops``
     - ``retry_pressure``
     - as the first, with 63 drops and the walks of the dropped session's
       window at that bank
     - 31
     - 22
   * - ``worst_wrap``
     - ``reports``
     - rows start and end in row 3, the window start's row, with drops and
       walks there
     - 35
     - 24

Link 1 carries the short MPDUs that part the long ones, so it holds only
two rows. Length classes can tell at most three keepers apart.

The fix, in three steps
-----------------------

Each step was judged on the four phases, in Verilator, with the RTL of the
working tree. The middle two rows were measured with an earlier form of
the phases, in which ``worst_drops`` ran right after ``drop_burst``.

================================================== ========= ========= ========= =========
Crossbar                                           same row  split     drops     wrap
================================================== ========= ========= ========= =========
Release 1.1                                        29        29        31        35
Links first, updates to one row joined             23        27        23        25
The same, deepest link buffer first                23        27        23        25
Links first, joined, banks' phases staggered       22        24        22        24
================================================== ========= ========= ========= =========

In the split case, links 0 and 2 to 3 walk through the banks in step, four
rows apart, so each bank sees two different rows at once. One link lost
each contest by two cycles, and since a link's updates leave its buffer in
order and only in odd cycles, it never caught up: its last row was accepted
in cycle 27. Taking the deepest buffer first did not help, since the
buffers were equally deep at the contests. With banks 0 and 2 accepting in
one phase and banks 1 and 3 in the other, a link's consecutive rows leave
in consecutive cycles, and a link held back once catches up at the next
bank. The change is the arbitration's enable, one line of the crossbar.

Workload and goals
------------------

====================================== =========== =========== ======
Figure (``workload`` run)              Release 1.1 Release 1.2 Goal
====================================== =========== =========== ======
Grant interval (cycles)                1.924       1.924       2.0
Grant latency (cycles)                 6           6           8
Bank update interval (cycles)          1.635       1.433       2.0
Block-ack resolution (cycles)          14          9           26
Longest resolution over all runs       35          24          26
====================================== =========== =========== ======

Release 1.1's column is the bench of release 1.2 on release 1.1's RTL.

Run time
--------

The four phases add about 6,000 cycles each. The twelve runs took 54.2 s
together in Verilator (the make target ``sim-verilator``, 170,380 cycles),
on a machine that a layout and sign-off shared; the longest run,
``merge``, took 9.1 s. The guidance is 40 s for all runs together, which
the bench now exceeds. The bench's main block compiles to one C++ function
of about 440,000 lines, and its build took 20 minutes on 8 cores. A form
with one initial block per run built in under 3 minutes, but the
sign-off's Verilator options (``--output-split-cfuncs``) lost the
synchronisation of its forks across the split functions and the build
failed, so the bench keeps one main block.

Sweep of every alignment
------------------------

``make resolve-sweep`` (``tests/resolve_sweep``, whose README gives the
harness) builds the four resolvers, each behind the partition's port and
credit registers, with the top's report-start register and the whole
scoreboard system, and drives their A-MPDU records directly. Each case
gives every link own numbers in every 64-bit chunk and accepts four
1,024-bit headers in one cycle, beats back to back, and sets every bank
arbiter's round-robin state, on which the result depends. Every case checks
its port measurement against ``perf_ba_resolve_max`` and its setup.

The classes: ``window`` keeps all four A-MPDUs in one session window, with
starts from 8 chunks below to 7 above its start, all combinations in both
phases, and ``woffset`` does so with start numbers inside a chunk;
``plain`` (all 16^4 start chunks in both phases), ``offset`` and
``traffic`` (SETs and a walk at the bank of the most last rows) let each
link's numbers span a 1,024 of their own, which no single window allows;
``arbiter`` tries all 256 arbiter settings on the longest cases. ``credit``
and ``all`` hold a link's updates in the harness until its credits are out,
a delay that the real link cannot make, so no crossbar passes them; the own
check leaves them out (``SWEEP_PLUSARGS=+classes=63``). The crossbar of each
commit was compiled in place of the working one.

=========== ============= ============= ==============
Class       640ee05 (1.1) 01bb788       89e1f55
=========== ============= ============= ==============
plain       34            30            27
window      33            29            28
arbiter     34            30            28
offset      35            31            28
woffset     33            30            29
traffic     40            30            27
credit      42            39            34
all         47            39            34
over 26     188,901       51,145        21,286
=========== ============= ============= ==============

The table gives the longest resolution of each class in cycles, and the
number of cases over 26 in all classes. On the crossbar of 89e1f55 the
window class has 23 cases over 26. In each, one link's report starts a
chunk below the window start, which a receiver sends after drops that it
was not told about, and that link meets another link's different row in
each bank in turn and loses each time::

    longest window: 28 cycles, window case 31182: window chunks 6 4 1 -1, offsets 0 0 0 0, base 0, phase_odd 0, ...
    longest woffset: 29 cycles, woffset case 13085: window chunks 4 0 -2 6, offsets 9 59 52 2, base 3072, ...

So the change removes almost all of the cases over 26 and cuts the longest
real case from 35 to 29 cycles, but 27 to 29 cycles remain at some
alignments, and the promise is not met in every one. The target stays in
``signoff/pending`` with this figure. The sweep took 140 s on four
processes. A sample of 8,192 cases run four-state in the simulator matched
Verilator exactly.

Not covered
-----------

* The bench's phases reach the drawn cases only, and none of the sweep's
  27 to 29-cycle alignments is built in the bench yet.
* Credits out and the timing of drops are not visible at the ports. The
  bench checks what it can see: rows beyond the credits, and
  ``RETRY_DROPS`` below 63 when the reports are taken.
* The long MPDUs reach link 1 because the bench sends them just after link
  1 has freed slots, which is timing that the specification does not
  promise. A shift would fail the phase as "setup not reached".
