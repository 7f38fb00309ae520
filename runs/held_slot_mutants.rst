Held slots and their mutants
============================

Release 1.3 keeps a slot that the builder frees while its A-MPDU is open
(HELD) out of the free finder until the close. The whole sign-off runs of
release 1.3 left two mutants of that rule alive: the partition's 94 (the
HELD test of ``free_request`` stuck at 0) and the top's 107 (the same test
inverted in ``u_link1``). The bench's phase ``freed_slot_reuse`` meets the
rule at one low slot of link 0 only.

Where the mutants act
---------------------

The mutants run from ``signoff run --only mutants`` on both levels at
745b7c5 gave each mutant's change in ``mutants.csv`` and the mutated
netlist. Following the mutated gate to the clock gate of the state
register that feeds it gave the slot:

======== ======= ================================================ ==========
Level    Mutant  Change                                           Slot
======== ======= ================================================ ==========
link     94      ``slot_state[slot][0] && amp_open`` stuck at 0    71, every link
top      107     ``!(slot_state[slot][0] && amp_open)`` inverted   420 of link 1
======== ======= ================================================ ==========

Mutant 94 hands slot 71 out while it is HELD, which is the release 1.2
defect at that one slot. Mutant 107 offers slot 420 of link 1 only while it
is HELD in an open A-MPDU, so while free the slot is never used, and the
link's free-slot count, which is kept by counting, says one slot more than
the finder can find.

The new phase
-------------

``freed_slot_high`` (run ``oversize``) repeats the freed-slot case on all
four links at once, each with two sessions of its own. Session F has a
count limit of 1, so its first MPDU leaves alone and waits for a held
report while its other entries stay queued in the lower slots. Session S
queues three short MPDUs and one over its 1,000-byte limit behind them.
The report then lets S build while the MAC takes nothing, the long MPDU is
returned and dropped, and five late descriptors (F, F, F, S, F) arrive
while the A-MPDU is still open. Every MPDU must leave once with its own
session and number, the late MPDU of S must carry the number after the
dropped one, and ``RETRY_DROPS`` must not move. The long MPDUs sit in
slots 71, 164, 301 and 440 of links 0 to 3. The phase adds 7,768 cycles to
the run (21,111 to 28,879).

Placing them took a probe. On a link with every slot free, fed at the
input's rate of one entry every two cycles, the first entry takes slot 1,
not slot 0, because the free finder's registered answer leaves out the
slot it offers and alternates between the two lowest free ones. A fill
sized for lowest-first allocation put the long MPDU of link 0 in slot 72,
and mutant 94 passed with the same cycle count. The specification's
section Normal operation now states the finder's behaviour. The port
behaviour does not change, since slot numbers are not seen at the ports.

Results
-------

``signoff run --only bench,gatesim,coverage,mutants`` on both levels with
the new bench at a61e274 (the layout of 745b7c5), beside a CI rehearsal:

=================================== ==================== ====================
Figure                              Before (745b7c5)     After (a61e274)
=================================== ==================== ====================
Partition mutants, all and control  28/30, 17/20         28/30, 18/20
Partition survivors                 14, 17, 93, 94, 107  14, 17, 93, 107
Top mutants, all and control        29/30, 18/20         29/30, 18/20
Top survivors                       23, 100, 107         23, 100, 107
Coverage, partition                 100%, 98.49%         100%, 98.49%
Coverage, top                       99.31%, 98.34%       99.31%, 98.34%
Run ``oversize`` (cycles)           21,111               28,879
Bench, sum of wall times (s)        34.9 / 38.0          45.2 / 40.6
=================================== ==================== ====================

Bench, gatesim (24 of 24 at each level) and coverage passed at both
levels. The wall times are the partition's and the top's runs, each beside
other work, so they show the load more than the bench. Every recorded
figure stayed, since ``bench_cycles`` comes from the workload run. The CI
sequence (``make test``, 16 steps) passed on a clean clone of a61e274 with
an empty home folder in 1,887 s.

What was not done
-----------------

* Mutant 107 still survives. A fill of the whole table of link 1 alone
  catches it (tried in the four-state simulator: "link 1 has no A-MPDU
  outstanding after 1000 cycles", then "no transfer for 4000 cycles with
  556 MPDUs live"), since the 512th entry finds no slot. A fill of links 1,
  2 and 3 together passes with it, because the shared input and retry
  queue never let link 1 need its last slot. The single-link fill costs
  about 6,300 cycles and was not added.
* The phase reaches only the four slots above, and its positions depend on
  the finder's slot-0 behaviour. If the finder took strictly the lowest
  free slot, the long MPDUs would move down one slot and mutant 94 would
  escape again.
* The bench sees slots only through numbers, sessions and drops, so a slot
  reused wrongly is caught only through what it corrupts.
* The bench's model decides a drop at the retry limit when the report
  arrives, and the design when the retry queue takes the entry, which can
  be much later. ``full_slot_table`` sets the limit to 1 with failed MPDUs
  still waiting and passes by its timing alone. Filled on three links at
  once it failed the unchanged design on this ("neither acknowledged nor
  dropped"), which is one reason that change was not kept.
