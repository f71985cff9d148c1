include = "signoff/lowland_tpf.limits.toml"
design = "build/reserve_range/design.json"

# Release 1.2 ECO reserve_range on the hand-off layout of release 1.1. The clocks, modes, ports, macros,
# crossings, allowances and power sources follow signoff/lowland_tpf.toml and change with it.

# clk and axi_clk come from one source, axi_clk rising on every other clk edge
related_clocks = [["clk", "axi_clk"]]

# About 55,000 cells and 11 macros flat: every tool gets three times its usual time
patience = 3

# Patched RTL synthesized by make reserve-range-synth, and the layout of the ECO script
[files]
synth = "build/reserve_range/synth.v"
odb = "build/lowland_tpf/reserve_range/lowland_tpf.odb"
gds = "build/lowland_tpf/reserve_range/lowland_tpf.gds"

# The ECO starts from the hand-off database of release 1.1, whose ports, pins, outline, placement and
# clock tree stay as they are
[frozen]
start = "build/lowland_tpf/eco/lowland_tpf.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# The ECO's own goals: the decode gated by an inverter and an OR2 that read write_data[5], nothing
# removed or moved, and the four nets of the change rerouted
[[goal]]
figure = "cells_added"
min = 2
max = 2

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
min = 4
max = 4
