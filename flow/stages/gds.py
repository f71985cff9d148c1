# GDS: the final DEF streamed with the platform's layer map, the kit's cell layouts merged in
import os
import re
import sys
import klayout.db as db

def_path, lef_list_path, gds_path = sys.argv[1:4]
kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
design = "lowland_tpf"
cell_gds = [os.path.join(kit, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds") for flavour in ("L", "R", "SL")]

# The SRAM macros have no layout in the kit, so they stay as empty cells.
allow_empty = re.compile(r"^fake(ram|regfile)")

with open(lef_list_path) as lef_list:
    lefs = [os.path.abspath(line.strip()) for line in lef_list if line.strip()]

# The LEFs are given by absolute path: the technology file names them relative to the DEF's folder,
# and a DEF read from elsewhere would lose its vias with only a warning.
technology = db.Technology()
technology.load(os.path.join(kit, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lefs
lefdef.read_lef_with_def = False
options.lefdef_config = lefdef

layout = db.Layout()
layout.read(def_path, options)
top = layout.cell(design)
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_") and not cell.name.endswith("_DEF_FILL"):
        cell.clear()
for path in cell_gds:
    layout.read(path)

stream = db.Layout()
stream.dbu = layout.dbu
stream_top = stream.create_cell(design)
stream_top.copy_tree(top)

errors = 0
empty = []
for cell in stream.each_cell():
    if cell.is_empty():
        if allow_empty.match(cell.name):
            empty.append(cell.name)
        else:
            print(f"gds: cell {cell.name} has no layout")
            errors += 1
    elif cell.name != design and cell.parent_cells() == 0:
        print(f"gds: orphan cell {cell.name}")
        errors += 1

# Vias on every signal layer pair show that the LEFs were found
via_layers = {"V1": 21, "V2": 25, "V3": 35, "V4": 45, "V5": 55, "V6": 65}
for name, number in via_layers.items():
    index = stream.find_layer(number, 0)
    count = 0 if index is None else sum(1 for _ in stream_top.begin_shapes_rec(index))
    print(f"gds: {name} {count} shapes")
    if count == 0:
        errors += 1

stream.write(gds_path)
print(f"gds: {len(list(stream.each_cell()))} cells, empty macros {sorted(set(empty))}, {errors} errors")
sys.exit(1 if errors else 0)
