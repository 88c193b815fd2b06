"""Draws a placed or routed design as a PNG from its DEF and LEF files, for the README."""

import os
import types

import pya

# KLayout passes no command line to a script, so the settings come from the environment
arguments = types.SimpleNamespace(
    def_file=os.environ["PICTURE_DEF"],
    lef=os.environ["PICTURE_LEF"].split(),
    out=os.environ["PICTURE_PNG"],
    width=int(os.environ.get("PICTURE_WIDTH", "900")),
)

# LAYOUT
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = arguments.lef
options.lefdef_config.macro_resolution_mode = 1
layout = pya.Layout()
layout.read(arguments.def_file, options)

# VIEW
view = pya.LayoutView()
view.load_layout(arguments.def_file, options, True)
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
cell_box = layout.top_cell().dbbox()
height = int(arguments.width * cell_box.height() / cell_box.width()) + 1
view.save_image(arguments.out, arguments.width, max(height, 100))
