# ============================================================================
# layout_picture.py
# PNG picture of a placed or routed DEF
# ============================================================================
#
# Run with: python3 scripts/layout_picture.py DEF PNG WIDTH LEF...

import sys

import klayout.db as db
import klayout.lay as lay

def_path, png_path, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
lefs = sys.argv[4:]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.read_lef_with_def = False

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(def_path, options, True)
view.max_hier()

# The picture takes the outline's aspect ratio
box = view.active_cellview().cell.dbbox()
height = int(width * box.height() / box.width())
view.resize(width, height)
view.zoom_box(box)
view.save_image(png_path, width, height)
