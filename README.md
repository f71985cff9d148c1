# Lowland-TPF

Lowland-TPF is the translation prefetch cache of a 400G RDMA SmartNIC. It sits between the
send-queue engine and the address translation unit, keeps 1,024 lines of four 64-bit translation
entries (4 ways, 256 sets), fetches lines from the host read engine ahead of demand from
per-queue sequential and stride detectors, and merges demand misses into fetches in flight. The
block is one flat level, `lowland_tpf`, on ASAP7 with the approved cell list at 850 MHz, with 11
SRAM macros.

<img src="runs/route_9.png" alt="Routed layout, run route_9" width="480">

## Status

**Release 1.1 is commit ca97dec**, layout route_9 (`runs/route_9.rst`). The block is signed off:
`signoff run signoff/lowland_tpf.toml --record` on route_9's ECO database read SIGNOFF PASS, 28
checks passed, in both modes at SS, TT and FF, and wrote `runs/signoff.csv`; `signoff run
signoff/lowland_tpf.toml --release` in a clean clone of ca97dec passed with nothing open. Our own
checks on the same database all passed: 0 instances off the corrected list, SLVT 0.2%, all 8 chains
shift back, no unknown control value after reset, utilization 52.3% starting, idle power 12.9% of
the workload, the clock report at every pin of the clock network (56.2 ps worst, at a register clock
pin at SS; 47.7 ps at the tree pins; limit 60 ps), and the hand-off views (late and early models
within 0.6 ps of flat timing at SS, TT and FF).

route_9 cannot be rebuilt from its commit. Its build folder held route_8's results up to the clock
stage, and a clean clone of b595098 built another layout from the same inputs (50,398 cells, setup
+17.3 ps at SS). OpenROAD's `optimize_mirroring` visits nets of equal length in memory-address
order, so the placement and clock stages flipped a few cells otherwise from run to run, and the
global-route stage's repair grew that into another layout (`runs/repeat_1.rst`). The flow now
mirrors with its own pass, ties broken by net id (0f09032), and each stage that was run twice from
one database since then wrote the same layout. The rebuilt base, route_10, is release 1.1's design
built from an empty folder by this flow; it replaces route_9 as the base of 1.1's design once it is
signed off. At this commit its route and final stage have run (`runs/route_10.rst`: 0 router
violations after seven iterations in 140 minutes, +30.6 ps setup on the final stage's extraction),
but not its ECO round or sign-off, and no figure in the tables comes from it.

**Release 1.2 is in progress**: a `PREFETCH_RESERVE` write whose bits [5:0] exceed 31 is ignored
(see the interface document), taken as a functional ECO on the base's signed-off layout
(specification, Functional ECO). The change to the RTL, model and bench is kept in
`eco/reserve_range/` as patches that make applies to a copy, so the base still builds from the
frozen RTL. The ECO stage adds two cells and routes only the four nets it touches. Its trial on
route_9's hand-off database (`runs/reserve_range_1.rst`) took 4 min 50 s on 8 threads, and
`signoff run signoff/lowland_tpf_reserve_range.toml` passed 29 checks on it, `frozen` and the ECO's
goals among them, with every timing figure equal to route_9's; it failed only `record`, since the
trial has no row in `runs/signoff.csv`. The bench's new checks failed on the frozen RTL (14 errors)
and pass on the patched one.

Release 1.0 (commit 4712d60, layout route_7) is superseded, because its routed netlist holds 3,208
instances of fractional drives (`A2O1A1O1Ixp25`, `NAND4xp25`, `NOR4xp25`, `NOR4xp75`), 6.5% of its
cells. The specification removes every fractional-drive logic variant, and the approved-list script
removed only the suffixes xp33, xp5 and xp67, so our cell-list check, which reads that script's
list, passed it wrongly. The script now removes every fractional drive but the fillers, and the
check also refuses one by its name.

The frozen RTL was synthesized again on the corrected list and rebuilt (run route_8,
`runs/route_8.rst`): 39,107 cells at synthesis, 52.3% starting utilization in the locked outline
(52.2% at the freeze), 0 instances off the corrected list. route_8 brought a 60 ps clock-path
transition limit in the constraints with a clock report that judges every pin of the clock network,
a setup guard on every hold swap of the ECO, obstructions beside unused macro outputs that remove the
cause of route_7's last routing violation, and early timing models beside the late ones. It failed
on six signal-slew pins at SS and on three clock nets over the clock-path limit. route_9
(`runs/route_9.rst`) keeps route_8's netlist, placement and clock stage, and adds a clock-path slew
step on the global route, whose parasitics follow sign-off's far more closely than the placement
estimate's on the clock network, and an ECO slew step that may cost up to 0.5 ps of hold.

Still open, each listed in `signoff/pending` with its reason:

- Release 1.2: the base route_10 is not built to the end, so neither the base nor the ECO on it is
  signed off, and the ECO's sign-off has no `record` row yet; the `PREFETCH_RESERVE` range stays a
  weakness of the base until then.
- Bench: three mutant survivors argued by reading the RTL, and the bench's known weaknesses (fill
  timing behind a late slot, parked re-entry edges, probe admission, outcomes under outstanding
  prefetches, the sequential skip rate, ports in the first reset cycle).
- Flow: detailed routing takes two to three hours on 8 threads (route_9: 169 minutes, route_10:
  140) and up to 28 GB of memory (the kernel stopped a trial route at 24.8 GB when a probe beside it
  took 35 GB); the ECO round swaps threshold flavours only; each full global route of the
  clock-path slew step moves other clock nets too, so the step can end with pins over its 48 ps
  target (route_9: 8 pins on 3 nets, up to 54.3 ps, at its last measure); the flow stages' port
  budgets count from a register picked before parasitics; the balance of the `clk` and `axi_clk`
  means on the global route has no sign-off figure yet; the route stage was not run twice since the
  mirroring fix.
- Functional ECO: the database keeps pin access points only for the changed nets; the router's rule
  check of a routed database read back finds markers (601 on route_9) that the route stage did not
  report, and the ECO requires only that its region gains none; two branches of the script (a clock
  gate, a load enable) never ran.
- Hand-off: the early models shift each output's transition tables by the flat slew difference, and
  the views check compares delays and checks, not those tables; the top must time the block with
  propagated clocks; the SRAM views are typical only, with a 10% derate.

The RTL is frozen (content of commit c5a5eaf), and the outline is fixed at die 231.768 x 174.150 um
and core 229.608 x 171.990 um.

## RTL freeze

The RTL is frozen at the content of commit c5a5eaf, and the outline is fixed from its netlist
(see the specification, sections Floorplan and RTL freeze). A later change to `rtl/` needs a reason
from a timing or sign-off report, a design review case or a failing test. CI judges line and branch
coverage from the freeze on.

## Targets and results

Figures are from sign-off (`signoff run`) on each run's ECO round in both modes, and from our own
checks on the same database. Bench figures are from the frozen RTL. route_9 is the flow at commit
f14991d in a clean clone of main, on the corrected cell list; route_7 was release 1.0, superseded
because of its cell list.

| Target | Limit | route_9 (release 1.1) | route_7 (release 1.0, superseded) |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 1,176 ps | 0 ps | +27.9 ps, outputs +70.1 ps | +22.5 ps, outputs +32.5 ps |
| Hold, 8 ps uncertainty, both modes | 0 ps | +28.1 ps at SS, +17.1 ps at TT, +5.4 ps at FF | +14.9, +13.7, +5.4 ps |
| Scan shift at 100 MHz | 0 ps | setup +413.8 ps; hold as in the functional mode | setup +422.2 ps |
| Hit latency | 6 cycles | 6 | 6 |
| Lookups per cycle (back-to-back hits) | 1.0 | 1.0 | 1.0 |
| Translations per us per entry | 3.96 | 3.962 (126.77 with 32 entries) | 3.962 |
| Coverage, lines and branches | 90% | 100% and 100% | 100% and 100% |
| Instances | about 46,000 planned | 50,459 (39,107 at synthesis) | 49,606 (38,769) |
| Outline, 4:3, long side east-west | 52% starting utilization | 52.3%, die 40,362 um2; 55.8% routed | 52.2%, 55.5% routed |
| Layers | signals M2 to M7, M8 and M9 power | 0 overflow, 0 router violations, no recorded repair | 0 overflow, 1 violation mended by a recorded route |
| DRC, LVS | clean | both passed | both passed |
| Static IR drop | 2% per rail | 1.12% VDD (7.81 mV), 0.91% VSS | 1.12% VDD, 0.91% VSS |
| Power, workload | | 50.47 mW (44.68 mW macros) | 50.12 mW |
| Idle standard-cell power | at most 15% of workload | 12.9% (0.645 of 4.983 mW, TT) | 13.9% |
| SLVT share | at most 35% | 0.2% | 0.4% |
| Instances off the approved list | 0 | 0 | **3,208** (xp25 and xp75 drives) |
| Scan chains | full scan | 8 chains, 8,256 flops, all shift back | 8 chains, all shift back |
| Signal slew | 320 ps | 294.8 ps at SS | 294.1 ps |
| Clock-pin slew at TT (sign-off) | 60 ps | 50.4 ps | 48.6 ps |
| Clock-path slew at every pin, corner and mode (clock report) | 60 ps | 47.7 ps at SS at tree pins, 56.2 ps at register clock pins; 41.7 and 50.4 ps at TT, 40.1 and 47.9 ps at FF | not judged (inner pins up to 144.0 ps) |
| Port register skew | 58.8 ps (5%) | 49.3 ps | 33.5 ps |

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

It runs `signoff run signoff/lowland_tpf_reserve_range.toml --only lock,design,bench,mutants,coverage`
on the patched sources, `signoff run signoff/lowland_tpf.toml --only lock,design,bench` on the frozen
ones, the flow through placement with its checks and the floorplan check, and `signoff run --early`
on the placed database. Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make route`,
`make final` (fill, GDS, extraction and picture), `make eco` (the ECO round on the routed database),
`make views` (hand-off views with the cell-list report), `make pin-map` (the pin map in `doc/`
from the abstract), `make own-checks` (our own checks on the hand-off database),
`make check-scripts` (each own check on its bad input in `tests/cases`), and `make model` (the Murphi
protocol models).

`make signoff` builds the base layout from a clean checkout and runs the ECO round on it (`make
eco`), applies the reserve_range ECO (`make eco-reserve-range`, with `make reserve-range-design` and
`make reserve-range-synth` for the patched sources), runs the whole `signoff run
signoff/lowland_tpf_reserve_range.toml` on the ECO layout, and then our own checks and the views on
it, and fails if any of them fails. `make signoff-base` signs the base off alone as release 1.1 was:
`signoff run signoff/lowland_tpf.toml -D layout=eco` and our own checks on the base's hand-off
database, with its views in `build/lowland_tpf/views_base`. The route stage obstructs the M4 tracks
beside unused macro outputs, and the final stage can mend a router leftover with a recorded route
(`flow/lowland_tpf/route_repair.tcl`), applied only where the router's report names its violation
and checked by the router's rule check on its box. The global-route stage holds every pin of the
clock network to 48 ps at SS on the global route's own parasitics, sizing drivers up and cutting
long clock wires, since the global router can take a clock net far off the placement estimate's tree
(`flow/lowland_tpf/clock_route.tcl`). The ECO round swaps threshold flavours for slew,
setup, clock-path slew at SS and hold in both modes against the final stage's extraction, which uses
sign-off's rules and via resistances, reading the extraction before the constraints as sign-off
does; then it times hold once more in each mode at each corner alone. Every hold swap keeps
functional setup at SS above the margin on the paths it moves.
`-D layout=final` signs off the routed database before the round.

`signoff` judges the block. Our own scripts cover only what it does not measure: the approved-list
and SLVT check, the scan shift simulation, the four-state reset simulation, utilization, idle power,
the clock report (which fails where any pin of the clock network is over 60 ps at any corner and
mode) and the hand-off views, with an early and a late timing model at each corner. `scripts/parasitics_correlation.tcl` and `.py` compare the
flow's global-route estimate with sign-off's extraction, which sets the flow's margins.
`build/` may be a link to a cache folder, since each stage is redone only when the content of its
inputs changes.
