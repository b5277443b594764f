# =============================================================================
# layout_picture.py : render a placed or routed DEF to PNG
# =============================================================================
# Run as: klayout -zz -r scripts/layout_picture.py -rd def_file=X.def -rd png=X.png
# With -rd wires=1 the signal wires on M2 to M7 are drawn, one colour a layer,
# over faint cells, and the supply straps are left out.

import glob
import os

import pya

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += [os.path.join(platform, "lef", name + ".lef") for name in ("fakeram_256x64", "fakeram_256x128")]

# Reader setup
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)  # noqa: F821
top = layout.top_cell()

# Instance boxes by kind
cell_layer = layout.layer(100, 0, "cells")
macro_layer = layout.layer(101, 0, "macros")
for inst in top.each_inst():
    name = inst.cell.name
    if name.startswith("fakeram"):
        top.shapes(macro_layer).insert(inst.bbox())
    elif not name.startswith("TAPCELL") and not name.startswith("FILLER"):
        top.shapes(cell_layer).insert(inst.bbox())
die_layer = layout.layer(102, 0, "die")
top.shapes(die_layer).insert(top.bbox())

# Colours
colours = {
    "cells": (0xb8c7d9, 0xb8c7d9),
    "macros": (0x5a6b7d, 0x2b3440),
    "die": (0xffffff, 0x202020),
    "M4.PIN": (0xd9534f, 0xd9534f),
    "M5.PIN": (0xd9534f, 0xd9534f),
    "M9": (0xf0ad4e, 0xf0ad4e),
}
view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
for name in ("M4.PIN", "M5.PIN", "macros", "M9", "cells", "die"):
    for li in layout.layer_indexes():
        info = layout.get_info(li)
        if info.name == name or (name == "M9" and info.layer == 28 and info.datatype == 0):
            node = pya.LayerPropertiesNode()
            node.source = "%d/%d@1" % (info.layer, info.datatype)
            node.fill_color, node.frame_color = colours[name]
            node.dither_pattern = {"M9": 12, "die": 1}.get(name, 0)
            node.transparent = name == "M9"
            view.insert_layer(view.end_layers(), node)
# Signal wires of a routed DEF
if globals().get("wires", "0") == "1":  # noqa: F821
    wire_colours = {"M2": 0xa0cbe8, "M3": 0xffbe7d, "M4": 0x8cd17d, "M5": 0xff9d9a,
                    "M6": 0x86bcb6, "M7": 0xd4a6c8}
    for li in layout.layer_indexes():
        info = layout.get_info(li)
        base, _, purpose = info.name.partition(".")
        print("layer %s" % info.name)
        if base in wire_colours and purpose in ("", "NET"):
            node = pya.LayerPropertiesNode()
            node.source = "%d/%d@1" % (info.layer, info.datatype)
            node.fill_color = node.frame_color = wire_colours[base]
            node.dither_pattern = 0
            node.width = 0
            node.transparent = True
            view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
size = int(globals().get("width", "1000"))  # noqa: F821
view.save_image(png, size, int(size * 0.68))  # noqa: F821
