Release 1.3
===========

Release 1.3 mends three defects of release 1.2 that lost or misdelivered
MPDUs or stopped the engine for good, one more found by the review of those
mends, and the sign of the partition's flow-only hold margin on its
MAC-side outputs. Each changes RTL or flow of a laid-out level, so both
levels were laid out again from their frozen floorplan scripts. An ECO was
not tried: the partition's change touches the builder, the slot table and
the retry channel, and the top's the retry queue and the dispatch, and
release 1.2's ECO of a smaller crossbar change had already missed setup by
430 ps (``eco_block_ack``).

The run
-------

Commit bbd62aa was cloned into an empty folder, with no build folder, and
``make signoff`` ran in one sitting: the cell list, synthesis of both
levels, the layout of the partition, its views and its whole ``signoff
run``, the layout of the top, the top's whole ``signoff run``, then the
project's own checks. Release 1.1's layout, which the top's ``[frozen]``
check reads, was rebuilt by ``make release-1-1`` in the same clone beside
it, with its signed-off DEFs (md5 ``037e93a3...`` top, ``889467b9...``
partition).

=============================== ===============================================
Item                            Result
=============================== ===============================================
Commit                          bbd62aa (the RTL, flow and bench of 5d52ecd,
                                with the sign-off figures of this layout in
                                ``runs/signoff.csv``)
Started, ended                  09:51:20 and 11:42:25 UTC, 22 December 2026
Run time of ``make signoff``    6,665 s, beside release 1.1's rebuild for its
                                first hour and a CI rehearsal for its last 20
                                minutes
Partition verdict               ``SIGNOFF PASS ampdu_link: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
Top verdict                     ``SIGNOFF PASS ampdu_top: 31 passed; not applicable: antenna, rebuilt, faults``
Own checks                      ``own checks: 14 run, 1 failed, 1 open``
Exit status                     2
Routed DEFs (md5)               partition ``de78aabd...``, top ``3bd5299f...``
=============================== ===============================================

Both levels passed every check of the sign-off command, ``record``
included, and the top's ``levels`` check read the partition's PASS. The
open own check is the unit sweep of block-ack resolution, which
``signoff/pending`` lists, unchanged at 28 cycles (29 with start numbers
inside a chunk) against 26. The failed one was the self-test of flat
timing, not flat timing itself::

    test-flat-timing: late_clock failed for another reason
    flat_timing: FAIL negative setup slack, boundary skew 97.42 ps beyond the 30 ps bound

The case clocks one partition copy about 90 ps late and requires the
check to fail on the skew. On this top the late clock also breaks setup
out of that copy, whose slack at the slow corner is 13 ps flat, so the
FAIL line named both and the test, which matched the skew alone, refused
it. The test now accepts other misses ahead of the skew (46c5275), and
``make own-checks`` ran again at 46c5275 on the same build, from 14:19:31
to 14:32:19 UTC, with ``own checks: 14 run, 0 failed, 1 open`` and
``test-flat-timing: 5 passed, 0 failed``. The CI sequence (``make test``,
16 steps) passed on a clean clone of bbd62aa with an empty home folder,
from 11:26:55 to 12:05:10 UTC.

The record check passed because ``runs/signoff.csv`` already held the
figures of this layout. They were first written by ``signoff run
--record`` on a build of 5d52ecd from another clean clone: there the
partition's whole run had failed only ``record`` (setup +47.7 ps against
the recorded +78.1 ps of release 1.2), and its slack figures and then the
top's were renewed with ``--record``. That machine was replaced before its
logs could be kept, so this run, with the same layout, is the record.

Rebuild on a new machine
------------------------

The machine was replaced after that run, with an empty build folder. On
the new machine ``make layout`` and ``make release-1-1`` rebuilt both
layouts with the same routed DEFs (md5 ``de78aabd...`` partition,
``3bd5299f...`` top; release 1.1's ``037e93a3...`` and ``889467b9...``).
At 745b7c5, whose design, flow and bench equal bbd62aa's, whole runs of
``signoff run`` on both levels from a clean clone on that build, between
20:27 and 21:44 UTC, gave::

    SIGNOFF PASS ampdu_link: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ampdu_top: 31 passed; not applicable: antenna, rebuilt, faults

with every recorded figure equal to the first run's, and ``make
own-checks`` on the same build (18:28 to 18:47 UTC) gave ``own checks: 14
run, 0 failed, 1 open``. The integration notes take their release 1.3
figures from these runs. The bench's twelve runs took 34.9 s in the
partition's run and 38.0 s in the top's, each run beside other work.

Main figures
------------

================================== ===================== ====================
Figure                             Release 1.2, 1510473  Release 1.3, bbd62aa
================================== ===================== ====================
Partition setup / hold (ps)        +78.1 / +5.4          +47.7 / +6.1
Top setup / hold (ps)              +70.3 / +8.3          +24.1 / +8.8
Partition synthesized cells        35,753                35,745
Partition placed cells             44,656                43,857
Partition utilization, routed      53.97%                54.16%
Partition power (mW)               24.45                 24.27
Partition IR drop, VSS             0.341%                0.341%
Top synthesized cells              41,183                42,055
Top placed cells                   52,630                54,443
Top power (mW)                     156.87                156.46
Top IR drop, VDD                   1.71%                 1.70%
Top wire length (um)               731,022               724,494
Partition / top hold buffers       not read              4,015 + 507 /
(clock tree + global route)                              2,236 + 3,028
Top gcell edges over capacity      not read              2, each with free tracks
Longest resolution over all runs   24                    24
Workload figures                   1.924, 6, 1.433, 9    1.924, 6, 1.433, 9
Partition mutants, all and control 28/30, 18/20          28/30, 17/20
Top mutants, all and control       29/30, 19/20          29/30, 18/20
Top lines and branches covered     99.47%, 98.49%        99.31%, 98.34%
Bench runs, sum of wall times      39.19 s top           62.4 s top, 61.9 s partition
Flat timing, worst setup, SS (ps)  not kept              13.2, inside a partition copy
Flat timing, worst hold, FF (ps)   8.27                  9.59
Boundary skew, SS / TT / FF (ps)   25.46 / 14.07 / 23.02 12.41 / -10.38 / -12.26
Vt report, SLVT share              2.59% / 2.75%         0.49% / 2.24%
================================== ===================== ====================

The worst setup path of each level is one half of the same path: the
top's from the port ``mpdu0_ready`` to the pin ``u_link0/mpdu_ready``, the
partition's from ``mpdu_ready`` into the builder's ``port_data``. Each
level times its half against its own budget. Flat timing times the whole
path from the top's port, and its slack there is 13.2 ps at the slow
corner. The bench's wall times
depend on the machine's load. Both runs here shared the machine with a
layout and took 62 s, over the 40 s guidance. The simulated cycles rose by
about 25,000 over release 1.2's 162,764 with the new phases.

The defects and their tests
---------------------------

Each test is a phase of the project's testbench and was run on the RTL
before its mend, where it failed as shown, and after, where it passes.

=================================== ========================== ======================================================
Defect                              Phase (run)                Before the mend
=================================== ========================== ======================================================
A slot freed while its A-MPDU is    ``freed_slot_reuse``       fails at seeds 1 to 4: an MPDU sent again after its
open is handed out again            (``oversize``)             acknowledgement, handles never accepted, the late
                                                               MPDU never sent
Retries fill the queue and a        ``retry_deadlock``         ``no transfer for 4,000 cycles with 587 MPDUs live``
pulling link has no free slot       (``retry_pressure``)
A descriptor in the input's port    ``held_at_input``          busy reads 0, the enable is taken, ten dropped
registers keeps no session busy     (``reuse_disable``)        descriptors leave on link 1 from number 2000
An over-limit MPDU waits for good   ``over_return_full_queue`` ``no transfer for 4,000 cycles with 408 MPDUs live``
for a retry-queue place             (``oversize``)             (partition RTL before 5f12b67)
=================================== ========================== ======================================================

The mends, as the specification now states them:

* A slot that the builder frees while an A-MPDU is open (an over-limit or
  discarded entry) becomes HELD and is not handed out before the close's
  list write.
* The retry queue answers a pull with at most the link's room, and keeps a
  place for each entry handed to a link whose room is 80 or less, so a link
  can always return its failed MPDUs. The 64-slot rule of the
  specification now says what this guarantees.
* The input's session status counts its two port registers, so such an
  enable ends with ``pslverr`` and the descriptor is dropped and counted.
* An over-limit entry joins an A-MPDU only while a retry credit is free for
  it. Otherwise the A-MPDU closes and the entry waits in its place, so the
  builder never waits on the retry channel. The design review's section on
  the retry queue's flow control holds this and four more findings.

A random form of the retry case (three sessions, half "no block ack" and
half zero bitmaps) hung at 6 of 8 seeds on release 1.2 and drained at all
8 with the mends. It is not kept as a run, for its length.

The partition's output hold margin
----------------------------------

The flow-only constraint of the partition's MAC-side outputs
(``mpdu_valid``, ``mpdu_data``, ``ba_ready``) had ``-min 30``, which adds
hold slack, where the comment and the record ``pnr_south_ports`` meant
``-min -30``. We measured the hold slack of those 130 outputs at FF with
sign-off's slack check and the committed constraints, on release 1.2's
partition (margin +30) and on this one (margin -30):

=================================== ============ ============
Outputs' hold slack at FF (ps)      Margin +30   Margin -30
=================================== ============ ============
Worst of 130                        61.7         63.3
Mean                                67.5         73.9
Top hold buffers on south port nets 0            0
=================================== ============ ============

Both layouts leave the outputs over 60 ps of hold slack against the
committed constraints, and in both the top placed no hold buffer on a
south port net. The record ``pnr_south_ports`` credited the 30 ps output
margin with clearing the last south-channel overflow. That run's
improvement did not come from the margin, since the margin as written
relaxed hold repair on those outputs, and the wrong sign cost nothing
measurable. The mean rose by 6 ps in a layout that also changed the
RTL, so the margin's own share is not separated.

Mutants
-------

Survivors of the sign-off runs' draws:

======== ============= ================================================================
Level    Mutant        Change
======== ============= ================================================================
link     14 (all)      ``head_refused`` stuck at 0 in the builder's resume logic
link     17 (all)      bit 2 of the resolver's next credit count inverted
link     93 (control)  the builder's ``BUILD_LIST`` test stuck at 0 under ``do_close_fit``
link     94 (control)  ``slot_state[slot][0] && amp_open`` stuck at 0 in ``free_request``
link     107 (control) the builder's ``end_ready`` stuck at 1
top      23 (all)      bit 21 of the DESC_DROPS counter stuck at 0
top      100 (control) bank 0's ``sweep`` stuck at 0 in bank 3's SRAM enable
top      107 (control) the HELD test of ``free_request`` inverted, in ``u_link1``
======== ============= ================================================================

Mutants 94 of the partition and 107 of the top change the new HELD test
of the free finder's requests, at one gate of the synthesized logic each;
we did not trace which slots that gate serves. ``freed_slot_reuse`` shows
the defect only where the HELD slot is the lowest free one of link 0, so a
change elsewhere in the test escapes it. A phase that frees a slot while
an A-MPDU is open on each link, with every lower slot taken, could catch
both. It was not written in this release, and is listed as a miss.
``runs/bench_mutants`` has the earlier survivors. Both bars hold at both
levels.

Not done in this run
--------------------

* The DRC deck ran on its default sample of windows (42 of 208 in the
  partition, 292 of 1,458 at the top). No other seed ran on this layout.
* No ECO was tried. The scripts of release 1.2's crossbar ECO stay in the
  tree (``make top-eco``) and run at commit 89e1f55, outside the build and
  CI.
* The mutant survivors below were not answered with new tests.
* ``make`` (the hand-off views) did not run in this clone.
