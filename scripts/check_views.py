# ------------------------------------------------------------------------------
# check_views.py
# Layout, abstract, netlist and constraint views of the hand-off
# ------------------------------------------------------------------------------
import os
import re
import sys

import klayout.db as db

design = "tcspc_backend"
view_dir = os.environ.get("VIEW_DIR", os.path.join("build", design, "views"))
sram_master = "sky130_sram_2kbyte_1rw1r_32x512_8"
signal_layers = ["met1", "met2", "met3", "met4"]
supply_layer = "met5"

failures = []


def verdict(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'} views {name}: {detail}")
    if not passed:
        failures.append(name)


def expected_side(name):
    if re.match(r"lane_", name):
        return "south"
    if re.match(r"rd_", name):
        return "east"
    if re.match(r"(cfg_|clk_cfg$|rst_cfg_n$)", name):
        return "north"
    return "west"


def read(name):
    path = os.path.join(view_dir, name)
    if not os.path.isfile(path):
        verdict(name, False, "missing")
        return None
    with open(path) as handle:
        return handle.read()


# ==============================================================================
# Abstract
# ==============================================================================
lef = read(f"{design}.lef")
if lef is not None:
    width, height = map(float, re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", lef).groups())
    pins = re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", lef, re.S | re.M)
    wrong = []
    sides = {}
    supplies = {}
    for name, body in pins:
        use = re.search(r"USE (\w+)", body).group(1)
        layers = set(re.findall(r"LAYER (\S+) ;", body))
        if use in ("POWER", "GROUND"):
            supplies[name] = layers
            continue
        rects = [tuple(map(float, rect)) for rect in re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", body)]
        if len(layers) != 1 or not layers <= set(signal_layers) or not rects:
            wrong.append(f"{name} on {sorted(layers)}")
            continue
        x0, y0, x1, y1 = rects[0]
        touching = {"west": x0 <= 0.0, "east": x1 >= width, "south": y0 <= 0.0, "north": y1 >= height}
        side = next((edge for edge, hit in touching.items() if hit), "inside")
        if side != expected_side(name):
            wrong.append(f"{name} {side} (expected {expected_side(name)})")
        key = f"{side} {layers.pop()}"
        sides[key] = sides.get(key, 0) + 1
    summary = ", ".join(f"{count} {key}" for key, count in sorted(sides.items()))
    verdict("lef_pins", not wrong and len(pins) > 0, f"{len(pins) - len(supplies)} signal pins: {summary} {wrong[:5]}")

    good_supplies = sorted(supplies) == ["VGND", "VPWR"] and all(layers == {supply_layer} for layers in supplies.values())
    verdict("lef_supplies", good_supplies, ", ".join(f"{name} on {sorted(layers)}" for name, layers in sorted(supplies.items())))

    obstruction = re.search(r"^  OBS\n(.*?)^  END", lef, re.S | re.M)
    blocked = set(re.findall(r"LAYER (\S+) ;", obstruction.group(1))) if obstruction else set()
    routing = {layer for layer in blocked if layer.startswith("met")}
    verdict("lef_obstructions", routing == set(signal_layers), f"routing layers blocked {sorted(routing)}")

# ==============================================================================
# Layout
# ==============================================================================
gds_path = os.path.join(view_dir, f"{design}.gds")
if os.path.isfile(gds_path):
    layout = db.Layout()
    layout.read(gds_path)
    top = layout.cell(design)
    macro = layout.cell(sram_master)
    placed = 0
    if top is not None and macro is not None:
        placed = sum(1 for instance in top.each_inst() if instance.cell_index == macro.cell_index())

    # An abstract has no device layers, so diffusion and poly inside the
    # macro show that its own layout was merged
    device_layers = {"diff": (65, 20), "poly": (66, 20)}
    drawn = []
    if macro is not None:
        for name, (number, datatype) in device_layers.items():
            index = layout.find_layer(number, datatype)
            if index is not None and not macro.begin_shapes_rec(index).at_end():
                drawn.append(name)
    verdict("gds_macros", top is not None and placed == 10 and len(drawn) == len(device_layers),
            f"{placed} {sram_master} placed, with {' and '.join(drawn) or 'no device layers'} drawn in the macro")
else:
    verdict("gds_macros", False, f"{gds_path} missing")

# ==============================================================================
# Netlists and constraints
# ==============================================================================
plain = read(f"{design}.v")
powered = read(f"{design}_power.v")
if plain is not None and powered is not None:
    verdict("netlists", "VPWR" not in plain and ".VPWR(VPWR)" in powered,
            "without supply pins, and with them on every cell")

for mode in ("func", "shift"):
    sdc = read(f"{design}_{mode}.sdc")
    if sdc is None:
        continue
    delays = len(re.findall(r"^set_(?:input|output)_delay ", sdc, re.M))
    clocks = re.findall(r"^create_(?:generated_)?clock -name (\S+)", sdc, re.M)
    verdict(f"sdc_{mode}", delays > 0 and "clk_main" in clocks,
            f"clocks {' '.join(clocks)}, {delays} port delays")

print(f"views: {len(failures)} failed" + (f" ({' '.join(failures)})" if failures else ""))
sys.exit(1 if failures else 0)
