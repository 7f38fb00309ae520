# Multi-link A-MPDU transmit engine

A transmit engine for a quad-radio Wi-Fi 7 access point on ASAP7 at 800 MHz.
It spreads the block-ack sessions of multi-link clients over four radio links
under one 12-bit sequence space, builds an A-MPDU on each link (delimiters
with CRC-8 and signature, padding, length and count limits) and retires MPDUs
from compressed block acks of up to 1,024 bits. Four identical hardened link
partitions (`ampdu_link`) sit under a top (`ampdu_top`) that holds the
sequence allocator, the window scoreboard in four banks, the crossbar, the
retry queue and the APB registers. It uses 18 SRAM macros.

![Top level after placement](runs/ampdu_top_place.png)

## Status

Not signed off. The RTL is complete and placed at both levels. No whole
sign-off run has been made yet. Figures below come from the runs named, on
the commit given in each run record.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS, placed | 1,250 ps | partition +100 ps, top +48 ps worst slack (ideal clocks) | runs/pnr_first_place.rst |
| Port budgets | 550 / 500 / 625 ps, APB 4 ns | in the constraints, not yet signed off | constraints/ |
| Utilization, partition | 54% | 48.9% at placement, before the clock tree and hold repair | runs/pnr_first_place.rst |
| Outline | about 2:1 | 605.664 x 302.940 um | runs/pnr_first_place.rst |
| Off-list instances | 0 | 0 at synthesis, both levels | runs/synth_first.rst |
| SLVT share | at most 28% | 7.9% partition, 2.2% top at synthesis | runs/synth_first.rst |
| Cells | 24,000 + 16,000 planned | 44,867 partition, 37,409 top at first synthesis | runs/synth_first.rst |
| Static IR drop | 0.5% partition, 2.5% top | not run | |
| Grant interval | 2.0 cycles | bench `workload` | see below |
| Grant latency | 8 cycles | bench `workload` | see below |
| Bank update interval | 2.0 cycles | bench `workload` | see below |
| Block-ack resolution | 26 cycles | bench `workload`, `merge` | see below |

Open items are listed in `signoff/pending`.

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
