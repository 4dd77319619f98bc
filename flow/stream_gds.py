# ------------------------------------------------------------------------------
# stream_gds.py
# Stream the final DEF to GDS with KLayout
# ------------------------------------------------------------------------------
import os
import sys

import klayout.db as db
import klayout.lay as lay

design = "tcspc_backend"
build_dir = os.path.join("build", design)
report_dir = os.path.join(build_dir, "reports")
kit_dir = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref")
platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd")
sram_master = "sky130_sram_2kbyte_1rw1r_32x512_8"

def_file = os.path.join(build_dir, "final.def")
gds_file = os.path.join(build_dir, "final.gds")
picture_file = os.path.join(report_dir, "layout.png")

# The platform's technology file names its LEF relative to the DEF's folder,
# which drops every via when the DEF lies elsewhere; the LEFs are given here
# by absolute path instead.
lef_files = [
    os.path.join(kit_dir, "sky130_fd_sc_hd", "techlef", "sky130_fd_sc_hd__nom.tlef"),
    os.path.join(kit_dir, "sky130_fd_sc_hd", "lef", "sky130_fd_sc_hd.lef"),
    os.path.abspath(os.path.join(build_dir, "runtime", sram_master + ".lef")),
]
cell_gds_files = [
    os.path.join(kit_dir, "sky130_fd_sc_hd", "gds", "sky130_fd_sc_hd.gds"),
    os.path.join(kit_dir, "sky130_sram_macros", "gds", sram_master + ".gds"),
]
for path in lef_files + cell_gds_files + [def_file]:
    if not os.path.isfile(path):
        sys.exit(f"stream_gds: missing {path}")

technology = db.Technology()
technology.load(os.path.join(platform_dir, "sky130hd.lyt"))
options = technology.load_layout_options
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = lef_files

# ==============================================================================
# DEF and cell layouts
# ==============================================================================
layout = db.Layout()
layout.read(def_file, options)
top_index = layout.cell(design).cell_index()

# Cells from the LEF abstracts are emptied and filled from the kit's GDS;
# vias made from the DEF and the LEF stay.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds_files:
    layout.read(path)

# Only the design's own tree goes to the output
output = db.Layout()
output.dbu = layout.dbu
top = output.create_cell(design)
top.copy_tree(layout.cell(design))

empty = [cell.name for cell in output.each_cell() if cell.is_empty()]
orphans = [cell.name for cell in output.each_cell()
           if cell.name != design and cell.parent_cells() == 0]
vias = [cell.name for cell in output.each_cell() if cell.name.startswith("VIA_")]
if empty:
    sys.exit(f"stream_gds: {len(empty)} cells have no layout, e.g. {empty[:5]}")
if orphans:
    sys.exit(f"stream_gds: {len(orphans)} orphan cells, e.g. {orphans[:5]}")
if not vias:
    sys.exit("stream_gds: the layout holds no vias, so the LEF was not read")

# ==============================================================================
# Nitride poly cut gaps
# ==============================================================================

# Some cells' NPC reaches their edge beside a notch in a neighbour's, and the
# abutted shapes leave a gap under the 0.27 um spacing of rule npc.2, which the
# kit's deck asks to merge by hand (o21ai_1 beside and2_0 leaves 0.16 um). Each
# such gap is filled with the box between its two edges in the top cell.
npc_spacing = round(0.27 / output.dbu)
npc_layer = output.layer(95, 20)
npc = db.Region(top.begin_shapes_rec(npc_layer)).merged()
gaps = npc.space_check(npc_spacing, False, db.Metrics.Projection)
for pair in gaps.each():
    box = pair.bbox()
    top.shapes(npc_layer).insert(box)
    print(f"stream_gds: NPC gap filled at {box.left * output.dbu:.3f}, {box.bottom * output.dbu:.3f} "
          f"to {box.right * output.dbu:.3f}, {box.top * output.dbu:.3f}")
npc = db.Region(top.begin_shapes_rec(npc_layer)).merged()
left = npc.space_check(npc_spacing).count() + npc.width_check(npc_spacing).count()
if left:
    sys.exit(f"stream_gds: {left} NPC spacing or width errors after the gap fill")
print(f"stream_gds: {gaps.count()} NPC gaps filled")

output.write(gds_file)
print(f"stream_gds: {gds_file} with {output.cells()} cells, {len(vias)} via cells")

# ==============================================================================
# Layout picture
# ==============================================================================

# Cells and macros without the routing and power grid over them: only the
# diffusion, poly and well layers show
shown = {(64, 20), (65, 20), (66, 20)}
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds_file, True)
view.load_layer_props(os.path.join(platform_dir, "sky130hd.lyp"))
view.max_hier()

# Fill, decap and tap cells cover every free site, so they are hidden
physical = ("sky130_fd_sc_hd__fill_", "sky130_fd_sc_hd__decap_", "sky130_fd_sc_hd__tapvpwrvgnd_")
picture_layout = view.cellview(0).layout()
for cell in picture_layout.each_cell():
    if cell.name.startswith(physical):
        view.hide_cell(cell.cell_index(), 0)
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current()
    if (properties.source_layer, properties.source_datatype) not in shown:
        properties.visible = False
    layers.next()
view.zoom_fit()
view.save_image(picture_file, 1200, 810)
print(f"stream_gds: {picture_file}")
