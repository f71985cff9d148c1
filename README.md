# Lowland-TPF

Lowland-TPF is the translation prefetch cache of a 400G RDMA SmartNIC. It sits between the
send-queue engine and the address translation unit, keeps 1,024 lines of four 64-bit translation
entries (4 ways, 256 sets), fetches lines from the host read engine ahead of demand from
per-queue sequential and stride detectors, and merges demand misses into fetches in flight. The
block is one flat level, `lowland_tpf`, on ASAP7 with the approved cell list at 850 MHz, with 11
SRAM macros.

![Routed layout, run route_1](runs/route_1.png)

The block is **not signed off**. The RTL is frozen (content of commit c5a5eaf), and the outline is
fixed at die 231.768 x 174.150 um and core 229.608 x 171.990 um, 52.2% starting utilization. The
picture is the first routed layout (run route_1), made from an older netlist. Its full sign-off run
failed on IR drop, small setup, hold and slew misses, clock slew and port skew, and on `rtl` and
`gatesim` because the layout is older than the RTL. The flow has since been reworked for those
misses: a dense M8 and M9 power mesh, balanced clock leaves and repair with slew margin. The layout
from the frozen RTL with that flow (run route_3) met setup and hold after global routing, but its
detailed route had not converged after five iterations, so it has no sign-off run yet. Placement
now runs at 45% target density, which lowers the peak cell and pin density that the router stalled
on (trial dens_a, through global route). Every open miss is listed in `signoff/pending`.

## RTL freeze

The RTL is frozen at the content of commit c5a5eaf, and the outline is fixed from its netlist
(see the specification, sections Floorplan and RTL freeze). A later change to `rtl/` needs a reason
from a timing or sign-off report, a design review case or a failing test. CI judges line and branch
coverage from the freeze on.

## Targets and results

Figures from run route_1 are on the layout of commit 7a74ecb's netlist, checked by `signoff run`
and by our own scripts (`make own-checks`). Figures from route_3 are the frozen RTL through global
routing with the flow of commit 4dff47e. Bench figures are from the frozen RTL.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 1,176 ps | 0 ps | +2.0 ps after global route; -18.9 ps (1 endpoint) routed | route_3; route_1 |
| Hold at FF, 8 ps uncertainty | 0 ps | +2.6 ps after global route; -1.0 ps (2 endpoints) routed | route_3; route_1 |
| Scan shift at 100 MHz | 0 ps | setup met, hold -0.4 ps (1 endpoint) | route_1 |
| Hit latency | 6 cycles | 6 | bench workload |
| Lookups per cycle (back-to-back hits) | 1.0 | 1.0 | bench workload |
| Translations per us per entry | 3.96 | 3.962 (126.77 with 32 entries) | bench workload |
| Coverage, lines and branches | 90% | 100% and 100% | `make check` on the frozen RTL |
| Instances | about 46,000 planned | 48,334 after global route (48,214 at 45% placement density) | route_3; dens_a |
| Outline, 4:3, long side east-west | 52% starting utilization | 52.2%, core 229.608 x 171.990 um; 55.2% after global route | route_3 |
| Layers | signals M2 to M7, M8 and M9 power | 0 overflow in global route; detailed route not converged (4,517 violations after five iterations) | route_3 |
| DRC, LVS | clean | both passed | route_1 |
| Static IR drop | 2% per rail | 7.80% VDD, 7.59% VSS on the old grid; 1.14% and 0.92% estimated on the new grid before routing | route_1; route_3 placement |
| Power, workload | | 50.4 mW (44.7 mW macros) | route_1 |
| Idle standard-cell power | at most 15% of workload | 14.3% (typical corner) | route_1, own check |
| SLVT share | at most 35% | 0.6% (276 of 48,334) after global route | route_3 |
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

It runs `signoff run signoff/lowland_tpf.toml --only lock,design,bench,mutants,coverage`, the flow through
placement with its checks and the floorplan check, and `signoff run --early` on the placed
database. Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make route`,
`make final` (GDS and picture), `make eco`, `make own-checks` (our own checks on the latest
database), `make check-scripts` (each own check on its bad input in `tests/cases`), and
`make model` (the Murphi protocol models). `make signoff` builds the layout from a clean checkout,
runs the whole `signoff run signoff/lowland_tpf.toml` and then our own checks. `make signoff-eco`
runs the ECO round on the routed database against that run's parasitics and signs off its result
(`-D layout=eco`).

`signoff` judges the block. Our own scripts cover only what it does not measure: the approved-list
and SLVT check, the scan shift simulation, the four-state reset simulation, utilization, idle power
and the clock report.
`build/` may be a link to a cache folder, since each stage is redone only when the content of its
inputs changes.
