# ------------------------------------------------------------------------------
# patch_cones.py
# Changed registers and their fan-in cones between two netlists
# ------------------------------------------------------------------------------
import argparse
import hashlib
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True, help="synthesized netlist of the base")
parser.add_argument("--base-final", required=True, help="final netlist of the base")
parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
parser.add_argument("--liberty", required=True, help="cell library, for pin directions")
parser.add_argument("--lef", action="append", default=[], help="macro abstract, for its pin directions")
parser.add_argument("--tcl", required=True, help="patch data for patch.tcl")
parser.add_argument("--report", required=True)
arguments = parser.parse_args()


# ==============================================================================
# Liberty
# ==============================================================================

# Pin directions and output functions of every cell, and which cells hold
# state. A cell that the library does not hold (an SRAM) counts as holding
# state.
def read_liberty(path):
    directions = defaultdict(dict)
    functions = defaultdict(dict)
    stateful = set()
    cell = None
    pin = None
    cell_pattern = re.compile(r'^\s*cell\s*\(\s*"?([^")]+)"?\s*\)')
    pin_pattern = re.compile(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)')
    direction_pattern = re.compile(r'^\s*direction\s*:\s*"?(\w+)"?')
    function_pattern = re.compile(r'^\s*function\s*:\s*"([^"]*)"')
    state_pattern = re.compile(r'^\s*(ff|latch|statetable|clock_gating_integrated_cell)\b')
    with open(path) as handle:
        for line in handle:
            match = cell_pattern.match(line)
            if match:
                cell = match.group(1)
                pin = None
                continue
            match = pin_pattern.match(line)
            if match:
                pin = match.group(1)
                continue
            match = direction_pattern.match(line)
            if match and cell and pin:
                directions[cell][pin] = match.group(1)
                continue
            match = function_pattern.match(line)
            if match and cell and pin:
                functions[cell][pin] = match.group(1)
                continue
            if cell and state_pattern.match(line):
                stateful.add(cell)
    return directions, functions, stateful


directions, functions, stateful = read_liberty(arguments.liberty)


# Macro pins, whose buses the netlist names bit by bit
macro_directions = defaultdict(dict)
for path in arguments.lef:
    macro = None
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif len(words) >= 2 and words[0] == "PIN" and macro:
                pin = words[1]
            elif len(words) >= 2 and words[0] == "DIRECTION" and macro and pin:
                macro_directions[macro][pin] = words[1].lower()


# ==============================================================================
# Netlist
# ==============================================================================

token = r'(?:\\\S+|[A-Za-z_][\w$]*)'
net_pattern = re.compile(r'(' + token + r')\s*(\[\d+\])?')
instance_pattern = re.compile(r'^\s*(' + token + r')\s+(' + token + r')\s*\($')
pin_pattern = re.compile(r'^\s*\.(\w+)\((.*)\),?$')
port_pattern = re.compile(r'^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(' + token + r')\s*;')


def net_name(text):
    text = text.strip()
    if re.fullmatch(r"\d+'[bh][01]", text):
        return "const:" + text[-1]
    match = net_pattern.fullmatch(text)
    if not match:
        raise ValueError("unparsed net '%s'" % text)
    name = match.group(1)
    if name.startswith("\\"):
        name = name[1:]
    return name + (match.group(2) or "")


def split_concatenation(text):
    text = text.strip()
    if not text.startswith("{"):
        return [text]
    return [part for part in re.split(r",\s*", text[1:-1].strip())]


def read_netlist(path):
    instances = {}
    inputs = set()
    outputs = set()
    current = None
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            match = port_pattern.match(line)
            if match:
                kind, high, low, name = match.groups()
                name = name.lstrip("\\")
                bits = [name] if high is None else ["%s[%d]" % (name, i) for i in range(int(low), int(high) + 1)]
                (inputs if kind == "input" else outputs).update(bits)
                continue
            if current is None:
                match = instance_pattern.match(line)
                if match and match.group(1) not in ("module", "input", "output", "wire"):
                    current = (match.group(2).lstrip("\\"), match.group(1), {})
                continue
            if line.strip() == ");":
                instances[current[0]] = (current[1], current[2])
                current = None
                continue
            match = pin_pattern.match(line)
            if not match:
                raise ValueError("%s: unparsed pin line '%s'" % (path, line))
            pin, expression = match.groups()
            parts = split_concatenation(expression)
            if len(parts) == 1:
                current[2][pin] = net_name(parts[0])
            else:
                for index, part in enumerate(reversed(parts)):
                    current[2]["%s[%d]" % (pin, index)] = net_name(part)
    if current is not None:
        raise ValueError("%s: instance %s not closed" % (path, current[0]))
    return instances, inputs, outputs


def pin_direction(master, pin):
    base_pin = pin.split("[")[0]
    if master in directions and base_pin in directions[master]:
        return directions[master][base_pin]
    if master in macro_directions:
        if pin not in macro_directions[master]:
            raise ValueError("no pin %s on %s" % (pin, master))
        return macro_directions[master][pin]
    return None


class Netlist:
    def __init__(self, path):
        self.instances, self.inputs, self.outputs = read_netlist(path)
        self.driver = {}
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                direction = pin_direction(master, pin)
                if direction is None:
                    raise ValueError("%s: no pin %s on %s" % (path, pin, master))
                if direction == "output":
                    self.driver[net] = (name, pin)
        self.signatures = {}
        self.structures = {}

    def boundary(self, name):
        master = self.instances[name][0]
        return master not in directions or master in stateful

    # A net's signature is its value over random patterns, in which every
    # boundary pin and input port takes a value drawn from its own name, so
    # that equal functions give equal signatures whatever the cells and nets.
    # Unequal signatures prove a change. Equal ones may hide one, which
    # sign-off's equivalence check of the patched netlist would then find.
    def signature(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.signatures:
                stack.pop()
                continue
            if top.startswith("const:"):
                self.signatures[top] = PATTERN_MASK if top.endswith("1") else 0
                stack.pop()
                continue
            if top not in self.driver:
                if top not in self.inputs:
                    raise ValueError("net %s has no driver" % top)
                self.signatures[top] = pattern("port:" + top)
                stack.pop()
                continue
            name, pin = self.driver[top]
            if self.boundary(name):
                self.signatures[top] = pattern("pin:%s/%s" % (name, pin))
                stack.pop()
                continue
            master, pins = self.instances[name]
            missing = [n for p, n in pins.items() if pin_direction(master, p) == "input" and n not in self.signatures]
            if missing:
                stack.extend(missing)
                continue
            values = {p: self.signatures[n] for p, n in pins.items() if pin_direction(master, p) == "input"}
            self.signatures[top] = evaluate(master, pin, values)
            stack.pop()
        return self.signatures[net]

    # A net's structure names the cell types and boundary pins of its cone.
    # Equal structures are equal functions, so a cone net whose structure
    # the base holds is taken from the base instead of copied.
    def structure(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.structures:
                stack.pop()
                continue
            if top.startswith("const:"):
                self.structures[top] = top
                stack.pop()
                continue
            if top not in self.driver:
                self.structures[top] = "port:" + top
                stack.pop()
                continue
            name, pin = self.driver[top]
            if self.boundary(name):
                self.structures[top] = "pin:%s/%s" % (name, pin)
                stack.pop()
                continue
            master, pins = self.instances[name]
            missing = [n for p, n in pins.items() if pin_direction(master, p) == "input" and n not in self.structures]
            if missing:
                stack.extend(missing)
                continue
            text = master + "/" + pin + "(" + ",".join(
                "%s=%s" % (p, self.structures[n]) for p, n in sorted(pins.items())
                if pin_direction(master, p) == "input") + ")"
            self.structures[top] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.structures[net]

    # Boundary pins and input ports that a net's cone reads. Random patterns
    # rarely meet a wide decode, so a cone that reads another set of pins
    # counts as changed too.
    def support(self, net):
        inputs = set()
        seen = set()
        stack = [net]
        while stack:
            top = stack.pop()
            if top in seen:
                continue
            seen.add(top)
            if top.startswith("const:"):
                continue
            if top not in self.driver:
                inputs.add("port:" + top)
                continue
            name, pin = self.driver[top]
            if self.boundary(name):
                inputs.add("pin:%s/%s" % (name, pin))
                continue
            master, pins = self.instances[name]
            stack.extend(n for p, n in pins.items() if pin_direction(master, p) == "input")
        return inputs


PATTERN_BITS = 1024
PATTERN_MASK = (1 << PATTERN_BITS) - 1


def pattern(name):
    digest = b""
    counter = 0
    while len(digest) * 8 < PATTERN_BITS:
        digest += hashlib.sha256(("%s#%d" % (name, counter)).encode()).digest()
        counter += 1
    return int.from_bytes(digest[:PATTERN_BITS // 8], "little")


compiled = {}


def evaluate(master, pin, values):
    key = (master, pin)
    if key not in compiled:
        if pin not in functions[master]:
            raise ValueError("no function for %s/%s" % (master, pin))
        text = functions[master][pin]
        expression = text.replace("!", "~").replace("+", "|").replace("*", "&")
        if not re.fullmatch(r"[\w\s()&|^~]*", expression):
            raise ValueError("unparsed function '%s' of %s/%s" % (text, master, pin))
        names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
        compiled[key] = (names, eval("lambda %s: %s" % (", ".join(names), expression)))
    names, function = compiled[key]
    return function(*[values[name] for name in names]) & PATTERN_MASK


base = Netlist(arguments.base)
new = Netlist(arguments.new)


# ==============================================================================
# Changed registers
# ==============================================================================

# Boundary cells (flops, latches, clock gates, macros) that are new, or one
# of whose inputs has another cone. Output ports are compared likewise.
added = []
changed = []
for name, (master, pins) in sorted(new.instances.items()):
    if not new.boundary(name):
        continue
    if name not in base.instances:
        added.append(name)
        continue
    base_master, base_pins = base.instances[name]
    if base_master != master:
        raise ValueError("%s is %s in the base and %s in the new netlist" % (name, base_master, master))
    for pin, net in sorted(pins.items()):
        if pin_direction(master, pin) == "output":
            continue
        if pin not in base_pins:
            changed.append((name, pin))
        elif base.signature(base_pins[pin]) != new.signature(net):
            changed.append((name, pin))
        elif base.support(base_pins[pin]) != new.support(net):
            changed.append((name, pin))

removed = sorted(name for name in base.instances if base.boundary(name) and name not in new.instances)
if removed:
    raise ValueError("boundary cells removed by the change: %s" % " ".join(removed))
for port in sorted(new.outputs):
    if base.signature(port) != new.signature(port):
        raise ValueError("output port %s changes its cone, which the patch does not handle" % port)

# Pins to drive: every input of a new cell, and each changed pin. Clock,
# reset and scan pins of a new flop take the net of a flop already placed
# that shares the new netlist's net, and patch.tcl picks the nearest.
shared_pins = {"CLK", "RESET_B", "SET_B", "GATE", "SCE"}
drive = []
references = {}
for name in added:
    master, pins = new.instances[name]
    for pin, net in sorted(pins.items()):
        if pin_direction(master, pin) == "output":
            continue
        if pin in shared_pins:
            peers = sorted(other for other, (other_master, other_pins) in new.instances.items()
                           if other in base.instances and other_pins.get(pin) == net)
            if not peers:
                raise ValueError("no placed flop shares %s/%s" % (name, pin))
            references[(name, pin)] = peers
        else:
            drive.append((name, pin, net))
for name, pin in changed:
    master, pins = new.instances[name]
    if pin in shared_pins:
        raise ValueError("%s/%s changes, which the patch does not handle" % (name, pin))
    drive.append((name, pin, pins[pin]))

# The cone is copied down to boundary pins, ports and nets of the base with
# the same structure whose driver the base's layout still holds under its
# own name and cell type, of any drive strength. Repair may have removed
# or renamed the others.
final_cells = {}
final_pattern = re.compile(r'^\s*(sky130_\w+)\s+(' + token + r')\s*\(')
with open(arguments.base_final) as handle:
    for line in handle:
        match = final_pattern.match(line)
        if match:
            final_cells[match.group(2).lstrip("\\")] = match.group(1)


def cell_family(master):
    return re.sub(r"_\d+$", "", master)


base_structures = {}
for net, (name, pin) in sorted(base.driver.items()):
    if base.boundary(name) or name not in final_cells:
        continue
    if cell_family(final_cells[name]) != cell_family(base.instances[name][0]):
        continue
    base_structures.setdefault(base.structure(net), (name, pin))

cells = set()
reused = {}
stack = [net for name, pin, net in drive]
while stack:
    net = stack.pop()
    if net.startswith("const:") or net not in new.driver or net in reused:
        continue
    name, pin = new.driver[net]
    if new.boundary(name) or name in cells:
        continue
    if new.structure(net) in base_structures:
        reused[net] = base_structures[new.structure(net)]
        continue
    cells.add(name)
    master, pins = new.instances[name]
    stack.extend(n for p, n in pins.items() if pin_direction(master, p) == "input")


# ==============================================================================
# Patch data
# ==============================================================================

def net_source(net):
    if net.startswith("const:"):
        return ["constant", net[-1]]
    if net in reused:
        return ["pin", *reused[net]]
    if net in new.driver:
        name, pin = new.driver[net]
        if name in cells:
            return ["cell", name, pin]
        return ["pin", name, pin]
    if net in new.inputs:
        return ["port", net]
    raise ValueError("net %s has no driver" % net)


def tcl_list(items):
    return "{" + " ".join("{%s}" % item if (" " in item or not item) else item for item in items) + "}"


def tcl_word(text):
    return "{%s}" % text


with open(arguments.tcl, "w") as handle:
    handle.write("# Generated by flow/patch_cones.py from %s and %s\n" % (arguments.base, arguments.new))
    handle.write("set patch_added {\n")
    for name in added:
        handle.write("    {%s %s}\n" % (tcl_word(name), new.instances[name][0]))
    handle.write("}\n")
    handle.write("set patch_cells {\n")
    for name in sorted(cells):
        master, pins = new.instances[name]
        connections = []
        for pin, net in sorted(pins.items()):
            if pin_direction(master, pin) == "input":
                connections.append("{%s %s}" % (pin, tcl_list(net_source(net))))
        handle.write("    {%s %s {%s}}\n" % (tcl_word(name), master, " ".join(connections)))
    handle.write("}\n")
    handle.write("set patch_drive {\n")
    for name, pin, net in drive:
        handle.write("    {%s %s %s}\n" % (tcl_word(name), pin, tcl_list(net_source(net))))
    handle.write("}\n")
    handle.write("set patch_references {\n")
    for (name, pin), peers in sorted(references.items()):
        handle.write("    {%s %s {%s}}\n" % (tcl_word(name), pin, " ".join(tcl_word(peer) for peer in peers)))
    handle.write("}\n")

with open(arguments.report, "w") as handle:
    handle.write("Changed boundary cells between %s and %s\n\n" % (arguments.base, arguments.new))
    handle.write("%-60s %s\n" % ("cell", "change"))
    for name in added:
        handle.write("%-60s new %s\n" % (name, new.instances[name][0]))
    for name, pin in changed:
        handle.write("%-60s input %s\n" % (name, pin))
    handle.write("\n%d new, %d changed inputs, %d cone cells to copy, %d cone nets taken from the base\n"
                 % (len(added), len(changed), len(cells), len(reused)))
    histogram = defaultdict(int)
    for name in cells:
        histogram[new.instances[name][0]] += 1
    for master, count in sorted(histogram.items()):
        handle.write("%-60s %d\n" % (master, count))

print("patch_cones: %d new, %d changed inputs, %d cone cells, %d base nets"
      % (len(added), len(changed), len(cells), len(reused)))
