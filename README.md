# Lowland-TPF

Lowland-TPF is the translation prefetch cache of a 400G RDMA SmartNIC. It sits between the
send-queue engine and the address translation unit, keeps 1,024 lines of four 64-bit translation
entries (4 ways, 256 sets), fetches lines from the host read engine ahead of demand from
per-queue sequential and stride detectors, and merges demand misses into fetches in flight. The
block is one flat level, `lowland_tpf`, on ASAP7 with the approved cell list at 850 MHz, with 11
SRAM macros.

<img src="runs/route_11.png" alt="Routed layout, run route_11" width="480">

## Status

**Release 1.3 is commit 09f7af2**: layout route_11 with the reserve_range ECO (`runs/route_11.rst`,
`runs/reserve_range_3.rst`). `signoff run signoff/lowland_tpf_reserve_range.toml --release` in a
clean clone of 09f7af2, its build folder linked to the build of record's, read SIGNOFF PASS, 30
checks passed, `record` within its bars, with nothing open, and the views in that build folder are
the hand-off views. Release 1.2 (fdb6bd3) is superseded as the hand-off. It cuts the clock network's power and changes nothing else that a user
of the block sees: the RTL, the netlist's logic (`synth.v` byte for byte as release 1.2's), the
constraints' limits and every target are those of release 1.2, whose reserve_range ECO its script
applied again to the new base. The clock stage now takes the tree builder's delay chains out and
evens the tree out with one balance step that shares delay among the leaves below a tree buffer,
with `BUFx2` cells, and matches the `clk` and `axi_clk` means at the worst of SS, TT and FF
(specification, Clock tree and Clock power); the ECO round swaps in batches; and the global-route
stage repairs slew once more on its final route, which trial H showed was needed
(`runs/clock_trials_1.rst`).

`make signoff` ran in one piece from an empty build folder in a clean clone of 5a4d389, on 8 threads,
and exited after 4 h 07 min with a peak of 29.1 GB: 13.5 min to the clock stage, 37.7 min of global
route, 160.1 min of detailed route, 1.2 min for the final stage, 4.8 min for the ECO round (0 swaps),
4.9 min for the reserve_range ECO and its sources, 11.8 min of sign-off and 13.2 min of our own checks
and views. Its sign-off read FAIL on `record` alone, as a new layout does before its `--record` run.
In the same build folder:

- `signoff run signoff/lowland_tpf.toml -D layout=eco --record` on the base read SIGNOFF PASS, 28
  checks passed, the goals among them, and our own checks and views passed on the base;
- `signoff run signoff/lowland_tpf_reserve_range.toml --record` on the ECO database read SIGNOFF
  PASS, 29 checks passed, `frozen` and the goals (2 cells added, 0 removed, 0 moved, 4 nets
  rerouted, clock power, logic power) among them, and our own checks and views passed on it;
- `make check-scripts` in a clone of 38aee0c linked to the same folder: each of the 21 bad cases
  failed its check as it must. A first run had stopped on the early-model case, which read 23.9 ps
  where its expected message allowed only 24 to 25 ps; the message now allows the model's own
  1.1 ps either way;
- the global-route and ECO stages, run a second time from one database at 8 threads, wrote the same
  layout, and the clock stage wrote the same database as trial H's from the same placement; the
  route stage was not run twice.

| Figure | Release 1.3 (route_11 with the ECO) | Release 1.2 (route_10 with the ECO) |
|---|---|---|
| Sign-off `clock_power_mw` at TT, workload (goal at most 2.70 mW) | 2.396 mW | 3.179 mW |
| Standard-cell power (`power_mw` less `macro_power_mw`) | 5.019 mW | 5.807 mW |
| Idle standard-cell power (own check, with wire capacitance) | 0.514 of 4.995 mW, 10.3% | 0.721 of 5.785 mW, 12.5% (0.653 of 5.008 mW, 13.0%, before the check counted wire) |
| `clk` at SS: mean, min to max register arrival, spread (clock report) | 399.6 ps, 357.8 to 463.6, 105.8 ps | 448.1 ps, 394.2 to 510.3, 116.0 ps |
| `clk` minus `axi_clk` means at SS, TT, FF | 2.9, 4.3, 6.9 ps | -4.4, -4.8, -2.2 ps |
| Leaf-balance delay buffers; tree builder's chains | 546 `BUFx2`; none | 1,310 `BUFx4`; 104 `BUFx12f` |
| Hold buffers | 6,532 | 7,434 |
| `axi_clk` chain | 13 `BUFx2` at the pin | 12 `BUFx4` at the pin and 2 more from the global route |
| ECO round | 0 swaps, 4.8 min | 47 swaps, 86 min |
| `make signoff` from an empty build folder | 4 h 07 min (route_11) | 4 h 40 min (clean-clone run of 0997023) |

The clock network's cut is 0.783 mW (25%) and standard-cell power fell by 0.788 mW, so nothing moved
into the logic. Release 1.2 (commit fdb6bd3) is rebuilt from its commit: the clean-clone run of
0997023 repeated its figures to the printed digit.

Release 1.2 brought the one functional change since release 1.1, which release 1.3 keeps: a
`PREFETCH_RESERVE` write whose bits [5:0] exceed 31 is ignored and answered `OKAY` (see the
interface document); release 1.1 stored its bits [4:0], so a write of 32 stored 1. The change is a
functional ECO on the base's signed-off layout (specification, Functional ECO): two cells added
(`INVx1_ASAP7_75t_R`, `OR2x2_ASAP7_75t_R`), none removed, resized or moved, four nets rerouted by the
router with every other net held. The bench's checks of it failed on the frozen RTL (14 errors) and
pass on the patched one.

Release 1.2's base, route_10 (`runs/route_10.rst`), is release 1.1's design, the frozen RTL, built by `make
eco` from an empty build folder in a clean clone at 0f09032. `signoff run signoff/lowland_tpf.toml
-D layout=eco --record` on its hand-off database read SIGNOFF PASS, 28 checks passed, and our own
checks and the views check passed. It replaces route_9 as the layout of 1.1's design: route_9
(release 1.1, commit ca97dec) was built on a build folder that held route_8's results up to the
clock stage, and a clean clone of b595098 built another layout from the same inputs (50,398 cells,
setup +17.3 ps at SS). OpenROAD's `optimize_mirroring` visits nets of equal length in
memory-address order, so the placement and clock stages flipped a few cells otherwise from run to
run, and the global-route stage's repair grew that into another layout (`runs/repeat_1.rst`). The
flow now mirrors with its own pass, ties broken by net id (0f09032), and each stage that was run
twice from one database since then wrote the same layout, the route stage included (route_10's
routed database, byte for byte).

How the layouts are rebuilt and signed off:

- `make signoff` builds the base from the checkout, applies the ECO and signs the ECO layout off
  with `signoff/lowland_tpf_reserve_range.toml`, then runs our own checks and the views on it.
- `make signoff-base` builds the base and signs it off alone with `signoff/lowland_tpf.toml`, with
  our own checks and views in `build/checks_base` and `build/lowland_tpf/views_base`.
- The base's build does not see the change: the RTL, model and bench changes are patches in
  `eco/reserve_range/` that make applies to a copy under `build/reserve_range/src`.

`make signoff` from an empty build folder ran in one piece in a clean clone of 0997023, on a machine
otherwise idle. It exited 0 in 4 h 40 min on 8 threads with a peak of 28.9 GB, and repeated
release 1.2's figures to the printed digit: SIGNOFF PASS, 29 checks passed, `record` within its
bars, and our own checks and views passed. By its output files' times it took 16 min to the clock
stage, 45 min of global route, 101 min of detailed route, 2 min for the final stage, 72 min for the
ECO round, 2 min for the reserve_range ECO, 22 min for sign-off and 20 min for our own checks and
views. Detailed routing and the ECO round take most of the time; the ECO round's hold swaps come
from the `clk` and `axi_clk` mean balance (below). The earlier figures by parts (about 5 h 50 min,
or 5 h 10 min with the route stage's 102-minute repeat, `runs/repeat_1.rst`) had the machine shared
with other runs.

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

- Release 1.3: the batched ECO round ends 0.014 ps lower in worst hold at FF than one swap at a time
  on route_10's database; the closing slew repair on the global route leaves nets up to 240 ps, and
  the extraction has read up to 1.35 times the global route's slew (trial H), so one could still
  reach about 324 ps after routing; the route stage was not run twice for route_11.
- Bench: three mutant survivors argued by reading the RTL, and the bench's known weaknesses (fill
  timing behind a late slot, parked re-entry edges, probe admission, outcomes under outstanding
  prefetches, the sequential skip rate, ports in the first reset cycle).
- Rate: an entry released with a demand lookup in the slot behind its fill is fetched again nine
  or ten cycles after the fill instead of seven, so the 3.96 translations/us per entry is met as an
  average (workload run: 3.962), and no bench test judges the turnaround.
- Flow: detailed routing takes one and a half to three hours on 8 threads (route_9: 169 minutes,
  route_10: 142, its repeat 102) and up to 28 GB of memory (the kernel stopped a trial route at 24.8 GB when a probe beside it
  took 35 GB); the ECO round swaps threshold flavours only (route_10: 47 swaps in 86 minutes one at a
  time; 42 in 6 minutes in batches on the same database); the `clk` and `axi_clk` means are balanced again on the global route
  (route_10: 4.4 ps apart at SS on the hand-off database, route_9: 47.0 ps), which takes away the
  hold margin of the paths from the `clk` counters into `axi_clk` registers, so the ECO round
  repairs them and the worst hold at FF ends at its 5 ps margin; each full global route of the
  clock-path slew step moves other clock nets too, so the step can end with pins over its 48 ps
  target (route_9: 8 pins on 3 nets, up to 54.3 ps; route_10: none); the flow stages' port budgets
  count from a register picked before parasitics.
- Functional ECO: the database keeps pin access points only for the changed nets; the router's rule
  check of a routed database read back finds markers (601 on route_9) that the route stage did not
  report, and the ECO requires only that its region gains none; two branches of the script (a clock
  gate, a load enable) never ran; the lock does not check that the ECO's configuration includes the
  locked limits.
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

Figures are from sign-off (`signoff run`) in both modes and from our own checks on the same
database. Release 1.3 is route_11's hand-off database with the reserve_range ECO, signed off with
`signoff/lowland_tpf_reserve_range.toml` (`runs/reserve_range_3.rst`); route_11, the base, built by
`make signoff` at 5a4d389 from an empty build folder, reads the same figures with
`signoff/lowland_tpf.toml` but for setup at TT (+170.9 ps) and two cells fewer (`runs/route_11.rst`).
Release 1.2 is route_10's hand-off database with the reserve_range ECO (`runs/reserve_range_2.rst`).
Bench figures are from the patched RTL.

| Target | Limit | Release 1.3 (route_11 with the ECO) | Release 1.2 (route_10 with the ECO) |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 1,176 ps | 0 ps | +31.6 ps (TT +170.4, FF +225.3) | +30.6 ps, outputs +33.7 ps |
| Hold, 8 ps uncertainty, both modes | 0 ps | +28.5 ps at SS, +17.2 ps at TT, +5.9 ps at FF | +25.6, +15.3, +5.0 ps |
| Scan shift at 100 MHz | 0 ps | setup +412.2 ps; hold as in the functional mode | setup +413.9 ps |
| Hit latency | 6 cycles | 6 | 6 |
| Lookups per cycle (back-to-back hits) | 1.0 | 1.0 | 1.0 |
| Translations per us per entry | 3.96 | 3.962 (126.77 with 32 entries) | 3.962 |
| Coverage, lines and branches | 90% | 100% and 100% | 100% and 100% |
| Instances | about 46,000 planned | 48,794 (39,107 at synthesis) | 50,551 |
| Outline, 4:3, long side east-west | 52% starting utilization | 52.3%, die 40,362 um2; 55.3% routed | 52.3%; 55.8% routed |
| Layers | signals M2 to M7, M8 and M9 power | 0 overflow, 0 router violations, no recorded repair; 0 on the 4 changed nets | the same |
| DRC, LVS | clean | both passed | both passed |
| Static IR drop | 2% per rail | 1.12% VDD (7.81 mV), 0.91% VSS | 1.12%, 0.91% |
| Power, workload | | 49.70 mW (44.68 mW macros, clock network 2.396 mW) | 50.49 mW (clock network 3.179 mW) |
| Idle standard-cell power | at most 15% of workload | 10.3% (0.514 of 4.995 mW, TT) | 12.5% (0.721 of 5.785 mW) by the same check |
| SLVT share | at most 35% | 0.2% | 0.2% |
| Instances off the approved list | 0 | 0 | 0 |
| Scan chains | full scan | 8 chains, 8,256 flops, all shift back | all shift back |
| Signal slew | 320 ps | 281.6 ps at SS | 296.3 ps |
| Clock-pin slew at TT (sign-off) | 60 ps | 36.9 ps | 41.0 ps |
| Clock-path slew at every pin, corner and mode (clock report) | 60 ps | 49.1 ps at SS at tree pins, 43.2 ps at register clock pins; 41.4 ps at TT, 38.2 ps at FF at tree pins | 48.8 and 47.3 ps at SS |
| Port register skew | 58.8 ps (5%) | 48.4 ps | 45.7 ps |
| `clk` minus `axi_clk` mean register arrival (clock plan: within 15 ps) | 15 ps | 2.9 ps at SS, 4.3 at TT, 6.9 at FF | -4.4, -4.8, -2.2 ps |

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/` | specification, interface, design review table, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | reference model, SRAM and clock-gate models, Murphi protocol models |
| `tb/` | self-checking testbench |
| `flow/` | approved cell list, constraints by mode, Tcl flow library and block scripts |
| `eco/` | functional ECOs: source patches, gate-level script and its checks (`eco/reserve_range/`) |
| `mk/` | make rules of the flow, the ECOs, our own checks and the views |
| `tests/cases/` | bad inputs on which each own check must fail |
| `signoff/` | sign-off configurations, locked limits and the pending list (sign-off and bench) |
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
