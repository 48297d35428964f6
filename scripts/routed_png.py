# ----------------------------------------------------------------------
# routed_png.py
# Small picture of the routed block from its GDS
# ----------------------------------------------------------------------
"""usage: routed_png.py GDS LYP PNG [WIDTH]"""

import os
import re
import sys

import klayout.lay as klay

if len(sys.argv) not in (4, 5):
    sys.exit(__doc__)
gds, layer_properties, picture = sys.argv[1:4]
width = int(sys.argv[4]) if len(sys.argv) == 5 else 1000
for path in (gds, layer_properties):
    if not os.path.isfile(path):
        sys.exit(f"routed_png: missing {path}")

view = klay.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(layer_properties)
view.max_hier()
view.set_config("background-color", "#101018")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# M4 to M7 in flat colours: the lower metals fill the picture at this size,
# and M8 and M9 carry only the grid
colours = {"M4": 0xE04040, "M5": 0x40C040, "M6": 0x4080FF, "M7": 0xE0C040}
pattern = re.compile(r"\b(M[1-9]) drawing")
for layer in view.each_layer():
    found = pattern.search(layer.name)
    metal = found.group(1) if found else None
    layer.visible = metal in colours
    if metal in colours:
        layer.fill_color = colours[metal]
        layer.frame_color = colours[metal]
        layer.dither_pattern = 0

cell = view.cellview(0).layout().top_cell()
box = cell.dbbox()
view.zoom_box(box)
height = int(width * box.height() / box.width())
view.save_image(picture, width, height)
print(f"routed_png: {picture}, {width} x {height}")
