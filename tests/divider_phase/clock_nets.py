#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# clock_nets.py
# Gated clock nets of named clock gates in a netlist
# ------------------------------------------------------------------------------
import re
import sys

GATE_CELL = re.compile(r"sky130_fd_sc_hd__sdlclkp_\d+\s+(\\\S+|\w+)\s*\((.*?)\);", re.S)
GCLK_PIN  = re.compile(r"\.GCLK\(\s*(\\\S+|[\w\[\]]+)\s*\)")


def plain(name):
    """The name without escapes, as the RTL hierarchy spells it."""
    return name.lstrip("\\").replace("\\", "")


netlist = open(sys.argv[1]).read()
gates = {plain(match.group(1)): match.group(2) for match in GATE_CELL.finditer(netlist)}
for instance in sys.argv[2:]:
    pins = gates.get(instance)
    pin = pins and GCLK_PIN.search(pins)
    if not pin:
        sys.exit(f"clock_nets: no clock gate {instance} with a GCLK net")
    net = pin.group(1)
    # A hierarchical reference to an escaped name needs its closing space
    print(net + " " if net.startswith("\\") else net)
