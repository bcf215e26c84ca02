# usage: python3 scripts/layout_picture.py LAYOUT OUT.png WIDTH [LEF ...]
# LAYOUT is a GDS, or a DEF read with the LEF files that follow
import os
import sys

import klayout.db as db
import klayout.lay as lay

layout_file, picture, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
lefs = sys.argv[4:]
kit = os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech")

options = db.LoadLayoutOptions()
if layout_file.endswith(".def"):
    config = db.LEFDEFReaderConfiguration()
    config.lef_files = lefs
    config.read_lef_with_def = True
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE (235/0)"
    options.lefdef_config = config

view = lay.LayoutView()
view.load_layout(layout_file, options, True)
view.load_layer_props(os.path.join(kit, "sg13g2.lyp"))
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()

box = view.active_cellview().cell.dbbox()
height = int(width * box.height() / box.width())
view.save_image(picture, width, height)
