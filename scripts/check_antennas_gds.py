# ------------------------------------------------------------------------------
# check_antennas_gds.py
# Process antenna ratios measured on the streamed GDS
# ------------------------------------------------------------------------------
import argparse
import os
import re
import sys
import tempfile
import time

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds",     required=True)
parser.add_argument("--top",     required=True)
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--report",  required=True)
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--def-file", default="", help="routed DEF whose net names label the report")
parser.add_argument("--lef",     action="append", default=[], help="LEF read with the DEF")
arguments = parser.parse_args()

# ==============================================================================
# Rules from the technology LEF
# ==============================================================================

# Drawn layers of the kit's GDS, and the LEF layer each stands for
gds_layers = {
    "diff":   (65, 20),
    "poly":   (66, 20),
    "licon1": (66, 44),
    "li1":    (67, 20),
    "mcon":   (67, 44),
    "met1":   (68, 20),
    "via":    (68, 44),
    "met2":   (69, 20),
    "via2":   (69, 44),
    "met3":   (70, 20),
    "via3":   (70, 44),
    "met4":   (71, 20),
    "via4":   (71, 44),
    "met5":   (72, 20),
}
routing_layers = ["li1", "met1", "met2", "met3", "met4", "met5"]
cut_above      = {"li1": "mcon", "met1": "via", "met2": "via2", "met3": "via3", "met4": "via4"}

with open(arguments.tech_lef) as handle:
    lef_text = handle.read()

rules = {}
for block in re.finditer(r"^LAYER\s+(\S+)(.*?)^END\s+\1", lef_text, re.S | re.M):
    name, body = block.group(1), block.group(2)
    thickness = re.search(r"^\s*THICKNESS\s+([\d.]+)\s*;", body, re.M)
    side_pwl  = re.search(r"ANTENNADIFFSIDEAREARATIO\s+PWL\s*\((.*?)\)\s*;", body, re.S)
    area_pwl  = re.search(r"ANTENNADIFFAREARATIO\s+PWL\s*\((.*?)\)\s*;", body, re.S)
    pwl = side_pwl or area_pwl
    if pwl is None:
        continue
    points = [(float(x), float(y)) for x, y in re.findall(r"\(\s*([\d.]+)\s+([\d.]+)\s*\)", pwl.group(1))]
    rules[name] = {
        "kind":      "side" if side_pwl else "area",
        "thickness": float(thickness.group(1)) if thickness else None,
        "points":    points,
    }

for name in routing_layers + list(cut_above.values()):
    rule = rules.get(name)
    if rule is None:
        sys.exit(f"check_antennas_gds: no antenna rule for {name} in {arguments.tech_lef}")
    if rule["kind"] == "side" and rule["thickness"] is None:
        sys.exit(f"check_antennas_gds: no thickness for {name} in {arguments.tech_lef}")
    if len(rule["points"]) < 2:
        sys.exit(f"check_antennas_gds: unread PWL for {name}")


# The limit as an expression of the joined diffusion area 'diff_area', linear
# between the LEF's points and held at the last point's value beyond it
def limit_expression(points):
    text = f"{points[-1][1]!r}"
    for (x0, y0), (x1, y1) in reversed(list(zip(points, points[1:]))):
        slope = (y1 - y0) / (x1 - x0) if x1 > x0 else 0.0
        text = f"(diff_area <= {x1!r} ? {y0!r} + (diff_area - {x0!r}) * {slope!r} : {text})"
    return f"(diff_area <= {points[0][0]!r} ? {points[0][1]!r} : {text})"


# ==============================================================================
# Layout
# ==============================================================================
start = time.time()
layout = db.Layout()
layout.read(arguments.gds)
top = layout.cell(arguments.top)
if top is None:
    sys.exit(f"check_antennas_gds: no cell {arguments.top} in {arguments.gds}")
for name in ["diff", "poly", "licon1", "li1", "met1"]:
    if layout.find_layer(*gds_layers[name]) is None:
        sys.exit(f"check_antennas_gds: no layer {name} {gds_layers[name]} in {arguments.gds}")
layer_index = {name: layout.layer(*number) for name, number in gds_layers.items()}

# Net names from the routed DEF, by the routing shapes each net draws there
def_layout = None
if arguments.def_file:
    options = db.LoadLayoutOptions()
    config  = options.lefdef_config
    config.read_lef_with_def = False
    config.lef_files         = [arguments.tech_lef] + arguments.lef
    config.produce_net_names = True
    config.net_property_name = "net"
    def_layout = db.Layout()
    def_layout.read(arguments.def_file, options)
    def_top = def_layout.cell(arguments.top)
    def_layers = {info.name: def_layout.layer(info) for info in def_layout.layer_infos()}


def net_names(metal_name, region):
    if def_layout is None or metal_name not in def_layers:
        return []
    names = set()
    for polygon in region.each():
        shapes = def_top.begin_shapes_rec_touching(def_layers[metal_name], polygon.bbox().to_dtype(layout.dbu))
        while not shapes.at_end():
            value = shapes.shape().property("net")
            if value is not None:
                names.add(str(value))
            shapes.next()
    return sorted(names)


# ==============================================================================
# Ratios, one extraction per routing layer
# ==============================================================================

# An expression that fails on a net only prints a warning and leaves the net
# out, which would read as a pass. Any such message stops the check.
def evaluate(extraction, primary, secondary, expression):
    sys.stdout.flush()
    sys.stderr.flush()
    saved = {stream: os.dup(stream) for stream in (1, 2)}
    with tempfile.TemporaryFile() as capture:
        for stream in saved:
            os.dup2(capture.fileno(), stream)
        try:
            flagged = extraction.evaluate_nets(primary, secondary, expression)
        finally:
            sys.stdout.flush()
            sys.stderr.flush()
            for stream, copy in saved.items():
                os.dup2(copy, stream)
                os.close(copy)
        capture.seek(0)
        messages = capture.read().decode(errors="replace").strip()
    if messages:
        sys.exit(f"check_antennas_gds: net evaluation failed: {messages[:400]}")
    return flagged


# Each layer is judged with only the layers beneath it joined, as when it is
# etched. A driver's or diode's diffusion counts only once a layer at or
# below the judged one joins it to the gate.
violations = []
counts     = {}
for level, metal_name in enumerate(routing_layers):
    extraction = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, top, []))
    extraction.threads = arguments.threads
    regions = {name: extraction.make_layer(layer_index[name], name) for name in gds_layers}
    gate   = regions["diff"] & regions["poly"]
    source = regions["diff"] - regions["poly"]
    extraction.register(gate,   "gate")
    extraction.register(source, "source")

    # Each layer is joined within itself too. Without it, the pieces into which
    # the extraction cuts a polygon of many points stay apart, and in the kit's
    # a22o_1 the pMOS gates of two inputs then left their pins.
    stack = ["li1", "mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4", "via4", "met5"]
    top_position = stack.index(metal_name)
    conductors = [gate, source, regions["poly"], regions["licon1"]]
    conductors += [regions[name] for name in stack[:top_position + 1]]
    if metal_name in cut_above:
        conductors.append(regions[cut_above[metal_name]])
    for conductor in conductors:
        extraction.connect(conductor)

    extraction.connect(gate, regions["poly"])
    extraction.connect(regions["poly"], regions["licon1"])
    extraction.connect(source, regions["licon1"])
    extraction.connect(regions["licon1"], regions["li1"])
    for lower, upper in zip(stack[:top_position], stack[1:top_position + 1]):
        extraction.connect(regions[lower], regions[upper])
    judged = [metal_name]
    if metal_name in cut_above:
        extraction.connect(regions[metal_name], regions[cut_above[metal_name]])
        judged.append(cut_above[metal_name])
    extraction.extract_netlist()

    for judged_name in judged:
        rule = rules[judged_name]
        if rule["kind"] == "side":
            measure = f"perimeter * {rule['thickness']!r}"
        else:
            measure = "area"
        expression = (
            f"var gate_area = area(gate); var diff_area = area(source); "
            f"var metal = {measure}; "
            f"var limit = {limit_expression(rule['points'])}; "
            f"var ratio = gate_area > 0 ? metal / gate_area : 0; "
            f"put('ratio', ratio); put('limit', limit); put('gate_area', gate_area); "
            f"put('diff_area', diff_area); put('metal', metal); "
            f"put('net', net.cluster_id); "
            f"skip(gate_area <= 0 || ratio <= limit)"
        )
        flagged = evaluate(extraction, regions[judged_name], {"gate": gate, "source": source}, expression)
        by_net = {}
        for polygon in flagged.each():
            key = (polygon.property("net"), polygon.property("ratio"), polygon.property("limit"),
                   polygon.property("gate_area"), polygon.property("diff_area"), polygon.property("metal"))
            if None in key:
                sys.exit(f"check_antennas_gds: a flagged shape on {judged_name} carries no figures")
            by_net.setdefault(key, db.Region()).insert(polygon)
        counts[judged_name] = len(by_net)
        for (net, ratio, limit, gate_area, diff_area, metal), region in by_net.items():
            box = region.bbox()
            violations.append({
                "layer":     judged_name,
                "ratio":     ratio,
                "limit":     limit,
                "gate_area": gate_area,
                "diff_area": diff_area,
                "metal":     metal,
                "box":       (box.left * layout.dbu, box.bottom * layout.dbu, box.right * layout.dbu, box.top * layout.dbu),
                "nets":      net_names(metal_name, region),
            })
    print(f"check_antennas_gds: {metal_name} judged, {time.time() - start:.0f} s", flush=True)

# ==============================================================================
# Report
# ==============================================================================
violations.sort(key=lambda item: item["ratio"] / item["limit"], reverse=True)
os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
with open(arguments.report, "w") as handle:
    handle.write(f"GDS {arguments.gds}, cell {arguments.top}\n")
    handle.write(f"rules {arguments.tech_lef}\n\n")
    handle.write(f"{'layer':<6} {'shapes over the limit':>22}\n")
    for name in routing_layers + list(cut_above.values()):
        handle.write(f"{name:<6} {counts.get(name, 0):>22}\n")
    handle.write(f"\n{'layer':<6} {'ratio':>9} {'limit':>9} {'gate um2':>9} {'diff um2':>9}  "
                 f"{'extent um':<40} net\n")
    for item in violations:
        box = "({:.1f} {:.1f}) ({:.1f} {:.1f})".format(*item["box"])
        handle.write(f"{item['layer']:<6} {item['ratio']:>9.0f} {item['limit']:>9.0f} {item['gate_area']:>9.3f} "
                     f"{item['diff_area']:>9.3f}  {box:<40} {' '.join(item['nets']) or '-'}\n")
    handle.write(f"\nantenna violations {len(violations)}\n")

print(f"check_antennas_gds: {len(violations)} violations, report {arguments.report}")
sys.exit(1 if violations else 0)
