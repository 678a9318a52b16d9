import sys

import pya

# INPUTS
# klayout -zz -rd gds=FILE -rd lyp=FILE -rd image=FILE -r flow/gds_image.py
layout_view = pya.LayoutView()
layout_view.set_config("background-color", "#ffffff")
layout_view.set_config("grid-visible", "false")
layout_view.set_config("text-visible", "false")
cell_view = layout_view.load_layout(gds, 0)
layout_view.load_layer_props(lyp)
layout_view.max_hier()

# LAYERS
# The routing layers M2 to M7 and the cell and macro outlines.
shown = {"M2 drawing", "M3 drawing", "M4 drawing", "M5 drawing", "M6 drawing", "M7 drawing", "BOUNDARY drawing"}
for layer in layout_view.each_layer():
    layer.visible = any(layer.name.endswith(label) for label in shown)

layout_view.zoom_fit()
if not layout_view.save_image(image, 1200, 1550):
    sys.exit("no image written")
