# Multi-link A-MPDU transmit engine

A transmit engine for a quad-radio Wi-Fi 7 access point on ASAP7 at 800 MHz.
It spreads the block-ack sessions of multi-link clients over four radio links
under one 12-bit sequence space, builds an A-MPDU on each link (delimiters
with CRC-8 and signature, padding, length and count limits) and retires MPDUs
from compressed block acks of up to 1,024 bits. Four identical hardened link
partitions (`ampdu_link`) sit under a top (`ampdu_top`) that holds the
sequence allocator, the window scoreboard in four banks, the crossbar, the
retry queue and the APB registers. It uses 18 SRAM macros.

![Top level after routing](runs/ampdu_top_route.png)

## Status

Both levels pass sign-off. The whole `signoff run` of the partition
(commit a8636b9) and of the top (commit 258a89a) each ended in SIGNOFF PASS
(`runs/signoff_whole.rst`), with the top's `levels` check reading the
partition's pass. The runs judged the layout that a clean build of the
frozen RTL made (commit 95737e2, `runs/frozen_rtl.rst`), and the figures
below come from those runs unless another run is named. The RTL is frozen
at commit bc23b58 (its last change gates two simulation assertions, so the
netlists are those of db3cb18). Later RTL changes need a reason from a
report, a review or a failing test. `signoff/pending` is empty.

What these runs leave out is listed in `runs/signoff_whole.rst`: the DRC
deck covers a sample of windows at each level, and the SRAMs have a typical
view only, so their timing is derated and their power and IR drop are
estimates. `make signoff` has not been run in one sitting from a clean
checkout since the layout was built. The project's own checks
(`scripts/own_checks.sh`: floorplan, Vt mix, four-state reset, scan shift,
flat timing, and each of them on a bad input) passed, 11 of 11, on this
layout at commit 0103185. The CI sequence (`make test`, 16 steps) passed on
a clean clone of commit 0103185 with an empty home folder in 24 minutes.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock 800 MHz, setup at SS | slack at least 0 | sign-off: partition +55.5 ps, top +86.9 ps | runs/signoff_whole.rst |
| Hold at FF | slack at least 0 | sign-off: partition +12.9 ps, top +10.2 ps | same |
| Flat timing across the levels | slack at least 0 | passes in both modes at every corner; worst hold 10.3 ps, boundary skew 16.6 ps | runs/frozen_rtl.rst, runs/flat_timing.rst |
| Port budgets | 550 / 500 / 625 ps, APB 4 ns | met: both levels' slack checks pass with these budgets | runs/frozen_rtl.rst |
| Utilization, partition | 54% | 51.9% routed | runs/frozen_rtl.rst |
| Channels between partitions | at most 12 um | 10.368 um | scripts/check_floorplan.tcl after routing |
| Outline | about 2:1, fixed at RTL freeze | 600.480 x 300.240 um top, 135.648 x 144.720 um partition; at 54% the areas give 590.112 x 295.056 and 133.056 x 142.020 | runs/frozen_rtl.rst |
| Routing layers | M1-M6 partition, M1-M7 top | as specified, checked by scripts/check_floorplan.tcl | CI and own checks |
| Router and sign-off DRC | 0 | 0 at both levels, on 42 of 210 and 379 of 1,891 windows | runs/frozen_rtl.rst, runs/signoff_whole.rst |
| Off-list instances | 0 | 0 at both levels, routed netlists | `make vt-report-final` |
| SLVT share | at most 28% | 0.81% partition, 3.20% top, routed | same |
| Static IR drop | 0.5% partition, 2.5% top | partition 0.341%; top 1.26% VDD and 1.70% VSS, with each partition's 24.6 mW and the bump model | runs/signoff_whole.rst |
| Cells | 24,000 + 16,000 estimated | 44,035 partition, 54,843 top, placed | runs/frozen_rtl.rst |
| Grant interval | at most 2.0 cycles | 1.924 | bench `workload`, partition sign-off |
| Grant latency | at most 8 cycles | 6 | same |
| Bank update interval | at most 2.0 cycles | 1.635 | same |
| Block-ack resolution | at most 26 cycles | 14 | same |
| Mutants | 26 of 30, and 14 of 20 in control | partition 26 of 30 and 17 of 20; top 26 of 30 and 14 of 20 | runs/bench_mutants.rst (commit 7f64018) |
| Coverage | 90% lines and branches | partition 100% and 98.5%, top 99.3% and 98.1% | runs/signoff_whole.rst |
| Scan shift through every chain | all 20 chains | all pass at their stitched lengths | runs/scan_shift.rst |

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
  credits. The bench's runs measure 14, and 24 in the hardest case seen.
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
- Mutants meet their bars with no margin: 26 of 30 at both levels, and 14
  of 20 in control at the top. Four partition survivors remain, one of
  which (the scoreboard credit count) needs a report with five or more row
  updates against contended banks, which no run reaches
  (`runs/bench_mutants.rst`).
- `BA_BITS_PER_CYCLE` stays at 64: no value from 32 to 128 brings the
  partition near its 24,000-cell estimate (see `doc/plan.rst`).

## Building and testing

The test command is `make test`. It runs the project's script tests,
sign-off's function checks on both levels (lock, design, bench, coverage and
mutants), the partition through global placement with its checks, the
equivalence check and sign-off's early checks.

| Command | What it does |
|---|---|
| `make test` | the CI sequence above |
| `make synth` | synthesis of both levels into `build/synth/` |
| `make -f tools/pnr.mk link-place top-place` | placement of both levels |
| `make -f tools/sim.mk sim` | every bench run in Verilator and the simulator |
| `make` | synthesis, layout of both levels and the hand-off views in `build/handoff/` |
| `make signoff` | every level to GDS, the sign-off command on each, then the project's own checks (`scripts/own_checks.sh`) |
| `make model` | the two Murphi protocol models (outside CI; needs the Debian package rumur) |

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
