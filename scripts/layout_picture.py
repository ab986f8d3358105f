# ============================================================================
# layout_picture.py
# PNG picture of a routed DEF by cell class and layer
# ============================================================================
#
# Run with: python3 scripts/layout_picture.py DEF PNG WIDTH LEF...

import os
import sys

import klayout.db as db
import klayout.lay as lay

def_path, png_path, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
# The reader takes a relative LEF path from the DEF's folder
lefs = [os.path.abspath(path) for path in sys.argv[4:]]

# Cell outlines and signal wires, without the power grid
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_special_routing = False
config.produce_via_geometry = False
config.produce_lef_pins = False
config.produce_obstructions = False

design = db.Layout()
design.read(def_path, options)
top = design.top_cell()

# Picture layers from the bottom up. Local wires on M1 to M3 lie under the
# cells, since at this scale they would cover every cell they connect.
STYLES = [("decap",     0xf1eee6),
          ("M1",        0x8c564b),
          ("M2",        0x1f77b4),
          ("M3",        0x2ca02c),
          ("cell",      0xc9a227),
          ("SRAM",      0x8c8c8c),
          ("partition", 0xd5dde8),
          ("M4",        0xd62728),
          ("M5",        0x9467bd),
          ("M6",        0x17becf),
          ("M7",        0xe377c2),
          ("outline",   0x1b2a41),
          ("key",       0x000000)]

picture = db.Layout()
picture.dbu = design.dbu
canvas = picture.create_cell(top.name)
layers = {name: picture.layer(number + 1, 0) for number, (name, color) in enumerate(STYLES)}

# Instances by class of their master. Any other block taller than a few
# rows is a partition.
for instance in top.each_inst():
    master = design.cell(instance.cell_index)
    if master.name.startswith("VIA"):
        continue
    if master.bbox().empty():
        sys.exit(f"layout_picture: no LEF macro {master.name}")
    if master.name.startswith(("TAPCELL", "FILLER", "DECAP")):
        role = "decap"
    elif master.name.startswith("fake"):
        role = "SRAM"
    elif master.dbbox().height() > 1.0:
        role = "partition"
    else:
        role = "cell"
    canvas.shapes(layers[role]).insert(instance.bbox())
    if role in ("SRAM", "partition"):
        canvas.shapes(layers["outline"]).insert(instance.bbox())

for name in layers:
    source = design.find_layer(db.LayerInfo(name))
    if name.startswith("M") and source is not None:
        canvas.shapes(layers[name]).insert(top.shapes(source))

# Key below the die
die = top.dbbox()
size = 0.014 * die.width()
font = db.TextGenerator.default_generator()
x = die.left
for name, color in STYLES[:-2]:
    swatch = db.DBox(x, die.bottom - 1.6 * size, x + size, die.bottom - 0.6 * size)
    canvas.shapes(layers[name]).insert(swatch)
    canvas.shapes(layers["outline"]).insert(swatch)
    label = font.text(name, picture.dbu, size / font.dheight())
    label.move(int((x + 1.5 * size) / picture.dbu), int((die.bottom - 1.6 * size) / picture.dbu))
    canvas.shapes(layers["key"]).insert(label)
    x += label.bbox().width() * picture.dbu + 3.5 * size
box = db.DBox(die.left, die.bottom - 2.2 * size, die.right, die.top)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
for number, (name, color) in enumerate(STYLES):
    node = lay.LayerPropertiesNode()
    node.source = f"{number + 1}/0@1"
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 1 if name == "outline" else 0
    node.width = 4 if name == "outline" else 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()

# Each pixel averages a 3 x 3 oversampled grid, so dense wiring shades by
# layer and a single wire still shows as a thin line
height = int(width * box.height() / box.width())
view.save_image_with_options(png_path, width, height, 1, 3, 0, box, False)
