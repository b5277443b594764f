# =============================================================================
# layout_picture.py : render a placed or routed DEF to PNG
# =============================================================================
# Run as: klayout -zz -r scripts/layout_picture.py -rd def=X.def -rd png=X.png [-rd width=1200]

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
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"

# Layout and view
view = pya.LayoutView()
view.load_layout(def_file, options, True)  # noqa: F821
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()

# Layer colours
for layer in view.each_layer():
    name = layer.source
    layer.visible = True
    layer.fill_color = 0x9e9e9e
    layer.frame_color = 0x7a7a7a
    if "OUTLINE" in name:
        layer.fill_color = 0xd0d0d0
        layer.frame_color = 0x404040
    elif name.startswith("M1") or name.startswith("V"):
        layer.visible = False
    elif name.startswith("M2") or name.startswith("M3"):
        layer.fill_color = 0x4a90d9
    elif name.startswith("M4") or name.startswith("M5"):
        layer.fill_color = 0xd9534f
    elif name.startswith("M6") or name.startswith("M7"):
        layer.fill_color = 0x5cb85c
    else:
        layer.fill_color = 0xf0ad4e
    layer.dither_pattern = 1

size = int(globals().get("width", "1200"))  # noqa: F821
view.save_image(png, size, int(size * 0.7))  # noqa: F821
