#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# scan_chains.py
# Scan chains and reset nets traced from a netlist
# ------------------------------------------------------------------------------
import argparse
import re
import sys

CHAIN_COUNT   = 16
OUTPUT_PINS   = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO"}
RESET_PINS    = {"RESET_B", "SET_B"}
BUFFER_CELL   = re.compile(r"^sky130_fd_sc_hd__(buf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$")
INVERTER_CELL = re.compile(r"^sky130_fd_sc_hd__(inv|clkinv)_\d+$")
AND_CELL      = re.compile(r"^sky130_fd_sc_hd__and2_\d+$")
SCAN_FLOP     = re.compile(r"^sky130_fd_sc_hd__sdf\w+_\d+$")
PLAIN_FLOP    = re.compile(r"^sky130_fd_sc_hd__df\w+_\d+$")
IDENTIFIER    = r"(\\\S+(?:\s|$)|[A-Za-z_][A-Za-z0-9_$]*(?:\s*\[\d+\])?)"


def fail(message):
    print(f"scan_chains: error: {message}", file=sys.stderr)
    sys.exit(1)


def clean(name):
    """One spelling per net: escaped names lose the backslash and the space."""
    name = name.strip()
    if name.startswith("\\"):
        return name[1:].strip()
    return re.sub(r"\s+", "", name)


SPELLING = {}


def reference(name):
    """Hierarchical reference to a net of the device, spelled as the netlist
    spells it; an escaped name keeps its closing space."""
    spelling = SPELLING.get(name, name)
    if spelling.startswith("\\"):
        return "dut." + spelling + " "
    return "dut." + spelling


# ==============================================================================
# Netlist
# ==============================================================================

def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]

    aliases = {}
    instances = []
    for statement in re.split(r";", body):
        statement = statement.strip()
        if not statement:
            continue
        assign = re.fullmatch(r"assign\s+" + IDENTIFIER + r"\s*=\s*" + IDENTIFIER, statement, flags=re.S)
        if assign:
            aliases[clean(assign.group(1))] = clean(assign.group(2))
            continue
        if re.match(r"(input|output|inout|wire|reg|supply0|supply1)\b", statement):
            continue
        match = re.fullmatch(r"(\S+)\s+" + IDENTIFIER + r"\s*\((.*)\)", statement, flags=re.S)
        if not match:
            fail(f"unparsed statement: {statement[:120]}")
        cell = match.group(1)
        name = clean(match.group(2))
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(" + IDENTIFIER[1:-1] + r"|1'b[01])?\s*\)",
                                   match.group(3)):
            if net:
                pins[pin] = clean(net)
                SPELLING.setdefault(pins[pin], net.strip())
        instances.append((cell, name, pins))
    return instances, aliases


def root(net, aliases):
    seen = set()
    while net in aliases and net not in seen:
        seen.add(net)
        net = aliases[net]
    return net


# ==============================================================================
# Chains
# ==============================================================================

def trace_chains(instances, aliases):
    loads = {}
    drivers = {}
    for cell, name, pins in instances:
        for pin, net in pins.items():
            net = root(net, aliases)
            if pin in OUTPUT_PINS:
                drivers[net] = (cell, name, pin)
            else:
                loads.setdefault(net, []).append((cell, name, pin))
    by_name = {name: (cell, pins) for cell, name, pins in instances}
    port_of = {}
    for index in range(CHAIN_COUNT):
        port_of.setdefault(root(f"scan_out[{index}]", aliases), []).append(index)

    # Spare flops join no chain until a metal change uses one
    scan_flops = {name for cell, name, pins in instances
                  if SCAN_FLOP.match(cell) and not name.startswith("spare_")}
    plain_flops = [name for cell, name, pins in instances if PLAIN_FLOP.match(cell)]
    if plain_flops:
        fail(f"{len(plain_flops)} flops without scan, first {plain_flops[0]}")
    if not scan_flops:
        fail("no scan flops in the netlist")

    # A net driven from the scan_en port through buffers only
    def from_scan_enable(net):
        for _ in range(16):
            if net == root("scan_en", aliases):
                return True
            driver = drivers.get(net)
            if driver is None or not BUFFER_CELL.match(driver[0]):
                return False
            net = root(by_name[driver[1]][1]["A"], aliases)
        return False

    chains = []
    visited = set()
    for index in range(CHAIN_COUNT):
        net = root(f"scan_in[{index}]", aliases)
        inverted = False
        members = []
        while True:
            # Walk the buffers and inverters of this net to the next SCD pin or
            # to a scan_out port
            targets = []
            frontier = [(net, inverted)]
            while frontier:
                current, polarity = frontier.pop()
                for port in port_of.get(current, []):
                    targets.append(("port", port, polarity))
                for cell, name, pin in loads.get(current, []):
                    if pin == "SCD":
                        targets.append(("flop", name, polarity))
                    elif BUFFER_CELL.match(cell) and pin == "A":
                        frontier.append((root(by_name[name][1]["X"], aliases), polarity))
                    elif INVERTER_CELL.match(cell) and pin == "A":
                        frontier.append((root(by_name[name][1]["Y"], aliases), not polarity))
                    elif AND_CELL.match(cell) and pin in ("A", "B"):
                        # The chain output gate, open only while scan_en is 1
                        other = root(by_name[name][1]["B" if pin == "A" else "A"], aliases)
                        if from_scan_enable(other):
                            frontier.append((root(by_name[name][1]["X"], aliases), polarity))
            flops = [target for target in targets if target[0] == "flop"]
            ports = [target for target in targets if target[0] == "port"]
            if len(flops) > 1:
                fail(f"chain {index} forks after {len(members)} flops")
            if flops:
                name = flops[0][1]
                if name in visited:
                    fail(f"chain {index} reaches {name}, which is already on a chain")
                visited.add(name)
                members.append(name)
                inverted = flops[0][2]
                net = root(by_name[name][1].get("Q", ""), aliases)
                if not net:
                    fail(f"scan flop {name} has no Q net")
                continue
            if len(ports) != 1 or ports[0][1] != index:
                found = ", ".join(f"scan_out[{port[1]}]" for port in ports) or "nothing"
                fail(f"chain {index} ends at {found} after {len(members)} flops")
            inverted = ports[0][2]
            break
        if not members:
            fail(f"chain {index} holds no flop")
        chains.append((members, inverted))

    left_out = scan_flops - visited
    if left_out:
        fail(f"{len(left_out)} scan flops on no chain, first {sorted(left_out)[0]}")
    return chains, len(scan_flops)


# ==============================================================================
# Reset nets
# ==============================================================================

def reset_nets(instances, aliases):
    """Every net on an asynchronous reset or set pin of a flop other than a
    spare, and the two reset
    outputs of clock_reset: the output of the one gate that the last
    synchronizer stage feeds, or that stage's own net if it feeds reset pins
    directly."""
    tie_nets = {root(pins["LO"], aliases) for cell, name, pins in instances
                if cell.startswith("sky130_fd_sc_hd__conb_") and "LO" in pins}
    nets = set()
    held_spares = 0
    for cell, name, pins in instances:
        for pin in RESET_PINS & pins.keys():
            net = root(pins[pin], aliases)
            # Spare flops join no chain and are held in reset by their
            # cluster's tie, which a metal change reconnects
            if name.startswith("spare_"):
                if net not in tie_nets:
                    fail(f"spare flop {name} has {pin} on {net}, not on a tie")
                held_spares += 1
                continue
            nets.add(net)

    outputs = {}
    for label, source in (("main_reset_n", "u_clock_reset.main_reset_sync_n"),
                          ("ring_reset_n", "u_clock_reset.ring_reset_sync_n")):
        source = root(source, aliases)
        gates = []
        for cell, name, pins in instances:
            if SCAN_FLOP.match(cell) or PLAIN_FLOP.match(cell):
                continue
            # A buffer here carries the stage to its scan successor, not a reset
            if BUFFER_CELL.match(cell):
                continue
            if any(root(net, aliases) == source for pin, net in pins.items() if pin not in OUTPUT_PINS):
                gates += [root(net, aliases) for pin, net in pins.items() if pin in OUTPUT_PINS]
        if len(gates) > 1:
            fail(f"{label}: {source} feeds {len(gates)} gates")
        if not gates and source not in nets:
            fail(f"{label}: no net {source}, or it reaches no reset pin")
        outputs[label] = gates[0] if gates else source
        nets.add(outputs[label])
    return sorted(nets), outputs, held_spares


# ==============================================================================
# Include file
# ==============================================================================

def write_include(path, chains, flop_count, nets, outputs):
    lengths = [len(members) for members, inverted in chains]
    with open(path, "w") as handle:
        handle.write("// Written by tests/scan_flush/scan_chains.py from the netlist\n")
        handle.write(f"localparam int SCAN_FLOPS      = {flop_count};\n")
        handle.write(f"localparam int MAXIMUM_LENGTH  = {max(lengths)};\n")
        handle.write(f"localparam int RESET_NET_COUNT = {len(nets)};\n\n")
        handle.write("function automatic int chain_length(input int chain);\n  case (chain)\n")
        for index, length in enumerate(lengths):
            handle.write(f"    {index:2d}: return {length};\n")
        handle.write("    default: return 0;\n  endcase\nendfunction\n\n")
        handle.write("function automatic bit chain_inverted(input int chain);\n  case (chain)\n")
        for index, (members, inverted) in enumerate(chains):
            handle.write(f"    {index:2d}: return 1'b{int(inverted)};\n")
        handle.write("    default: return 1'b0;\n  endcase\nendfunction\n\n")
        handle.write("function automatic string reset_net_name(input int index);\n  case (index)\n")
        for index, net in enumerate(nets):
            handle.write(f"    {index}: return \"{net}\";\n")
        handle.write("    default: return \"\";\n  endcase\nendfunction\n\n")
        handle.write(f"localparam string MAIN_RESET_NET = \"{outputs['main_reset_n']}\";\n")
        handle.write(f"localparam string RING_RESET_NET = \"{outputs['ring_reset_n']}\";\n")
        handle.write(f"localparam int    MAIN_RESET_INDEX = {nets.index(outputs['main_reset_n'])};\n")
        handle.write(f"localparam int    RING_RESET_INDEX = {nets.index(outputs['ring_reset_n'])};\n\n")
        handle.write(f"wire [{len(nets) - 1}:0] reset_nets = {{\n")
        references = [f"  {reference(net)}" for net in reversed(nets)]
        handle.write(",\n".join(references) + "\n};\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("include")
    arguments = parser.parse_args()

    instances, aliases = read_netlist(arguments.netlist)
    chains, flop_count = trace_chains(instances, aliases)
    nets, outputs, held_spares = reset_nets(instances, aliases)
    write_include(arguments.include, chains, flop_count, nets, outputs)

    lengths = [len(members) for members, inverted in chains]
    print(f"scan_chains: {flop_count} scan flops in {len(chains)} chains of "
          f"{min(lengths)} to {max(lengths)}, {len(nets)} reset nets, "
          f"{held_spares} spare flop reset pins on their ties, "
          f"main_reset_n is {outputs['main_reset_n']}, ring_reset_n is {outputs['ring_reset_n']}")
    for index, (members, inverted) in enumerate(chains):
        print(f"chain {index:2d}: {len(members):5d} flops{' inverted' if inverted else ''}, "
              f"first {members[0]}, last {members[-1]}")


if __name__ == "__main__":
    main()
