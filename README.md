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

Not signed off. Both levels are routed to GDS, and the partition has had
one whole sign-off run (SIGNOFF FAIL, 23 checks passed). The top has had
two partial runs: its logic, placement, grid and timing checks pass, and
its DRC, LVS and IR checks are not judged yet (`runs/signoff_ampdu_top.rst`). Layout figures
are from the runs table (`runs/runs.rst`), rows "pnr_port_buffers",
unless another run is named. The commit of each run is in its record.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock 800 MHz, setup at SS | slack at least 0 | sign-off slack check: partition +47.4 ps, top +45.1 ps (last routed runs) | runs/runs.rst, runs/pnr_link_grid.rst |
| Hold at FF | slack at least 0 | sign-off slack check: partition +10.6 ps, top +10.1 ps | same |
| Port budgets | 550 / 500 / 625 ps, APB 4 ns | met: the top's slack check passes with these budgets | runs/signoff_ampdu_top.rst |
| Utilization, partition | 54% | 51.8% routed | runs/runs.rst |
| Outline | about 2:1 | 602.208 x 301.320 um top, 136.080 x 144.990 um partition | runs/pnr_first_route.rst |
| Routing layers | M1-M6 partition, M1-M7 top | as specified, checked by scripts/check_floorplan.tcl | CI |
| Router DRC | 0 | 0 at both levels; sign-off DRC of the partition passes | runs/runs.rst |
| Off-list instances | 0 | 0 at both levels, routed | runs/vt_report.rst |
| SLVT share | at most 28% | 1.69% partition, 1.81% top, routed | runs/vt_report.rst |
| Static IR drop | 0.5% partition, 2.5% top | partition 0.335% VDD, 0.341% VSS after halving the M5 strap pitch (was 0.525%); top not yet judged | runs/pnr_link_grid.rst |
| Cells | 24,000 + 16,000 estimated | 44,462 partition, 44,248 top, routed | runs/vt_report.rst |
| Grant interval | at most 2.0 cycles | 1.67 | bench `workload`, partition sign-off |
| Grant latency | at most 8 cycles | 6 | same |
| Bank update interval | at most 2.0 cycles | 1.724 | same |
| Block-ack resolution | at most 26 cycles | 14 | same |
| Mutants | 26 of 30, and 14 of 20 in control | partition 17 of 30; top 20 of 30 and 15 of 20 (open) | runs/signoff_ampdu_link.rst |
| Coverage | 90% lines and branches | partition passes; top 98.1% lines, 96.8% branches | partition sign-off |

Open items, each with its figure, are in `signoff/pending`. Known
weaknesses that no check measures yet:

- Resolution in the worst case. If every link of a session holds own
  numbers up to the last bitmap beat and their final rows meet in one bank,
  the resolver and bank pipelines alone take about 22 cycles, bank
  serialization adds about 6, and a link with many rows can wait for
  credits. The bench's runs measure 14, and 24 in the hardest case seen.
- The retry queue counts places between its head and tail, including
  places already handed out, so it can stop taking entries with fewer than
  256 held. A pull that scans a full queue can take 256 to 512 cycles.
- `BA_BITS_PER_CYCLE` stays at 64: no value from 32 to 128 brings the
  partition near its 24,000-cell estimate (see `doc/plan.rst`).
- The first whole sign-off runs raced with layout runs that rewrote the
  GDS they read, so their DRC items were run again on their own.

## Building and testing

The test command is `make test`. It runs the project's script tests,
sign-off's function checks on both levels, the partition through global
placement with its checks, the equivalence check and sign-off's early checks.

| Command | What it does |
|---|---|
| `make test` | the CI sequence above |
| `make synth` | synthesis of both levels into `build/synth/` |
| `make -f tools/pnr.mk link-place top-place` | placement of both levels |
| `make -f tools/sim.mk sim` | every bench run in Verilator and the simulator |
| `make model` | the two Murphi protocol models (outside CI) |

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
