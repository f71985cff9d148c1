# Picture of the reserve-range change: the route region of the ECO's DEF, cells as boxes coloured by
# kind, the new cells in red, and the wires of the changed nets over the others
import re
import sys
import klayout.db as db
import klayout.lay as lay

def_path, lef_list_path, region_path, png_path = sys.argv[1:5]
with open(lef_list_path) as lef_list:
    lefs = [line.strip() for line in lef_list if line.strip()]
with open(region_path) as region_file:
    x_min, y_min, x_max, y_max = (int(word) for word in region_file.read().split()[:4])

options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lefs
lefdef.read_lef_with_def = False
lefdef.produce_labels = False
lefdef.produce_lef_labels = False
lefdef.net_property_name = "net"
options.lefdef_config = lefdef
layout = db.Layout()
layout.read(def_path, options)
top = layout.top_cell()

# Nets on the new cells' pins, read from the DEF's component and net sections
new_cells = set()
changed_nets = set()
with open(def_path) as def_file:
    text = def_file.read()
components = text[text.index("\nCOMPONENTS "):text.index("END COMPONENTS")]
for match in re.finditer(r"^\s*-\s+(reserve_range_\S+)\s+\S+", components, re.M):
    new_cells.add(match.group(1))
nets = text[text.index("\nNETS "):text.index("END NETS")]
for block in nets.split(";"):
    words = block.split()
    if len(words) > 1 and words[0] == "-" and any(f"( {cell} " in block for cell in new_cells):
        changed_nets.add(words[1])
print("picture:", len(new_cells), "new cells,", len(changed_nets), "changed nets:", " ".join(sorted(changed_nets)))
if len(new_cells) == 0 or len(changed_nets) == 0:
    sys.exit("picture: no new cell or changed net found in " + def_path)

kinds = [
    ("new", None, 0xe02020),
    ("tap", re.compile(r"^TAPCELL"), 0xd8d8d8),
    ("fill", re.compile(r"^(FILLER|DECAP)"), 0xf0f0f0),
    ("flop", re.compile(r"^(SDF|DFF)"), 0x90b0e0),
    ("clock gate", re.compile(r"^ICG"), 0xe0a0a0),
    ("buffer", re.compile(r"^(BUF|INV|CKINV|HB)"), 0xf0d090),
    ("logic", re.compile(r".*_ASAP7_75t_"), 0xa0d0b0),
]
kind_layers = {name: layout.layer(300 if name == "new" else 100 + index, 0, name) for index, (name, _, _) in enumerate(kinds)}
sizes = {}
for path in lefs:
    macro = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) == 2 and words[0] == "MACRO":
                macro = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and macro:
                sizes[macro] = db.DBox(0, 0, float(words[1]), float(words[3])).to_itype(layout.dbu)

# DEF instance names stay as properties of the instances only when asked, so the new cells are found by
# their place in the DEF's component section
placed = {}
for match in re.finditer(r"^\s*-\s+(reserve_range_\S+)\s+(\S+).*?PLACED\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", components, re.M):
    placed[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
def_units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
for name, (master, x, y) in placed.items():
    box = sizes[master].moved(round(x / def_units / layout.dbu), round(y / def_units / layout.dbu))
    top.shapes(kind_layers["new"]).insert(box.enlarged(round(0.2 / layout.dbu)))
for instance in top.each_inst():
    master = instance.cell.name
    if master not in sizes:
        continue
    for name, pattern, _ in kinds[1:]:
        if pattern.match(master):
            top.shapes(kind_layers[name]).insert(sizes[master].transformed(instance.cplx_trans))
            break

# Wires of the changed nets on highlight layers of their own
metals = [f"M{index}" for index in range(1, 8)]
highlight = {}
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    if info.name in metals:
        target = layout.layer(200 + metals.index(info.name), 0, info.name + ".ECO")
        highlight[info.name + ".ECO"] = target
        for shape in top.shapes(layer_index).each():
            if shape.has_prop_id() and layout.properties(shape.prop_id):
                values = dict(layout.properties(shape.prop_id))
                if values.get("net") in changed_nets:
                    top.shapes(target).insert(shape)

scratch = png_path + ".oas"
layout.write(scratch)
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(scratch, True)
view.max_hier()
shown = {name: colour for name, _, colour in kinds}
wire_colours = {"M1": 0x606060, "M2": 0x2060e0, "M3": 0x20a040, "M4": 0xc000c0, "M5": 0xe07000,
                "M6": 0x008080, "M7": 0x804000}
for metal, colour in wire_colours.items():
    shown[metal + ".ECO"] = colour
for layer in view.each_layer():
    name = view.cellview(0).layout().get_info(layer.layer_index()).name
    layer.visible = name in shown
    if name in shown:
        layer.fill_color = shown[name]
        layer.frame_color = shown[name]
        layer.dither_pattern = 0
        layer.width = 3 if name.endswith(".ECO") or name == "new" else 1
unit = def_units
view.zoom_box(db.DBox(x_min / unit, y_min / unit, x_max / unit, y_max / unit))
view.save_image(png_path, 1400, 1400)
print("picture:", png_path)
