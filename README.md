# Multi-link A-MPDU transmit engine

A transmit engine for a quad-radio Wi-Fi 7 access point on ASAP7 at 800 MHz.
It spreads the block-ack sessions of multi-link clients over four radio links
under one 12-bit sequence space, builds an A-MPDU on each link (delimiters
with CRC-8 and signature, padding, length and count limits) and retires MPDUs
from compressed block acks of up to 1,024 bits. Four identical hardened link
partitions (`ampdu_link`) sit under a top (`ampdu_top`) that holds the
sequence allocator, the window scoreboard in four banks, the crossbar, the
retry queue and the APB registers. It uses 18 SRAM macros.

<img src="runs/ampdu_top_route.png" width="560" alt="The routed top of release 1.1, 540 x 270 um: four partitions along the south edge, the scoreboard banks in facing pairs along the north edge, the shared logic spread across the strip between them">

## Status

**Release 1.1 is commit 640ee05.** From a clean checkout of it, with an
empty build folder, `make signoff` ran in one sitting in 2,939 s and ended
in SIGNOFF PASS at both levels (`ampdu_link`: 29 passed; `ampdu_top`: 30
passed, `levels` and `record` included) with the project's own checks
passing 13 of 13. Every figure it recorded equals the committed
`runs/signoff.csv`, the routed DEFs equal those that the whole runs judged,
and `make` then built the hand-off views, whose check passed
(`runs/release_1_1.rst`). Nothing is pending, so nothing is left unsigned.
The figures below are those of release 1.1. Release 1.0 (commit ddac425)
stays buildable from its own commit. The commits after 640ee05 change only
the README and `runs/`.

What changed from release 1.0, with the RTL still frozen at bc23b58:

- The clock at the partition boundary. The partition's views state the
  insertion delay of its port registers, and the routed top brings each
  partition pin level with the top registers that it exchanges data with.
  The flat-timing script holds the boundary skew to 30 ps and keeps a list
  of the unconstrained endpoints that it allows, each with its reason.
  Boundary skew fell from 69 / 50 / 40 ps to 11 / 11 / 13 ps at SS / TT /
  FF, and the worst flat hold rose from 4.4 to 7.5 ps
  (`runs/clock_boundary.rst`).
- Routing room in the north strip. The top's placer aims its routability
  at 60% of the tracks and M6 keeps a tenth back for detailed routing, so
  the global route ends with no overflow, against 1,153 gcell edges, and
  setup at global route went from -17.7 to +51.8 ps
  (`runs/pnr_north_strip.rst`).
- The bump model is a centred array of 49 VDD and 49 VSS bumps, each on
  straps of its own net, and its generator stops on a bump without one
  (`runs/bump_model.rst`).
- The bench's seven new directed phases catch eight of the top's ten
  surviving mutants and one of the partition's: top 29 of 30 and 19 of 20,
  partition 28 of 30 and 18 of 20 (`runs/bench_mutants.rst`).

The whole `signoff run` of the partition and then of the top, each with
`--record`, ended in SIGNOFF PASS (partition 28 passed, top 29 passed;
`runs/signoff_release_1_1.rst`), and the top's `levels`
check read the partition's pass. Both judged the layout built by `make` at
be090c5; the partition's layout is that of release 1.0, with new views. The
own checks passed 13 of 13 on the same layout, and two more DRC `--seed`
runs of the top passed, 292 windows each. What these runs leave out: the
rest of each die's DRC windows, and the SRAMs' timing, power and IR drop,
which rest on a typical view only and are estimates. The CI sequence
(`make test`, 16 steps) passed on clean clones with an empty home folder,
of commit 0ef67fe in 39 minutes and of 86fd0b0, after the last change to
the scripts, in 33 minutes, both on a loaded machine, and of d173778, with
the release records, in 22 minutes.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock 800 MHz, setup at SS | slack at least 0 | partition +78.1 ps, top +79.5 ps | whole sign-off, release 1.1 layout |
| Hold at FF | slack at least 0 | partition +5.4 ps, top +8.1 ps | same |
| Flat timing across the levels | slack at least 0, boundary skew at most 30 ps | passes in both modes at every corner; worst hold 7.5 ps, boundary skew 10.7 / 11.3 / 13.4 ps at SS / TT / FF | own checks |
| Port budgets | 550 / 500 / 625 ps, APB 4 ns | met: both levels' slack checks pass with these budgets | whole sign-off |
| Outline | about 2:1, fixed at RTL freeze | top 540.000 x 270.000 um (2.0:1, 145,800 of at most 147,500 um2); partition 120.528 x 156.600 um (18,875 of at most 19,100 um2) | whole sign-off, goals |
| Utilization, partition | 54%, held between 53% and 55% | 53.97% routed | whole sign-off, placement; own checks |
| Channels between partitions | at most 12 um | 10.368 um | own checks, floorplan |
| Routing layers | M1-M6 partition, M1-M7 top | as specified | own checks, floorplan |
| Global route of the top | no overflow before detailed routing | 0 gcell edges | `runs/pnr_north_strip.rst` |
| Router and sign-off DRC | 0 | 0 at both levels; top 292 windows in each of three runs | whole sign-off, DRC seeds |
| Off-list instances | 0 | 0 at both levels, routed netlists | `runs/vt_report.rst` |
| SLVT share | at most 28% | 2.59% partition, 2.83% top, routed | same |
| Static IR drop | 0.5% partition, 2.5% top | partition 0.341%; top 1.70% VDD and 1.39% VSS, with each partition's 24.45 mW and the bump model | whole sign-off |
| Cells | 24,000 + 16,000 estimated | 44,656 partition, 53,839 top, placed; 232,463 in all | whole sign-off, placement |
| Grant interval | at most 2.0 cycles | 1.924 | bench `workload`, partition sign-off |
| Grant latency | at most 8 cycles | 6 | same |
| Bank update interval | at most 2.0 cycles | 1.635 | same |
| Block-ack resolution | at most 26 cycles | 14 in the workload, 26 in the hardest directed case | same; `runs/bench_mutants.rst` |
| Mutants | 26 of 30, and 14 of 20 in control | partition 28 of 30 and 18 of 20; top 29 of 30 and 19 of 20 | whole sign-off |
| Coverage | 90% lines and branches | partition 100% and 98.5%, top 99.4% and 98.3% | whole sign-off |
| Scan shift through every chain | all 20 chains | all pass at their stitched lengths | own checks |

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
- Five mutants survive: top 23 (out of reach of any run), top 100 and
  partition 14, 93 and 106 (argued equivalent by reading, not proved), and
  partition 29 (left free by the specification). Several new bench phases
  reach only the session, link, row or slot that the draw named, and two
  depend on timing that the bench cannot see (`runs/bench_mutants.rst`).
- The partition keeps +5.4 ps of hold on its north inputs in its own run,
  against its port budgets; in flat timing the same paths have 46.6 ps.
- The top's clock balance compares the port registers' mean with the middle
  of their partners' range, and only flat timing judges the worst pair.
  The slow and fast corners disagree by 10 to 15 ps at each partition pin,
  which the step splits between them.
- M6 keeps a tenth back for detailed routing at the top, against the kit's
  quarter, on the evidence of the congestion map. The global route counts
  no overflow, but its tightest area along the banks stands at 117% of what
  detailed routing can fill. The detailed router and three DRC runs found
  nothing, and no study of the router's need was made.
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
| `make flat-timing` | the top with four copies of the routed partition, timed flat in both modes at three corners, with the 30 ps bound on boundary skew |
| `make congestion-picture` | the top's global route with every gcell edge over capacity marked (`runs/ampdu_top_congestion.png`) |
| `make bump-model` | the top's bump model for the IR drop check, regenerated from the floorplan into `signoff/ampdu_top_bumps.toml` |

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
