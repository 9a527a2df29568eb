# ----------------------------------------------------------------
# layout_image.py
# PNG of a placed or routed DEF through KLayout
# ----------------------------------------------------------------

import os
import sys

import pya

# klayout -r runs a script without its own folder on the module path.
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import klayout_layout

technology, options = klayout_layout.load_technology(flavours)

# The cell macros name a GDS by FOREIGN. Without mode 1 KLayout leaves
# them as empty ghost cells and draws only their names.
options.lefdef_config.macro_resolution_mode = 1

# ----------------------------------------------------------------
# Picture
# ----------------------------------------------------------------

view = pya.LayoutView()
view.load_layout(layout, options, technology.name)
view.load_layer_props(os.path.join(klayout_layout.platform_dir, "KLayout", "asap7.lyp"))
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("background-color", "#ffffff")
view.max_hier()

# Placed: cell outlines and pins, the straps and the block pins.
# Routed: cell outlines and the routing layers M2 to M6.
if globals().get("style", "placed") == "routed":
    colours = {
        "235/0": 0xb0b0b0,
        "20/0":  0x4a78c8,
        "30/0":  0x30a050,
        "40/0":  0xc050c0,
        "50/0":  0xd03030,
        "60/0":  0xe09020,
    }
else:
    colours = {
        "235/0": 0x9a9a9a,
        "19/0":  0x4a78c8,
        "50/0":  0xd03030,
        "60/0":  0xe09020,
        "50/251": 0x000000,
        "60/251": 0x000000,
    }
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    source = properties.source.split("@")[0]
    properties.visible = source in colours
    if source in colours:
        properties.fill_color = colours[source]
        properties.frame_color = colours[source]
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
view.save_image(image, 1600, 1600)

if not os.path.isfile(image):
    raise RuntimeError("no picture written to " + image)
