# ------------------------------------------------------------------------------
# layout_picture.py
# PNG of the final GDS, with spare clusters optionally marked
# ------------------------------------------------------------------------------
import csv
import sys

import klayout.db as db
import klayout.lay as lay

gds_path, png_path = sys.argv[1], sys.argv[2]
spare_path = sys.argv[3] if len(sys.argv) > 3 else None

# Routing layers only, drawn transparent over the macros. With spare
# clusters marked, the routing is drawn pale beneath them.
colours = {
    "68/20": 0x3a86ff,
    "69/20": 0xe76f51,
    "70/20": 0x8338ec,
    "71/20": 0xf4a261,
    "72/20": 0xcccccc,
}
pale = {
    "68/20": 0xc9dcff,
    "69/20": 0xf6d3ca,
    "70/20": 0xd9c7f7,
    "71/20": 0xfbe1c8,
    "72/20": 0xeeeeee,
}
marker_layer = "255/0"
marker_colour = 0xd00000

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds_path, True)
view.max_hier()

# Each cluster as a square of at least 24 um, so that it shows at this scale
if spare_path:
    layout = view.active_cellview().layout()
    top = view.active_cellview().cell
    marker = layout.layer(db.LayerInfo(255, 0))
    clusters = 0
    with open(spare_path) as handle:
        for row in csv.DictReader(handle):
            x0, y0 = float(row["x0_um"]), float(row["y0_um"])
            x1, y1 = float(row["x1_um"]), float(row["y1_um"])
            cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
            half = max(12.0, (x1 - x0) / 2, (y1 - y0) / 2)
            top.shapes(marker).insert(db.DBox(cx - half, cy - half, cx + half, cy + half))
            clusters += 1
    if clusters == 0:
        sys.exit(f"layout_picture: no spare cluster in {spare_path}")
    colours = dict(pale)
    colours[marker_layer] = marker_colour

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
        node.transparent = key != marker_layer
    view.set_layer_properties(layer, node)
    layer.next()

view.zoom_fit()
view.save_image(png_path, 1200, 800)
