# Multi-link A-MPDU transmit engine

A transmit engine for a quad-radio Wi-Fi 7 access point on ASAP7 at 800 MHz.
It spreads the block-ack sessions of multi-link clients over four radio links
under one 12-bit sequence space, builds an A-MPDU on each link (delimiters
with CRC-8 and signature, padding, length and count limits) and retires MPDUs
from compressed block acks of up to 1,024 bits. Four identical hardened link
partitions (`ampdu_link`) sit under a top (`ampdu_top`) that holds the
sequence allocator, the window scoreboard in four banks, the crossbar, the
retry queue and the APB registers. It uses 18 SRAM macros.

<img src="runs/ampdu_top_route.png" width="560" alt="The routed top of the release 1.3 layout, 540 x 270 um: four partitions along the south edge, the scoreboard banks in facing pairs along the north edge, the shared logic spread across the strip between them">

## Status

**Release 1.3 (layout built at bbd62aa, again at 745b7c5 and 62e8e96, bench of
62e8e96) is the current release, and it is not signed off.** It mends three defects of release 1.2
that lost or misdelivered MPDUs or stopped the engine (a slot freed while
its A-MPDU was open was handed out again, a full retry queue could stop
the engine for good, a descriptor in the input's port registers kept no
session busy), one more found in review (an over-limit MPDU could wait
for good for a retry-queue place), and the sign of the partition's
flow-only hold margin on its MAC-side outputs. Both levels were laid out
again. A whole `make signoff` from a clean clone of bbd62aa ended in
SIGNOFF PASS at both levels (partition setup +47.7 ps, hold +6.1 ps; top
setup +24.1 ps, hold +8.8 ps; flat timing passes in both modes at every
corner). The own checks then passed but one: the unit sweep of block-ack
resolution, still 28 cycles (29 with start numbers inside a chunk)
against 26, listed in `signoff/pending`. The run, the four tests that fail
on release 1.2, the margin measurement and the new mutant survivors are in
`runs/release_1_3.rst`. The target table gives release 1.3's figures where
its last column names that run, and release 1.2's elsewhere. The scripts of release
1.2's crossbar ECO (`make top-eco`) stay in the tree outside the build and
CI, and run at commit 89e1f55; release 1.3 needed no ECO.

Since that run, the layout was rebuilt on a new machine at 745b7c5 with the
same routed DEFs, and whole runs of `signoff run` on both levels there gave
SIGNOFF PASS again with the same figures; `make own-checks` gave 14 run,
0 failed, 1 open (the sweep). The integration notes now carry release
1.3's Liberty, clock insertion, power, IR, flat timing and scan figures
from those runs. A new bench phase, `freed_slot_high`, meets the HELD
rule at high slots of every link and catches the partition's mutant 94;
the top's 107 still survives (`runs/held_slot_mutants.rst`). With that
bench only sign-off's bench, gatesim, coverage and mutants checks ran
again, and passed at both levels; the layout checks were not repeated,
since neither level changed. The CI sequence (`make test`, 16 steps)
passed on a clean clone of a61e274 with an empty home folder in 31
minutes.

The bench now checks `PERF_BANK_OPS` exactly: 0 while no session is
enabled, 8 after an enable (its CLEARs), and never more than the two
operations a cycle that four banks accept. Before, a crossbar count that
started each cycle from all ones passed every run
(`runs/bank_ops_count.rst`). Only the function checks ran with this
bench: the CI sequence passed on a clean clone of 62e8e96 in 26 minutes,
with the mutant and coverage figures unchanged, and sign-off's gatesim
check passed at both levels on the rebuilt routed netlists.

What release 1.2 changes, for block-ack resolution in the worst case:

- The count (`doc/plan.rst`, Block-ack resolution) and four directed bench
  phases showed that release 1.1 broke the 26-cycle promise when every link
  of a session holds own numbers up to its last bitmap beat: 29, 29, 31 and
  35 cycles (`runs/ba_resolve_worst.rst`). Every bench run now prints its
  longest resolution, and the locked goal holds the longest over all runs
  to 26.
- The crossbar takes link updates ahead of the allocator and the SET port,
  joins updates of several links to one row into one MERGE, and runs banks
  0 and 2 and banks 1 and 3 in opposite phases. The four phases now measure
  22 to 24 cycles. The workload's figures stay within their goals, and its
  bank update interval fell from 1.635 to 1.433 cycles.
- A unit sweep over every start alignment of four links still finds 27 to
  29 cycles at a few alignments (23 of 131,072 with the four A-MPDUs in one
  session window, longest 28, and 29 with start numbers inside a chunk),
  where release 1.1's crossbar reached 33 to 35. After three measured
  crossbar changes the target stays open in `signoff/pending`. The plan
  names the cause (a link's oldest update blocks the ones behind it) and
  weighs a larger crossbar, which would still miss the bound where a link
  waits for credits.
- The change was tried as a functional ECO of release 1.1's routed top.
  The scripted stage (`make top-eco`) builds a patch that the equivalence
  checker proves against the new netlist, but the patch adds 2,217 cells
  and three attempts left setup 429 to 447 ps short, so the top was laid
  out again from its frozen floorplan scripts. Its ports, pins, pin order
  and outline equal release 1.1's (`[frozen]`), and the partition is
  unchanged (`runs/eco_block_ack.rst`).
- The top's clock balancing step now bounds the skew from each partition's
  port registers to their furthest partner at 30 ps, since the corners
  disagree by up to 22 ps at the new layout's partition pins.
- The bench catches the top's mutant 28 with a new phase and runs fewer
  cycles (`runs/bench_mutants.rst`). The top's Liberty views and clock
  insertion figures changed (`doc/integration.rst`, Changes in release 1.2).

The figures below come from the release run of 1510473 unless the last
column says otherwise. The same layout was judged first by whole runs built
at 89e1f55 (`runs/signoff_release_1_2.rst`), whose routed DEFs are the same
files, with two more DRC `--seed` runs of the top (41 and 42, 292 windows
each). The CI sequence (`make test`, 16 steps) passed on clean clones of
1510473 (30 minutes, beside the release run) and 7c0c0f6 (28 minutes)
with an empty home folder.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock 800 MHz, setup at SS | slack at least 0 | partition +47.7 ps, top +24.1 ps | release 1.3 run, bbd62aa |
| Hold at FF | slack at least 0 | partition +6.1 ps, top +8.8 ps | same |
| Flat timing across the levels | slack at least 0, boundary skew at most 30 ps | passes in both modes at every corner; worst setup 13.2 ps, worst hold 9.6 ps, boundary skew 12.4 / -10.4 / -12.3 ps at SS / TT / FF | own checks, release 1.3 run |
| Port budgets | 550 / 500 / 625 ps, APB 4 ns | met: both levels' slack checks pass with these budgets | whole sign-off |
| Outline | about 2:1, fixed at RTL freeze | top 540.000 x 270.000 um (2.0:1, 145,800 of at most 147,500 um2); partition 120.528 x 156.600 um (18,875 of at most 19,100 um2) | whole sign-off, goals |
| Utilization, partition | 54%, held between 53% and 55% | 54.16% routed | whole sign-off, placement; own checks |
| Channels between partitions | at most 12 um | 10.368 um | own checks, floorplan |
| Routing layers | M1-M6 partition, M1-M7 top | as specified | own checks, floorplan |
| Router and sign-off DRC | 0 | 0 at both levels; top 292 windows in each run | release run; DRC seeds 41 and 42 at 89e1f55 |
| Off-list instances | 0 | 0 at both levels, routed netlists | own checks, Vt report |
| Static IR drop | 0.5% partition, 2.5% top | partition 0.341%; top 1.70% with each partition's 24.27 mW | whole sign-off |
| Cells | 24,000 + 16,000 estimated | 43,857 partition, 54,443 top, placed | whole sign-off, placement |
| Grant interval | at most 2.0 cycles | 1.924 | bench `workload` |
| Grant latency | at most 8 cycles | 6 | same |
| Bank update interval | at most 2.0 cycles | 1.433 | same |
| Block-ack resolution | at most 26 cycles | 9 in the workload, 24 at most over every run and directed case; up to 28 (29 with offsets) at 23 of 131,072 alignments of the unit sweep (open) | bench in the release run; sweep own check |
| Mutants | 26 of 30, and 14 of 20 in control | partition 28 of 30 and 18 of 20; top 29 of 30 and 18 of 20 | function checks at a61e274 (`runs/held_slot_mutants.rst`); same at 62e8e96 |
| Coverage | 90% lines and branches | partition 100% and 98.5%, top 99.3% and 98.3% | release 1.3 run; same at a61e274 and 62e8e96 |
| Scan shift through every chain | all 20 chains | all pass at their stitched lengths | own checks |

Open items go in `signoff/pending` with their figures. Known weaknesses:

- Block-ack resolution reaches 27 to 29 cycles at a few start alignments
  of the unit sweep, which no bench phase builds yet. In each, one link's
  report starts a chunk below the window start and that link loses the
  round robin at each bank in turn, while its later updates wait behind
  its oldest one.
- The top's mutant 107 makes slot 420 of link 1 unusable while free and
  survives. A fill of that link's whole table alone catches it, and was
  not added for its 6,300 cycles. `freed_slot_high` reaches only slots 71,
  164, 301 and 440 and relies on the free finder taking slot 1 first on
  an empty link (`runs/held_slot_mutants.rst`).
- The bench's twelve runs took 40.6 s (top) and 45.2 s (partition) in
  the function checks at a61e274, beside other work, against the 40 s
  guidance, and 30.1 s and 31.2 s in the CI sequence at 62e8e96; they
  simulate 193,804 cycles. Its main block compiles to one C++ function.
  With the make target's options that build took about 20 minutes before,
  and 68 minutes at 62e8e96 beside a second such build.
- `PERF_BANK_OPS` is exact only while idle and at an enable. Under traffic
  the bench holds it to the banks' two operations a cycle and no closer,
  since it does not predict the allocator's walks, so a count that is
  wrong by a few operations under load would pass.
- Three bench phases hold report beats back on purpose (`slow_reports`,
  the random reports of `reports` and `limits`). Their readings of the
  resolution register are printed and left out of each run's figure,
  since the 26-cycle bound is for beats back to back.
- The partition's mutant 17 (bit 2 of the resolver's next credit count)
  survives, since the new crossbar drains each link's buffer before an
  inflated count can overflow it, and the bench may not look below the
  chip's ports. A bench of the partition alone could catch it. Both bars
  hold.
- The ECO stage's patch is far larger than the change, since synthesis
  restructures the whole crossbar and the matching keeps only cells of the
  same function and place. Its timing repair cannot restructure the new
  paths.
- The clock balance aims at the middle of the partners' range, but the
  slow and fast corners disagree by up to 22 ps at the new layout's
  partition pins, so the offset from the middle reaches 11 to 13 ps.
- Numbering at the input keeps the allocator busy under load, so the grant
  interval reads 1.924 cycles against its limit of 2.0. Link updates now
  go ahead of the allocator at a bank, which the workload's grant latency
  (6 cycles) shows no cost of.
- After a refusal, the input's requests already in flight for other
  sessions are refused too. A session whose window is full waits on its
  home link until every unnumbered MPDU has a number.
- The retry queue counts places between its head and tail, including
  places already handed out, so it can stop taking entries with fewer than
  256 held. A pull that scans a full queue can take 256 to 512 cycles.
- The message model leaves out the input's third and fourth requests in
  flight, the most-free-slots choice and a second session
  (`doc/models.rst`).
- The DRC deck runs on a sample of windows at each level. SRAM timing,
  power and IR drop rest on typical views and assumed figures.
- M6 keeps a tenth back for detailed routing at the top; the global
  route's tightest area in the north strip stands at 118% of what detailed
  routing can fill, with 2 edges over the adjusted capacity.
- `BA_BITS_PER_CYCLE` stays at 64 (`doc/plan.rst`).

## Building and testing

The test command is `make test`. It runs the project's script tests,
sign-off's function checks on both levels (lock, design, bench, coverage and
mutants), the partition through global placement with its checks, the
equivalence check and sign-off's early checks.

| Command | What it does |
|---|---|
| `make test` | the CI sequence above |
| `make synth` | synthesis of both levels into `build/synth/` |
| `make link-place top-place` | placement of both levels |
| `make sim` | every bench run in Verilator and the simulator |
| `make` | synthesis, layout of both levels and the hand-off views in `build/handoff/` (GDS, LEF, Liberty at three corners, netlist, SPEF, SDC by mode and the routed database of each level) |
| `make signoff` | every level to GDS, the sign-off command on each, then the project's own checks (`scripts/own_checks.sh`) |
| `make model` | the two Murphi protocol models (outside CI; needs the Debian package rumur) |
| `make flat-timing` | the top with four copies of the routed partition, timed flat in both modes at three corners, with the 30 ps bound on boundary skew |
| `make congestion-picture` | the top's global route with every gcell edge over capacity marked (`runs/ampdu_top_congestion.png`) |
| `make bump-model` | the top's bump model for the IR drop check, regenerated from the floorplan into `signoff/ampdu_top_bumps.toml` |
| `make release-1-1` | release 1.1's layout of both levels, rebuilt from its own commit into `build/release_1_1/` (the start of the ECO and of the top's `[frozen]` check) |
| `make top-eco` | the functional ECO of release 1.1's routed top with the current RTL: patch, apply with timing repair, comparison with the new netlist, finish |
| `make resolve-sweep` | the unit sweep of block-ack resolution over every start alignment of four links |

The routed databases and GDS of both levels land in
`build/flow/LEVEL/results/asap7/LEVEL/base/` (`6_final.odb`, `6_final.def`,
`6_final.gds`), and `make handoff` copies them with the other views into
`build/handoff/LEVEL/`, ending with a check that stops on a missing or empty
view. `make pin-table` regenerates the pin table of the integration notes.

The project needs the installed `signoff` command, which is its sign-off, and
the EDA tools listed with their versions in `tools/README.rst`.
`build/` holds every result and is never committed.

## Documents

- `doc/spec.rst`: the specification
- `doc/interface.rst`: ports, registers and the outcome where requests meet
- `doc/plan.rst`: sizes, budgets, floorplan, power and scan, derived
- `doc/design_review.rst`: the review table and what covers each fault
- `doc/models.rst`: the protocol models
- `doc/integration.rst`: integration notes
- `runs/`: the runs table and a record of each run that decided something
