# Multi-link A-MPDU transmit engine

A transmit engine for a quad-radio Wi-Fi 7 access point on ASAP7 at 800 MHz.
It spreads the block-ack sessions of multi-link clients over four radio links
under one 12-bit sequence space, builds an A-MPDU on each link (delimiters
with CRC-8 and signature, padding, length and count limits) and retires MPDUs
from compressed block acks of up to 1,024 bits. Four identical hardened link
partitions (`ampdu_link`) sit under a top (`ampdu_top`) that holds the
sequence allocator, the window scoreboard in four banks, the crossbar, the
retry queue and the APB registers. It uses 18 SRAM macros.

<img src="runs/ampdu_top_route.png" width="560" alt="The routed top at the frozen outline, 540 x 270 um: four partitions along the south edge, the scoreboard banks in facing pairs along the north edge">

## Status

**Release 1.0 is commit ddac425.** From a clean checkout of it, with an
empty build folder, `make signoff` ran in one sitting in 3,993 s and ended
in SIGNOFF PASS at both levels (`ampdu_link`: 29 passed; `ampdu_top`: 30
passed, `levels` and `record` included) with the project's own checks
passing 12 of 12. Every figure it recorded equals the committed
`runs/signoff.csv`, and `make` then built the hand-off views, whose check
passed (`runs/release_1_0.rst`). Nothing is pending, so nothing is left
unsigned. The figures below are those of release 1.0.

Closed with this release:

- both levels laid out and signed off at the frozen outline, with the die
  area goals, the utilization band of 53% to 55% and pins on track;
- the hand-off views of both levels (GDS, LEF, Liberty at three corners,
  netlist, SPEF, SDC by mode, routed database), built by `make`;
- the integration notes (`doc/integration.rst`) and the Vt and off-list
  report of the release layout (`runs/vt_report.rst`);
- the partition's mutants raised to 28 of 30 by two more directed bench
  phases.

Open: nothing in `signoff/pending`; the weaknesses listed below the table.

Both levels pass sign-off at the frozen outline (partition 120.528 x
156.600 um, top 540.000 x 270.000 um). The whole `signoff run` of the
partition (commit 091b73c) and of the top (commit d0de4f2) each ended in
SIGNOFF PASS, the die area goals included, and the top's `levels` check
read the partition's pass (`runs/signoff_whole.rst`). Both runs judged the
layout built at commit d511dee, whose layout inputs are unchanged since
(`runs/pnr_frozen_outline.rst`), and the release run repeated their
figures exactly. The RTL is frozen at commit bc23b58, and the
netlists are those of db3cb18. `signoff/pending` is empty.

The project's own checks (`scripts/own_checks.sh`: floorplan with
utilization, aspect and pins on track, Vt mix, four-state reset, scan shift
through all 20 chains, flat timing in both modes at three corners, and each
of them on a bad input) passed, 12 of 12, on the same layout at commit
091b73c. The DRC deck ran again with other `--seed` values, four more runs at the
partition and two at the top, all clean, covering at least 120 of the
partition's 208 windows and 463 of the top's 1,458 in all
(`runs/signoff_whole.rst`). What these runs leave out: the rest of
each die's windows, and the SRAMs' timing, power and IR drop, which rest on
a typical view only and are estimates. The CI sequence (`make test`, 16
steps) passed on a clean clone of commit 407fd89 with an empty home folder
in 45 minutes, on a machine that other runs loaded, and again on commit
9144350, after the release records, in 23 minutes. The commits between
407fd89 and ddac425 change only `runs/`.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock 800 MHz, setup at SS | slack at least 0 | partition +78.1 ps, top +24.8 ps | whole sign-off, 091b73c and d0de4f2 |
| Hold at FF | slack at least 0 | partition +5.4 ps, top +9.6 ps | same |
| Flat timing across the levels | slack at least 0 | passes in both modes at every corner; worst hold 4.4 ps, boundary skew 69 ps at SS | own checks, 091b73c |
| Port budgets | 550 / 500 / 625 ps, APB 4 ns | met: both levels' slack checks pass with these budgets | whole sign-off |
| Outline | about 2:1, fixed at RTL freeze | top 540.000 x 270.000 um (2.0:1, 145,800 of at most 147,500 um2); partition 120.528 x 156.600 um (18,875 of at most 19,100 um2) | whole sign-off, goals |
| Utilization, partition | 54%, held between 53% and 55% | 53.97% routed | whole sign-off, placement; own checks |
| Channels between partitions | at most 12 um | 10.368 um | own checks, floorplan |
| Routing layers | M1-M6 partition, M1-M7 top | as specified | own checks, floorplan |
| Router and sign-off DRC | 0 | 0 at both levels; at least 120 of 208 windows (partition, five runs) and 463 of 1,458 (top, three runs) | `runs/signoff_whole.rst` |
| Off-list instances | 0 | 0 at both levels, routed netlists | `runs/vt_report.rst`, release ddac425 |
| SLVT share | at most 28% | 2.59% partition, 2.36% top, routed | same |
| Static IR drop | 0.5% partition, 2.5% top | partition 0.341%; top 1.41% VDD and 1.68% VSS, with each partition's 24.45 mW and the bump model | whole sign-off |
| Cells | 24,000 + 16,000 estimated | 44,656 partition, 54,001 top, placed; 232,625 in all | whole sign-off, placement |
| Grant interval | at most 2.0 cycles | 1.924 | bench `workload`, partition sign-off |
| Grant latency | at most 8 cycles | 6 | same |
| Bank update interval | at most 2.0 cycles | 1.635 | same |
| Block-ack resolution | at most 26 cycles | 14 in the workload, 26 in the hardest directed case | same; `runs/bench_mutants.rst` |
| Mutants | 26 of 30, and 14 of 20 in control | partition 28 of 30 and 17 of 20; top 26 of 30 and 14 of 20 | whole sign-off |
| Coverage | 90% lines and branches | partition 100% and 98.5%, top 99.3% and 98.1% | whole sign-off |
| Scan shift through every chain | all 20 chains | all pass at their stitched lengths | own checks, 091b73c |

Open items go in `signoff/pending` with their figures, and there are none
now. Known weaknesses that no check measures yet:

- Numbering at the input keeps the allocator busy under load, so the grant
  interval reads 1.924 cycles against its limit of 2.0. A walk result that
  has to be forced into the pipeline takes a grant's slot.
- After a refusal, the input's requests already in flight for other
  sessions are refused too. Those descriptors go unnumbered to a home link
  and are numbered when it builds.
- A session whose window is full waits on its home link until every
  unnumbered MPDU has a number, so it does not spread while it is refused.
- Resolution in the worst case. If every link of a session holds own
  numbers up to the last bitmap beat and their final rows meet in one bank,
  the resolver and bank pipelines alone take about 22 cycles, bank
  serialization adds about 6, and a link with many rows can wait for
  credits. The workload measures 14, and the bench's `row_credits` phase,
  which holds a link with every credit out behind a walk, reaches 26, the
  limit.
- The retry queue counts places between its head and tail, including
  places already handed out, so it can stop taking entries with fewer than
  256 held. A pull that scans a full queue can take 256 to 512 cycles. The
  bench's retry pressure run reaches its goal of 300 waiting MPDUs with
  little margin, because the retries-first rule stops new MPDUs once every
  pull hands back retries.
- The message model leaves out the input's third and fourth requests in
  flight, the most-free-slots choice and a second session
  (`doc/models.rst`).
- The DRC deck runs on a sample of windows at each level.
- The top's mutants meet their bars with no margin (26 of 30, and 14 of 20
  in control). The partition's two survivors are argued equivalent by
  reading (14) or left free by the specification (29)
  (`runs/bench_mutants.rst`).
- Hold margins are thin: +5.4 ps at the partition's north inputs in its own
  run and +4.4 ps on a functional-mode scan input in flat timing. The top
  drives each partition's clock pin early by the partition's insertion
  delay, which includes its SRAM clock pins, so the partition's boundary
  flops run up to 69 ps ahead of the top's at SS (`runs/pnr_frozen_outline.rst`).
- At the frozen outline the top's north strip is 108 um tall, and global
  routing reports 1,606 gcell edges up to three tracks short there. The
  detailed router finishes clean.
- The bump model places its east column of bumps on the die edge, where
  the four VSS sites meet no strap, so the top's VSS drop is judged with 45
  VSS bumps against 49 VDD bumps. That errs on the high side, but the chip's
  own bump plan must be checked again (`doc/integration.rst`, Power).
- `BA_BITS_PER_CYCLE` stays at 64: no value from 32 to 128 brings the
  partition near its 24,000-cell estimate (`doc/plan.rst`).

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
