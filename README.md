# Lowland-TPF

Lowland-TPF is the translation prefetch cache of a 400G RDMA SmartNIC. It sits between the
send-queue engine and the address translation unit, keeps 1,024 lines of four 64-bit translation
entries (4 ways, 256 sets), fetches lines from the host read engine ahead of demand from
per-queue sequential and stride detectors, and merges demand misses into fetches in flight. The
block is one flat level, `lowland_tpf`, on ASAP7 with the approved cell list at 850 MHz, with 11
SRAM macros.

<img src="runs/route_7.png" alt="Routed layout, run route_7" width="480">

## Status

The block is **not signed off**. Release 1.0 (commit 4712d60, layout route_7) passed `signoff run
--release`, but its routed netlist holds 3,208 instances of fractional drives (`A2O1A1O1Ixp25`,
`NAND4xp25`, `NOR4xp25`, `NOR4xp75`), 6.5% of its cells. The specification removes every
fractional-drive logic variant, and the approved-list script removed only the suffixes xp33, xp5
and xp67, so release 1.0 is off the approved list and our cell-list check, which reads that script's
list, passed it wrongly. The miss stands in `signoff/pending` under `check_cells`. The list script
is being corrected and the frozen RTL resynthesized and rebuilt through sign-off.

route_7 is the clean clone of route_6 (its build folder empty at the start of route_6; each later
commit ran again only the stages whose inputs changed): route_6's stages up to global route, the
route stage again with an iteration limit of 20, the final stage with a recorded routing repair and
the ECO stage that reads the extraction before the constraints (commits f17c0fe, 118b190 and
c1ad9d9). The router left one end-of-line keep-out at the waiter macro's pins after 18 iterations as
after ten, and the final stage mends it by a recorded route of that net. The ECO's passes by mode and
corner read hold as sign-off does. The records are `runs/route_7.rst` and, for the layout that
failed before those fixes, `runs/route_6.rst`. Open weaknesses, none of which fails a check, are the
comment lines of `signoff/pending` and `tb/pending`; among them, detailed routing takes two to three
hours against the hour aimed at, and the inner pins of the clock tree read up to 144.0 ps at SS,
which the clock report shows without judging.

The RTL is frozen (content of commit c5a5eaf), and the outline is fixed at die 231.768 x 174.150 um
and core 229.608 x 171.990 um, 52.2% starting utilization.

## RTL freeze

The RTL is frozen at the content of commit c5a5eaf, and the outline is fixed from its netlist
(see the specification, sections Floorplan and RTL freeze). A later change to `rtl/` needs a reason
from a timing or sign-off report, a design review case or a failing test. CI judges line and branch
coverage from the freeze on.

## Targets and results

Figures are from sign-off (`signoff run`) on each run's ECO round in both modes, and from our own
checks (`make own-checks`) on the same database. Bench figures are from the frozen RTL. route_7 is
the released layout (`make signoff` in a clean clone, commit 118b190 for the flow, `--record` at
ff938bf); route_6 is the same clone before the routing repair and the ECO's reading order.

| Target | Limit | route_7 (released) | route_6 |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 1,176 ps | 0 ps | +22.5 ps, outputs +32.5 ps | +22.2 ps, outputs +48.3 ps |
| Hold, 8 ps uncertainty, both modes | 0 ps | +14.9 ps at SS, +13.7 ps at TT, +5.4 ps at FF | **-3.1 ps at SS**, +0.2 ps at TT, +0.9 ps at FF |
| Scan shift at 100 MHz | 0 ps | setup +422.2 ps; hold as in the functional mode | setup +422.2 ps |
| Hit latency | 6 cycles | 6 | 6 |
| Lookups per cycle (back-to-back hits) | 1.0 | 1.0 | 1.0 |
| Translations per us per entry | 3.96 | 3.962 (126.77 with 32 entries) | 3.962 |
| Coverage, lines and branches | 90% | 100% and 100% | 100% and 100% |
| Instances | about 46,000 planned | 49,606 (38,758 at synthesis) | 49,606 |
| Outline, 4:3, long side east-west | 52% starting utilization | 52.2%, die 40,362 um2; 55.5% routed | the same |
| Layers | signals M2 to M7, M8 and M9 power | 0 overflow, 0 violations (1 mended by a recorded route) | 0 overflow, **1 router violation** |
| DRC, LVS | clean | both passed | both passed |
| Static IR drop | 2% per rail | 1.12% VDD (7.83 mV), 0.91% VSS | 1.12% VDD |
| Power, workload | | 50.12 mW (44.68 mW macros) | 50.12 mW |
| Idle standard-cell power | at most 15% of workload | 13.9% (0.642 of 4.633 mW, TT) | 13.9% (0.642 of 4.632 mW, TT) |
| SLVT share | at most 35% | 0.4% | 0.4% |
| Instances off the approved list | 0 | **3,208** (xp25 and xp75 drives; the check's list kept them) | 3,208 |
| Scan chains | full scan | 8 chains, 8,256 flops, all shift back | the same |
| Signal slew | 320 ps | worst 294.1 ps at SS | 294.1 ps |
| Clock-pin slew at TT (sign-off) | 60 ps | 48.6 ps | 48.6 ps |
| Clock-pin slew at every corner (clock report) | 60 ps | 54.3 ps at SS on registers, 56.5 ps on macros; inner tree pins up to 144.0 ps, reported only | 54.3 and 56.5 ps; inner pins up to 121.6 ps |
| Port register skew | 58.8 ps (5%) | 33.5 ps | 37.4 ps |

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
`make final` (fill, GDS, extraction and picture), `make eco` (the ECO round on the routed database),
`make views` (hand-off views with the cell-list report), `make pin-map` (the pin map in `doc/`
from the abstract), `make own-checks` (our own checks on the hand-off database),
`make check-scripts` (each own check on its bad input in `tests/cases`), and `make model` (the Murphi
protocol models).

`make signoff` builds the layout from a clean checkout, runs the ECO round on it, runs the whole
`signoff run signoff/lowland_tpf.toml` on the result (the hand-off layout, `eco`), and then our own
checks and the views, and fails if any of them fails. The final stage mends what the router leaves
with recorded routes (`flow/lowland_tpf/route_repair.tcl`), applied only where the router's report
names their violation and checked by the router's rule check on their box. The ECO round swaps
threshold flavours for slew, setup, clock-pin slew at SS and hold in both modes against the final
stage's extraction, which uses sign-off's rules and via resistances, reading the extraction before
the constraints as sign-off does; then it times hold once more in each mode at each corner alone.
`-D layout=final` signs off the routed database before the round.

`signoff` judges the block. Our own scripts cover only what it does not measure: the approved-list
and SLVT check, the scan shift simulation, the four-state reset simulation, utilization, idle power,
the clock report (which fails over 60 ps of clock-pin slew at any corner and mode) and the hand-off
views. `scripts/parasitics_correlation.tcl` and `.py` compare the
flow's global-route estimate with sign-off's extraction, which sets the flow's margins.
`build/` may be a link to a cache folder, since each stage is redone only when the content of its
inputs changes.
