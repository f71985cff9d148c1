include = "signoff/lowland_tpf.limits.toml"
design = "design.json"

# clk and axi_clk come from one source, axi_clk rising on every other clk edge
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/lowland_tpf/synth.v"
odb = "build/lowland_tpf/final/lowland_tpf.odb"
gds = "build/lowland_tpf/final/lowland_tpf.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/func.sdc", "flow/sdc/lowland_tpf.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["flow/sdc/scan_shift.sdc", "flow/sdc/lowland_tpf.sdc"]

# Scan ports in functional mode are held quiet, and get the north-edge hint budget
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

# Memories: the kit's views with our own behavioural models
[[macro]]
name = "fakeram7_256x256"
model = ["model/sram/fakeram7_256x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["model/sram/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["model/sram/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["model/sram/fakeregfile_32x46.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, and clock-gate test enables are tied to scan_en by the flow"
