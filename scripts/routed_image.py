# ============================================================================
# routed_image.py
# Picture of the routed layout from its GDS
# ============================================================================

import sys

import klayout.lay as lay

gds_path, layer_props, image_path = sys.argv[1], sys.argv[2], sys.argv[3]
width = int(sys.argv[4]) if len(sys.argv) > 4 else 960

# Signal layers M2 to M7 and the die outline, by GDS layer number. Cell
# interiors, M1 and the M8 and M9 straps would hide the routing.
SHOWN = {20, 30, 40, 50, 60, 70, 235}

view = lay.LayoutView()
view.load_layout(gds_path)
view.load_layer_props(layer_props)
view.set_config("background-color", "#ffffff")

layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    node.visible = node.source_layer in SHOWN and node.source_datatype == 0
    layer.next()

view.max_hier()
view.zoom_fit()

# The die is 1.6 times as wide as it is tall.
view.save_image(image_path, width, int(width / 1.6))
