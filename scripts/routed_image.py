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
view.set_config("grid-visible", "false")

# Solid colours by layer, upper layers drawn over lower ones, so that the
# long east-west and north-south runs stand out over the dense M2 and M3.
COLOURS = {
    20: 0x9ecae1,
    30: 0xfdae6b,
    40: 0x74c476,
    50: 0xe6550d,
    60: 0x756bb1,
    70: 0xd62728,
    235: 0x000000,
}

layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    number = node.source_layer
    node.visible = number in SHOWN and node.source_datatype == 0
    if node.visible:
        node.fill_color = COLOURS[number]
        node.frame_color = COLOURS[number]
        node.dither_pattern = 1 if number == 235 else 0
        node.transparent = False
    layer.next()

view.max_hier()
view.zoom_fit()

# The die is 1.6 times as wide as it is tall.
view.save_image(image_path, width, int(width / 1.6))
