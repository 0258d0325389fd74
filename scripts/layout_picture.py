#!/usr/bin/env python3
import os
import sys

import klayout.db as db
import klayout.lay as lay

# small pictures of a placed or routed DEF for runs/ and the README
def_path, image_path, size = sys.argv[1], sys.argv[2], int(sys.argv[3])

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = os.environ["LEF_FILES"].split()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(def_path, options, True)
view.load_layer_props(os.environ["IMAGE_LAYERS"])
view.max_hier()
view.zoom_fit()
view.save_image(image_path, size, size)
