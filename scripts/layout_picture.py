# ------------------------------------------------------------------------------
# layout_picture.py
# PNG of the final GDS for the README
# ------------------------------------------------------------------------------
import sys

import klayout.db as db
import klayout.lay as lay

gds_path, png_path = sys.argv[1], sys.argv[2]

# Routing layers only, drawn transparent over the macros
colours = {
    "68/20": 0x3a86ff,
    "69/20": 0xe76f51,
    "70/20": 0x8338ec,
    "71/20": 0xf4a261,
    "72/20": 0xcccccc,
}

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds_path, True)
view.max_hier()
view.add_missing_layers()

layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    key = f"{node.source_layer}/{node.source_datatype}"
    node.visible = key in colours
    if node.visible:
        node.fill_color = colours[key]
        node.frame_color = colours[key]
        node.dither_pattern = 0
        node.transparent = True
    view.set_layer_properties(layer, node)
    layer.next()

view.zoom_fit()
view.save_image(png_path, 1200, 800)
