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
top = layout.top_cell()

# PICTURE LAYERS
# Each instance becomes a box on a layer of its kind, and the signal wires below M6 a faint layer, so that the
# supply straps and the abstracts' obstructions stay out of the picture
picture = pya.Layout()
picture.dbu = layout.dbu
canvas = picture.create_cell("PICTURE")
kinds = {
    "wire": ("#d9d9d9", 1),
    "cell": ("#636363", 2),
    "memory": ("#f16913", 3),
    "partition": ("#6baed6", 4),
}
layers = {name: picture.layer(number, 0) for name, (color, number) in kinds.items()}

for name in ("M2", "M3", "M4", "M5"):
    index = layout.find_layer(pya.LayerInfo(name))
    if index is not None:
        canvas.shapes(layers["wire"]).insert(top.shapes(index))

for instance in top.each_inst():
    master = layout.cell(instance.cell_index)
    if master.name.startswith("urpf_"):
        kind = "partition"
    elif master.name.startswith("fake"):
        kind = "memory"
    elif master.name.startswith(("FILLER", "TAPCELL", "DECAP")):
        continue
    else:
        kind = "cell"
    canvas.shapes(layers[kind]).insert(instance.bbox())

# VIEW
view = pya.LayoutView()
view.show_layout(picture, False)
view.clear_layers()
for name, (color, number) in kinds.items():
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.name = name
    node.fill_color = int(color[1:], 16)
    node.frame_color = int(color[1:], 16) if name in ("wire", "cell") else 0x404040
    node.dither_pattern = 0
    node.width = 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
box = canvas.dbbox()
height = int(arguments.width * box.height() / box.width()) + 1
view.save_image(arguments.out, arguments.width, max(height, 100))
