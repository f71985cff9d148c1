# Lowland-TPF

Lowland-TPF is the translation prefetch cache of a 400G RDMA SmartNIC. It sits between the
send-queue engine and the address translation unit, keeps 1,024 lines of four 64-bit translation
entries (4 ways, 256 sets), fetches lines from the host read engine ahead of demand from
per-queue sequential and stride detectors, and merges demand misses into fetches in flight. The
block is one flat level, `lowland_tpf`, on ASAP7 with the approved cell list at 850 MHz, with 11
SRAM macros.

![Placed trial](runs/place_3.png)

The block is **not signed off**. The picture is the placed trial of run place_3 (commit afd02af).

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1,176 ps | WNS +49.5 ps after placement, ideal clocks | place_3 |
| Hold at FF | 0 ps | not run | |
| Hit latency | 6 cycles | 6 | bench workload, commit afd02af |
| Lookups per cycle (back-to-back hits) | 1.0 | 1.0 | bench workload |
| Translations per us per entry | 3.96 | 3.962 (126.77 with 32 entries) | bench workload |
| Cells | about 50,000 | 38,802 at synthesis, 38,597 placed | place_3 |
| Utilization, 4:3 outline | 52% at start | 52.5% after placement, core 39,590 um2 | place_3 |
| SLVT share | at most 35% | 0% after placement | place_3 |
| Instances off the approved list | 0 | not checked | |
| Static IR drop | 2% per rail | not run | |
| Idle power share | at most 15% | not run | |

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
database. Other targets: `make synth`, `make floorplan`, `make place`, `make model`.
`build/` may be a link to a cache folder, since each stage is redone only when the content of its
inputs changes.
