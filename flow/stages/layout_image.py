# Layout picture of a stage: klayout reads the DEF with the LEFs named in a list file and draws each
# instance as a box coloured by its kind, with the M8 and M9 straps and the pins on top
import re
import sys
import klayout.db as db
import klayout.lay as lay

def_path, lef_list_path, png_path = sys.argv[1:4]
with open(lef_list_path) as lef_list:
    lefs = [line.strip() for line in lef_list if line.strip()]

options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lefs
lefdef.read_lef_with_def = False
lefdef.produce_labels = False
lefdef.produce_lef_labels = False
options.lefdef_config = lefdef
layout = db.Layout()
layout.read(def_path, options)
top = layout.top_cell()

kinds = [
    ("macro", re.compile(r"^fake"), 0x505050),
    ("tap", re.compile(r"^TAPCELL"), 0xc8c8c8),
    ("fill", re.compile(r"^(FILLER|DECAP)"), 0xf0f0f0),
    ("flop", re.compile(r"^(SDF|DFF)"), 0x3060c0),
    ("clock gate", re.compile(r"^ICG"), 0xe02020),
    ("buffer", re.compile(r"^(BUF|INV|CKINV|HB)"), 0xe0a020),
    ("logic", re.compile(r".*_ASAP7_75t_"), 0x40a060),
]
kind_layers = {name: layout.layer(100 + index, 0, name) for index, (name, _, _) in enumerate(kinds)}
# Instance boxes come from the LEF sizes, since the cells themselves hold only pins and obstructions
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

counts = {}
for instance in top.each_inst():
    master = instance.cell.name
    if master not in sizes:
        continue
    for name, pattern, _ in kinds:
        if pattern.match(master):
            top.shapes(kind_layers[name]).insert(sizes[master].transformed(instance.cplx_trans))
            counts[name] = counts.get(name, 0) + 1
            break
print("layout_image:", ", ".join(f"{count} {name}" for name, count in counts.items()))

# The view reads the annotated layout back from a scratch file next to the picture
scratch = png_path + ".oas"
layout.write(scratch)
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.load_layout(scratch, True)
view.max_hier()

shown = {name: colour for name, _, colour in kinds}
shown.update({"M8": 0xd0a000, "M9": 0x20a040, "M4.PIN": 0xc02020, "M5.PIN": 0xc02020})
patterns = {"M8": 2, "M9": 2}
for layer in view.each_layer():
    name = view.cellview(0).layout().get_info(layer.layer_index()).name
    layer.visible = name in shown
    if name in shown:
        layer.fill_color = shown[name]
        layer.frame_color = shown[name]
        layer.dither_pattern = patterns.get(name, 0)
        layer.transparent = name in patterns
view.zoom_fit()
view.save_image(png_path, 1600, 1200)
