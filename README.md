# Lowland-TPF

Lowland-TPF is the translation prefetch cache of a 400G RDMA SmartNIC. It sits between the
send-queue engine and the address translation unit, keeps 1,024 lines of four 64-bit translation
entries (4 ways, 256 sets), fetches lines from the host read engine ahead of demand from
per-queue sequential and stride detectors, and merges demand misses into fetches in flight. The
block is one flat level, `lowland_tpf`, on ASAP7 with the approved cell list at 850 MHz, with 11
SRAM macros.

![Routed layout, run route_1](runs/route_1.png)

The block is **not signed off**. The picture is the first routed layout (run route_1), made from
the netlist of commit 7a74ecb, which is older than the RTL. Its full sign-off run failed on IR
drop, small setup, hold and slew misses, clock slew and port skew, and on `rtl` and `gatesim`
because the layout is older than the RTL. Every miss is listed in `signoff/pending`. The RTL is
not frozen yet. A second layout from the current RTL reached global routing with
46,492 cells and -133.3 ps at the miss-status compare (run route_2).

## Targets and results

Figures from run route_1 are on the layout of commit 7a74ecb's netlist, checked by `signoff run`
and by our own scripts (`make own-checks`). Figures from place_3 are the RTL of commit afd02af
through placement. Bench figures are from the current RTL.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 1,176 ps | 0 ps | -18.9 ps (1 endpoint) routed; +49.5 ps placed, ideal clocks | route_1; place_3 |
| Hold at FF, 8 ps uncertainty | 0 ps | -1.0 ps (2 endpoints) | route_1 |
| Scan shift at 100 MHz | 0 ps | setup met, hold -0.4 ps (1 endpoint) | route_1 |
| Hit latency | 6 cycles | 6 | bench workload |
| Lookups per cycle (back-to-back hits) | 1.0 | 1.0 | bench workload |
| Translations per us per entry | 3.96 | 3.962 (126.77 with 32 entries) | bench workload |
| Instances | about 50,000 planned | 51,625 routed; current RTL 38,597 placed, about 46,000 expected routed | route_1; place_3 |
| Outline, 4:3, long side east-west | 52% starting utilization | 52.1%, core 230.9 x 173.1 um; 54.8% routed | route_1 |
| Layers | signals M1 to M7, M8 and M9 power | routing check passed, 0 router violations | route_1 |
| DRC, LVS | clean | both passed | route_1 |
| Static IR drop | 2% per rail | 7.80% VDD, 7.59% VSS | route_1 |
| Power, workload | | 50.4 mW (44.7 mW macros) | route_1 |
| Idle standard-cell power | at most 15% of workload | 14.3% (typical corner) | route_1, own check |
| SLVT share | at most 35% | 2.4% (1,251 of 51,625) | route_1, own check |
| Instances off the approved list | 0 | 0 | route_1, own check |
| Scan chains | full scan | 8 chains, 8,142 flops, all shift back | route_1, own check |
| Clock slew at TT | 60 ps | 69.9 ps at 17 pins | route_1 |
| Port register skew | 58.8 ps (5%) | 71.5 ps at 6 of 629 | route_1 |

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/` | specification, interface, design review table, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | reference model, SRAM and clock-gate models, Murphi protocol models |
| `tb/` | self-checking testbench and its pending list |
| `flow/` | approved cell list, constraints by mode, Tcl flow library and block scripts |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `scripts/` | the project's own checks |
| `runs/` | run table and records |

## Tools

The flow needs Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator, KLayout and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the machine's `signoff` command, which is
the project's sign-off. `make model` needs Debian's `rumur`.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/lowland_tpf.toml --only lock,design,bench,mutants`, the flow through
placement with its checks and the floorplan check, and `signoff run --early` on the placed
database. Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make route`,
`make final` (GDS and picture), `make eco`, `make own-checks` (our own checks on the latest
database), `make check-scripts` (each own check on its bad input in `tests/cases`), and
`make model` (the Murphi protocol models). The whole sign-off is
`signoff run signoff/lowland_tpf.toml -j 8` after `make final`.

`signoff` judges the block. Our own scripts cover only what it does not measure: the approved-list
and SLVT check, the scan shift simulation, the four-state reset simulation, utilization, idle power
and the clock report.
`build/` may be a link to a cache folder, since each stage is redone only when the content of its
inputs changes.
