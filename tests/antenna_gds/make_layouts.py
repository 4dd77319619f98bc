# ------------------------------------------------------------------------------
# make_layouts.py
# Small GDS cases for the GDS antenna check
# ------------------------------------------------------------------------------
import os
import sys

import klayout.db as db

output_dir = sys.argv[1]
os.makedirs(output_dir, exist_ok=True)

layers = {
    "diff": (65, 20), "poly": (66, 20), "licon1": (66, 44), "li1": (67, 20), "mcon": (67, 44),
    "met1": (68, 20), "via":  (68, 44), "met2":   (69, 20), "via2": (69, 44),
    "met3": (70, 20), "via3": (70, 44), "met4":   (71, 20), "via4": (71, 44), "met5": (72, 20),
}
stack = ["met1", "via", "met2", "via2", "met3", "via3", "met4", "via4", "met5"]


def box(cell, layout, name, x0, y0, x1, y1):
    cell.shapes(layout.layer(*layers[name])).insert(db.DBox(x0, y0, x1, y1))


# Pad of a cell pin at (x, y): contact, li1, mcon and met1
def pin_pad(cell, layout, x, y):
    box(cell, layout, "licon1", x - 0.085, y - 0.085, x + 0.085, y + 0.085)
    box(cell, layout, "li1",    x - 0.2,   y - 0.2,   x + 0.2,   y + 0.2)
    box(cell, layout, "mcon",   x - 0.085, y - 0.085, x + 0.085, y + 0.085)
    box(cell, layout, "met1",   x - 0.2,   y - 0.2,   x + 0.2,   y + 0.2)


# Gate of 0.15 by 0.5 um (0.075 um2), its pin at (0.475, 1.0)
def gate_cell(layout):
    cell = layout.create_cell("GATE")
    box(cell, layout, "diff", 0.0, 0.0, 1.0, 0.5)
    box(cell, layout, "poly", 0.4, -0.2, 0.55, 1.2)
    box(cell, layout, "poly", 0.275, 0.8, 0.675, 1.2)
    pin_pad(cell, layout, 0.475, 1.0)
    return cell


# The same gate with its poly bent to the pin at (4.075, 1.0) in one polygon
# of 28 points, which the extraction cuts into three pieces
def bent_gate_cell(layout):
    cell = layout.create_cell("BENT_GATE")
    box(cell, layout, "diff", 0.0, 0.0, 1.0, 0.5)
    points, x, y = zigzag(0.475, 1.0)
    points[0] = db.DPoint(0.475, -0.2)
    cell.shapes(layout.layer(*layers["poly"])).insert(db.DPath(points, 0.15).polygon())
    box(cell, layout, "poly", x - 0.2, y - 0.2, x + 0.2, y + 0.2)
    pin_pad(cell, layout, x, y)
    return cell


# Diode of 0.87 by 0.5 um (0.435 um2), its pin at (0.435, 0.25)
def diode_cell(layout):
    cell = layout.create_cell("DIODE")
    box(cell, layout, "diff", 0.0, 0.0, 0.87, 0.5)
    pin_pad(cell, layout, 0.435, 0.25)
    return cell


# Zigzag of 28 points from (x, y), six steps of 0.6 um; returns its end
def zigzag(x, y):
    points = [db.DPoint(x, y - 0.6), db.DPoint(x, y)]
    for step in range(6):
        x += 0.6
        points.append(db.DPoint(x, y))
        y += 0.6 if step % 2 == 0 else -0.6
        points.append(db.DPoint(x, y))
    return points, x, y


# The same diode with its li1 bent to the pin at (4.035, 0.85) in one polygon
# of 28 points, which the extraction cuts into three pieces
def bent_diode_cell(layout):
    cell = layout.create_cell("BENT_DIODE")
    box(cell, layout, "diff",   0.0,  0.0,   0.87, 0.5)
    box(cell, layout, "licon1", 0.35, 0.165, 0.52, 0.335)
    points, x, y = zigzag(0.435, 0.85)
    cell.shapes(layout.layer(*layers["li1"])).insert(db.DPath(points, 0.17).polygon())
    box(cell, layout, "li1",    x - 0.2,   y - 0.2,   x + 0.2,   y + 0.2)
    box(cell, layout, "mcon",   x - 0.085, y - 0.085, x + 0.085, y + 0.085)
    box(cell, layout, "met1",   x - 0.2,   y - 0.2,   x + 0.2,   y + 0.2)
    return cell


# Vias and pads from met1 up to the named layer at (x, y)
def via_stack(cell, layout, x, y, up_to):
    for name in stack[1:stack.index(up_to) + 1]:
        half = 0.1 if name.startswith("via") else 0.4
        box(cell, layout, name, x - half, y - half, x + half, y + half)


def write_case(name, wire_length, diode, bent=False):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("case")
    gate = bent_gate_cell(layout) if bent else gate_cell(layout)
    top.insert(db.DCellInstArray(gate.cell_index(), db.DTrans(0.0, 0.0)))
    gate_x, gate_y = (4.075, 1.0) if bent else (0.475, 1.0)
    via_stack(top, layout, gate_x, gate_y, "met4")
    box(top, layout, "met4", gate_x - 0.15, gate_y - 0.15, gate_x + wire_length, gate_y + 0.15)

    diode_x, diode_y = 5.0, 5.0
    if diode in ("met1", "met5"):
        cell = diode_cell(layout)
        top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(diode_x - 0.435, diode_y - 0.25)))
    elif diode == "bent_met1":
        cell = bent_diode_cell(layout)
        top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(diode_x - 0.435, diode_y - 0.25)))
        diode_x, diode_y = diode_x + 3.6, diode_y + 0.6

    # The diode joins the gate on met1, or only on met5
    if diode in ("met1", "bent_met1"):
        box(top, layout, "met1", gate_x - 0.2, gate_y - 0.2, diode_x + 0.2, diode_y + 0.2)
    elif diode == "met5":
        via_stack(top, layout, gate_x, gate_y, "met5")
        via_stack(top, layout, diode_x, diode_y, "met5")
        box(top, layout, "met5", gate_x - 0.8, gate_y - 0.8, diode_x + 0.8, diode_y + 0.8)
    layout.write(os.path.join(output_dir, name + ".gds"))


# ==============================================================================
# Cases
# ==============================================================================

# A met4 wire of 100 um and its via pad have a side area of 162 um2 over a
# gate of 0.075 um2, a ratio of 2159: over the limit of 400 with no
# diffusion joined, under 2774 with the diode joined on met1.
write_case("long_wire",         1000.0, "none")
write_case("diode_on_met1",      100.0, "met1")
write_case("diode_on_met5",      100.0, "met5")
write_case("short_wire",          10.0, "none")
write_case("diode_long_wire",   1000.0, "met1")

# A gate or diode reached through a polygon of many points must stay joined to
# its pin: the long wire still fails on the bent gate, and the bent diode still
# passes the 100 um wire.
write_case("bent_gate_wire",    1000.0, "none", bent=True)
write_case("bent_diode",         100.0, "bent_met1")
