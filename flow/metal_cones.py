# ------------------------------------------------------------------------------
# metal_cones.py
# Changed cones of a metal-only functional change
# ------------------------------------------------------------------------------
import argparse
import hashlib
import os
import re
import subprocess
import sys
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True, help="synthesized netlist of the base")
parser.add_argument("--base-final", required=True, help="final netlist of the base, as the layout holds it")
parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
parser.add_argument("--liberty", required=True, help="cell library, for pin directions and functions")
parser.add_argument("--lef", action="append", default=[], help="macro abstract, for its pin directions")
parser.add_argument("--revision-ties", default="u_register_ring.g_revision[*].u_tie",
                    help="instance pattern of the revision tie cells")
parser.add_argument("--revision-count", type=int, default=4)
parser.add_argument("--verilog", required=True, help="patch module for metal_map.tcl")
parser.add_argument("--tcl", required=True, help="patch data for the layout stage")
parser.add_argument("--report", required=True)
parser.add_argument("--check", required=True, help="patch in its context, for metal_map.tcl")
parser.add_argument("--proof-stem", required=True, help="path stem of the proof netlists")
parser.add_argument("--yosys", default="yosys")
parser.add_argument("--no-functional-reuse", dest="functional_reuse", action="store_false",
                    help="reuse base nets of equal structure only")
parser.add_argument("--prove-unchanged", default="", metavar="PATTERN",
                    help="prove the restructured pins judged unchanged of the instances that match")
arguments = parser.parse_args()
for output in (arguments.verilog, arguments.tcl, arguments.report, arguments.check, arguments.proof_stem):
    os.makedirs(os.path.dirname(output) or ".", exist_ok=True)


def fail(message):
    sys.exit("metal_cones: error: " + message)


# ==============================================================================
# Liberty
# ==============================================================================

# Pin directions and output functions of every cell, which cells hold
# state, and which pins are clocks or asynchronous set and clear. A cell
# that the library does not hold (an SRAM) counts as holding state.
def read_liberty(path):
    directions = defaultdict(dict)
    functions = defaultdict(dict)
    power_pins = defaultdict(set)
    timing_pins = defaultdict(set)
    stateful = set()
    cell = None
    pin = None
    cell_pattern = re.compile(r'^\s*cell\s*\(\s*"?([^")]+)"?\s*\)')
    pin_pattern = re.compile(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)')
    power_pattern = re.compile(r'^\s*pg_pin\s*\(\s*"?([^")]+)"?\s*\)')
    direction_pattern = re.compile(r'^\s*direction\s*:\s*"?(\w+)"?')
    function_pattern = re.compile(r'^\s*function\s*:\s*"([^"]*)"')
    clock_pattern = re.compile(r'^\s*clock\s*:\s*"?true"?')
    async_pattern = re.compile(r'^\s*(clear|preset|clocked_on|enable)\s*:\s*"([^"]*)"')
    state_pattern = re.compile(r'^\s*(ff|latch|statetable|clock_gating_integrated_cell)\b')
    with open(path) as handle:
        for line in handle:
            match = cell_pattern.match(line)
            if match:
                cell = match.group(1)
                pin = None
                continue
            match = power_pattern.match(line)
            if match and cell:
                power_pins[cell].add(match.group(1))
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
            if cell and pin and clock_pattern.match(line):
                timing_pins[cell].add(pin)
                continue
            match = async_pattern.match(line)
            if match and cell:
                timing_pins[cell].update(re.findall(r"[A-Za-z_]\w*", match.group(2)))
                continue
            if cell and state_pattern.match(line):
                stateful.add(cell)
    return directions, functions, power_pins, timing_pins, stateful


directions, functions, power_pins, timing_pins, stateful = read_liberty(arguments.liberty)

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


def pin_direction(master, pin):
    base_pin = pin.split("[")[0]
    if master in directions and base_pin in directions[master]:
        return directions[master][base_pin]
    if master in macro_directions and pin in macro_directions[master]:
        return macro_directions[master][pin]
    if base_pin in power_pins.get(master, ()):
        return "power"
    return None


# ==============================================================================
# Liberty functions
# ==============================================================================

# Liberty precedence, highest first: ' and !, then ^, then & * and a space,
# then | and +
function_token = re.compile(r"\s*(?:([A-Za-z_]\w*)|([01])|(.))")


def parse_function(text):
    tokens = []
    for name, constant, symbol in function_token.findall(text):
        if name:
            tokens.append(("name", name))
        elif constant:
            tokens.append(("const", int(constant)))
        elif symbol.strip():
            tokens.append(("symbol", symbol))
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else ("end", None)

    def take():
        token = peek()
        position[0] += 1
        return token

    def parse_or():
        node = parse_and()
        while peek() in (("symbol", "|"), ("symbol", "+")):
            take()
            node = ("or", node, parse_and())
        return node

    def parse_and():
        node = parse_xor()
        while True:
            token = peek()
            if token in (("symbol", "&"), ("symbol", "*")):
                take()
            elif not (token[0] in ("name", "const") or token in (("symbol", "("), ("symbol", "!"))):
                break
            node = ("and", node, parse_xor())
        return node

    def parse_xor():
        node = parse_unary()
        while peek() == ("symbol", "^"):
            take()
            node = ("xor", node, parse_unary())
        return node

    def parse_unary():
        token = take()
        if token == ("symbol", "!"):
            node = ("not", parse_unary())
        elif token[0] == "name":
            node = ("var", token[1])
        elif token[0] == "const":
            node = ("const", token[1])
        elif token == ("symbol", "("):
            node = parse_or()
            if take() != ("symbol", ")"):
                raise ValueError("unbalanced parentheses")
        else:
            raise ValueError("unexpected %s" % (token[1],))
        while peek() == ("symbol", "'"):
            take()
            node = ("not", node)
        return node

    node = parse_or()
    if peek()[0] != "end":
        raise ValueError("trailing %s" % (peek()[1],))
    return node


parsed_functions = {}


def cell_function(master, pin):
    key = (master, pin)
    if key not in parsed_functions:
        if pin not in functions.get(master, {}):
            fail("no function for %s/%s" % (master, pin))
        try:
            parsed_functions[key] = parse_function(functions[master][pin])
        except ValueError as error:
            fail("unparsed function '%s' of %s/%s: %s" % (functions[master][pin], master, pin, error))
    return parsed_functions[key]


def function_variables(node):
    if node[0] == "var":
        return {node[1]}
    if node[0] == "const":
        return set()
    return set().union(*(function_variables(child) for child in node[1:]))


def constant_output(master, pin):
    node = cell_function(master, pin)
    return str(node[1]) if node[0] == "const" else None


PATTERN_BITS = 1024
PATTERN_MASK = (1 << PATTERN_BITS) - 1


def evaluate(node, values):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return PATTERN_MASK if node[1] else 0
    if kind == "not":
        return ~evaluate(node[1], values) & PATTERN_MASK
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def verilog_expression(node, names):
    kind = node[0]
    if kind == "var":
        return names[node[1]]
    if kind == "const":
        return "1'b%d" % node[1]
    if kind == "not":
        return "~" + verilog_expression(node[1], names)
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return "(%s %s %s)" % (verilog_expression(node[1], names), operator, verilog_expression(node[2], names))


# ==============================================================================
# Netlist
# ==============================================================================

identifier = r'(?:\\\S+|[A-Za-z_][\w$]*)'
bit_pattern = re.compile(r'(' + identifier + r')\s*(?:\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\])?')
constant_pattern = re.compile(r"(\d*)'([bhd])([0-9a-fA-FxXzZ_]+)")
instance_pattern = re.compile(r'(' + identifier + r')\s+(' + identifier + r')\s*\((.*)\)', re.S)
connection_pattern = re.compile(r'\.(\w+)\s*\(((?:\\\S+\s|[^()\\])*)\)')
declaration_pattern = re.compile(r'(input|output|inout|wire)\s+(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.*)', re.S)


def clean_name(name):
    return name[1:] if name.startswith("\\") else name


def split_top(text):
    parts = []
    depth = 0
    current = ""
    for character in text:
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        if character == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += character
    if current.strip():
        parts.append(current)
    return [part.strip() for part in parts]


class Netlist:
    def __init__(self, path, role):
        self.path = path
        self.role = role
        self.instances = {}
        self.inputs = set()
        self.outputs = set()
        self.ranges = {}
        self.aliases = {}
        self.read(path)
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                direction = pin_direction(master, pin)
                if direction is None:
                    fail("%s: no pin %s on %s" % (path, pin, master))
                if direction == "output":
                    if net in self.driver:
                        fail("%s: net %s has two drivers" % (path, net))
                    self.driver[net] = (name, pin)
                elif direction in ("input", "inout"):
                    self.loads[net].append((name, pin))
        self.signatures = {}
        self.structures = {}

    # Bits of a net expression, most significant first
    def bits(self, text):
        text = text.strip()
        if not text:
            return []
        if text.startswith("{"):
            if not text.endswith("}"):
                fail("%s: unparsed concatenation '%s'" % (self.path, text))
            result = []
            for part in split_top(text[1:-1]):
                result.extend(self.bits(part))
            return result
        match = constant_pattern.fullmatch(text)
        if match:
            width, radix, digits = match.groups()
            digits = digits.replace("_", "")
            if re.search(r"[xXzZ]", digits):
                fail("%s: undefined constant %s" % (self.path, text))
            value = int(digits, {"b": 2, "h": 16, "d": 10}[radix])
            width = int(width) if width else 32
            return ["const:%d" % ((value >> index) & 1) for index in reversed(range(width))]
        match = bit_pattern.fullmatch(text)
        if not match:
            fail("%s: unparsed net '%s'" % (self.path, text))
        name = clean_name(match.group(1))
        high, low = match.group(2), match.group(3)
        if high is not None and low is None:
            return ["%s[%s]" % (name, high)]
        if high is None:
            if name not in self.ranges:
                return [name]
            high, low = self.ranges[name]
        high, low = int(high), int(low)
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]

    def read(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"(?m)^\s*//.*$", " ", text)
        if len(re.findall(r"(?m)^\s*module\b", text)) != 1:
            fail("%s: one flat module expected" % path)
        text = re.sub(r"\bendmodule\b", ";", text)
        pending_assigns = []
        for statement in text.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            if statement.startswith("module"):
                continue
            match = declaration_pattern.fullmatch(statement)
            if match:
                kind, high, low, names = match.groups()
                for name in split_top(names):
                    name = clean_name(name.strip())
                    if high is not None:
                        self.ranges[name] = (high, low)
                        bits = ["%s[%d]" % (name, index)
                                for index in range(min(int(high), int(low)), max(int(high), int(low)) + 1)]
                    else:
                        bits = [name]
                    if kind == "input":
                        self.inputs.update(bits)
                    elif kind == "output":
                        self.outputs.update(bits)
                    elif kind == "inout":
                        fail("%s: inout port %s" % (path, name))
                continue
            if statement.startswith("assign"):
                pending_assigns.append(statement[len("assign"):])
                continue
            match = instance_pattern.fullmatch(statement)
            if not match:
                fail("%s: unparsed statement '%s'" % (path, statement[:200]))
            master, name, body = match.groups()
            name = clean_name(name)
            pins = {}
            for pin, expression in connection_pattern.findall(body):
                bits = self.bits(expression)
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(reversed(bits)):
                        pins["%s[%d]" % (pin, index)] = bit
            leftover = connection_pattern.sub("", body).replace(",", "").strip()
            if leftover:
                fail("%s: unparsed connection in %s: '%s'" % (path, name, leftover[:200]))
            if name in self.instances:
                fail("%s: instance %s twice" % (path, name))
            self.instances[name] = (master, pins)

        # Assigns join nets. Every net takes the name that instance pins use,
        # which is the layout's net name.
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for statement in pending_assigns:
            left, _, right = statement.partition("=")
            left_bits, right_bits = self.bits(left), self.bits(right)
            if len(left_bits) != len(right_bits):
                fail("%s: assign of unequal widths '%s'" % (path, statement.strip()))
            for left_bit, right_bit in zip(left_bits, right_bits):
                root_left, root_right = find(left_bit), find(right_bit)
                if root_left == root_right:
                    continue
                if root_left.startswith("const:") and root_right.startswith("const:"):
                    fail("%s: assign joins two constants" % path)
                if root_right.startswith("const:"):
                    parent[root_left] = root_right
                else:
                    parent[root_right] = root_left
        pin_nets = {net for _, pins in self.instances.values() for net in pins.values()}
        groups = defaultdict(set)
        for net in list(parent):
            groups[find(net)].add(net)
        for root, members in groups.items():
            members.add(root)
            constants = [member for member in members if member.startswith("const:")]
            named = sorted(member for member in members if member in pin_nets)
            if constants:
                chosen = constants[0]
            elif len(named) > 1:
                fail("%s: assign joins nets %s, which the layout keeps apart" % (path, " ".join(named)))
            else:
                chosen = named[0] if named else root
            for member in members:
                if member != chosen:
                    self.aliases[member] = chosen
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                pins[pin] = self.aliases.get(net, net)

    def net(self, name):
        return self.aliases.get(name, name)

    def fanout(self, net):
        return len(self.loads.get(net, ())) + sum(1 for port in self.outputs if self.net(port) == net)


# ==============================================================================
# Revision cells
# ==============================================================================

# The revision bits come from tie cells that both netlists hold under the
# same names. Each counts as a boundary cell with one free output, so that
# a bit taken from HI in place of LO changes no cone. The move is then made
# on the cell's own pins.
def constant_text(text):
    try:
        return parse_function(text)[0] == "const"
    except ValueError:
        return False


tie_masters = {master for master, pins in functions.items()
               if pins and all(constant_text(text) for text in pins.values())}


# * is the only wildcard, since instance names hold brackets
revision_pattern = re.compile(".*".join(re.escape(part) for part in arguments.revision_ties.split("*")))


def revision_ties(netlist):
    names = sorted(name for name in netlist.instances if revision_pattern.fullmatch(name))
    if len(names) != arguments.revision_count:
        fail("%s: %d revision cells match %s, %d expected"
             % (netlist.path, len(names), arguments.revision_ties, arguments.revision_count))
    used = {}
    for name in names:
        master, pins = netlist.instances[name]
        if master not in tie_masters:
            fail("%s: revision cell %s is %s, not a tie cell" % (netlist.path, name, master))
        loaded = sorted(pin for pin, net in pins.items()
                        if pin_direction(master, pin) == "output" and netlist.fanout(net) > 0)
        if len(loaded) != 1:
            fail("%s: revision cell %s drives loads from %s, one output expected"
                 % (netlist.path, name, " and ".join(loaded) or "no output"))
        used[name] = loaded[0]
    return used


# ==============================================================================
# Signatures and structures
# ==============================================================================

def cell_family(master):
    return re.sub(r"_\d+$", "", master)


def pattern(name):
    digest = b""
    counter = 0
    while len(digest) * 8 < PATTERN_BITS:
        digest += hashlib.sha256(("%s#%d" % (name, counter)).encode()).digest()
        counter += 1
    return int.from_bytes(digest[:PATTERN_BITS // 8], "little")


class Design(Netlist):
    def __init__(self, path, role):
        super().__init__(path, role)
        self.revision = revision_ties(self)

    def boundary(self, name):
        master = self.instances[name][0]
        return master not in directions or master in stateful or name in self.revision

    # What a net is cut at: a constant, a port, or a boundary pin. A
    # revision cell's output is keyed by the cell alone.
    def leaf(self, net):
        if net.startswith("const:"):
            return net
        if net not in self.driver:
            if net not in self.inputs:
                fail("%s: net %s has no driver" % (self.path, net))
            return "port:" + net
        name, pin = self.driver[net]
        master = self.instances[name][0]
        if name in self.revision:
            return "tie:" + name
        if self.boundary(name):
            return "pin:%s/%s" % (name, pin)
        constant = constant_output(master, pin)
        if constant is not None:
            return "const:" + constant
        return None

    def inputs_of(self, name):
        master, pins = self.instances[name]
        return [(pin, net) for pin, net in sorted(pins.items()) if pin_direction(master, pin) == "input"]

    # A net's signature is its value over random patterns, in which every
    # leaf takes a value drawn from its own name, so that equal functions
    # give equal signatures whatever the cells and nets. Unequal signatures
    # prove a change. Equal ones may hide one, which the equivalence check
    # of the patched netlist would then find.
    def signature(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.signatures:
                stack.pop()
                continue
            leaf = self.leaf(top)
            if leaf is not None:
                if leaf.startswith("const:"):
                    self.signatures[top] = PATTERN_MASK if leaf.endswith("1") else 0
                else:
                    self.signatures[top] = pattern(leaf)
                stack.pop()
                continue
            name, pin = self.driver[top]
            missing = [n for p, n in self.inputs_of(name) if n not in self.signatures]
            if missing:
                stack.extend(missing)
                continue
            master = self.instances[name][0]
            values = {p: self.signatures[n] for p, n in self.inputs_of(name)}
            self.signatures[top] = evaluate(cell_function(master, pin), values)
            stack.pop()
        return self.signatures[net]

    # A net's structure names the cell families and leaves of its cone.
    # Equal structures are equal functions, whatever the drive strengths.
    # Buffers and inverter pairs are seen through.
    def structure(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.structures:
                stack.pop()
                continue
            leaf = self.leaf(top)
            if leaf is not None:
                self.structures[top] = leaf
                stack.pop()
                continue
            name, pin = self.driver[top]
            missing = [n for p, n in self.inputs_of(name) if n not in self.structures]
            if missing:
                stack.extend(missing)
                continue
            master = self.instances[name][0]
            node = cell_function(master, pin)
            children = {p: self.structures[n] for p, n in self.inputs_of(name)}
            if node[0] == "var":
                self.structures[top] = children[node[1]]
            elif node[0] == "not" and node[1][0] == "var":
                child = children[node[1][1]]
                self.structures[top] = child[1:] if child.startswith("~") else "~" + child
            else:
                text = cell_family(master) + "/" + pin + "(" + ",".join(
                    "%s=%s" % (p, children[p]) for p in sorted(children)) + ")"
                self.structures[top] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.structures[net]

    # Leaves that a net's cone reads. Random patterns rarely meet a wide
    # decode, so a cone that reads another set of leaves counts as changed.
    def support(self, net):
        leaves = set()
        seen = set()
        stack = [net]
        while stack:
            top = stack.pop()
            if top in seen:
                continue
            seen.add(top)
            leaf = self.leaf(top)
            if leaf is not None:
                if not leaf.startswith("const:"):
                    leaves.add(leaf)
                continue
            name, pin = self.driver[top]
            stack.extend(n for p, n in self.inputs_of(name))
        return frozenset(leaves)


base = Design(arguments.base, "base")
new = Design(arguments.new, "new")
final = Netlist(arguments.base_final, "final")
# A final netlist without spare cells is not the layout's
stand_in = arguments.base_final == arguments.base or \
    not any(name.startswith("spare_") for name in final.instances)


# ==============================================================================
# Changed pins
# ==============================================================================

# Boundary cells must be the same in both netlists: a metal change has no
# new register here, and a removed one would be left unread in the layout
added = sorted(name for name in new.instances if new.boundary(name) and name not in base.instances)
removed = sorted(name for name in base.instances if base.boundary(name) and name not in new.instances)
if added:
    fail("boundary cells new in the changed netlist, which need spare flops: %s" % " ".join(added[:20]))
if removed:
    fail("boundary cells removed by the change: %s" % " ".join(removed[:20]))

changed = []
for name, (master, pins) in sorted(new.instances.items()):
    if not new.boundary(name) or name in new.revision:
        continue
    base_master, base_pins = base.instances[name]
    if base_master != master:
        fail("%s is %s in the base and %s in the changed netlist" % (name, base_master, master))
    for pin in sorted(set(pins) | set(base_pins)):
        if pin_direction(master, pin) != "input":
            continue
        if pin not in pins:
            fail("%s/%s is left open by the change" % (name, pin))
        if pin not in base_pins:
            reason = "connected"
        elif base.signature(base_pins[pin]) != new.signature(pins[pin]):
            reason = "function"
        elif base.support(base_pins[pin]) != new.support(pins[pin]):
            reason = "support"
        else:
            continue
        if pin in timing_pins.get(master, ()):
            fail("%s/%s is a clock or asynchronous pin, which the patch does not drive" % (name, pin))
        changed.append(("pin", name, pin, pins[pin], reason))

for port in sorted(new.outputs):
    if port not in base.outputs:
        fail("output port %s is new" % port)
    base_net, new_net = base.net(port), new.net(port)
    if base.signature(base_net) != new.signature(new_net):
        changed.append(("port", port, "", new_net, "function"))
    elif base.support(base_net) != new.support(new_net):
        changed.append(("port", port, "", new_net, "support"))
if new.inputs != base.inputs or new.outputs != base.outputs:
    fail("the ports differ between the netlists")


# ==============================================================================
# Revision moves
# ==============================================================================

def final_pin_net(name, pin, what):
    if name not in final.instances:
        fail("%s %s is not in the final netlist" % (what, name))
    master, pins = final.instances[name]
    if pin not in pins:
        fail("%s/%s of %s has no net in the final netlist" % (name, pin, what))
    return pins[pin]


moves = []
for name in sorted(new.revision):
    if name not in base.revision:
        fail("revision cell %s is not in the base" % name)
    old_pin, new_pin = base.revision[name], new.revision[name]
    if old_pin == new_pin:
        continue
    net = final_pin_net(name, old_pin, "revision cell")
    final_master, final_pins = final.instances[name]
    if final_master not in tie_masters:
        fail("revision cell %s is %s in the final netlist" % (name, final_master))
    if new_pin in final_pins and final.fanout(final_pins[new_pin]) > 0:
        fail("%s/%s already drives %s in the final netlist" % (name, new_pin, final_pins[new_pin]))
    moves.append((name, old_pin, new_pin, net))


# ==============================================================================
# Layout names
# ==============================================================================

# Base nets whose driver the layout still holds under its own name and in
# its own cell family, of any drive strength. Repair may have removed or
# renamed the others.
def final_survives(name):
    return name in final.instances and \
        cell_family(final.instances[name][0]) == cell_family(base.instances[name][0])


base_structures = {}
for net, (name, pin) in sorted(base.driver.items()):
    if base.leaf(net) is not None or not final_survives(name):
        continue
    if re.match(r"(pin|port|tie|const):", base.structure(net)):
        continue
    base_structures.setdefault(base.structure(net), (name, pin))


# Layout net of each leaf. A flop may have become its scan twin, and an
# input port may feed the flow's input buffers first.
def buffer_master(master):
    return re.search(r"__(clk)?buf_\d+$", master) is not None


def final_port_net(port):
    net = final.net(port)
    while True:
        loads = final.loads.get(net, [])
        if len(loads) != 1:
            return net
        name, pin = loads[0]
        master, pins = final.instances[name]
        if not buffer_master(master) or name in base.instances:
            return net
        outputs = [n for p, n in pins.items() if pin_direction(master, p) == "output"]
        net = outputs[0]


def final_boundary_net(name, pin):
    if name not in final.instances:
        fail("boundary cell %s is not in the final netlist" % name)
    base_master = base.instances[name][0]
    final_master = final.instances[name][0]
    if final_master != base_master and cell_family(final_master) not in \
            (cell_family(base_master), "sky130_fd_sc_hd__s" + cell_family(base_master).split("__")[-1]):
        fail("boundary cell %s is %s in the base and %s in the final netlist" % (name, base_master, final_master))
    return final_pin_net(name, pin, "boundary cell")


used_names = set()


def unique_name(prefix, text):
    stem = prefix + re.sub(r"\W+", "_", text).strip("_")
    name = stem
    serial = 1
    while name in used_names:
        serial += 1
        name = "%s_%d" % (stem, serial)
    used_names.add(name)
    return name


# ==============================================================================
# Cone text
# ==============================================================================

# Verilog assigns of a cone down to its leaves, which are module inputs
# named by their leaf key, so that cones of either netlist meet there
leaf_names = {}


def leaf_name(leaf):
    if leaf not in leaf_names:
        leaf_names[leaf] = unique_name("leaf_", leaf.split(":", 1)[1])
    return leaf_names[leaf]


def leaf_key(structure):
    text = structure
    return text if re.match(r"(pin|port|tie|const):", text) else None


def constant_of(design, net):
    if net.startswith("const:"):
        return net[-1]
    leaf = design.leaf(net)
    if leaf is None:
        leaf = leaf_key(design.structure(net))
    if leaf is not None and leaf.startswith("const:"):
        return leaf[-1]
    return None


def cone_text(design, prefix, root, lines, wires, stop=None, stop_pins=None):
    stop_pins = stop_pins or {}

    def source(net):
        constant = constant_of(design, net)
        if constant is not None:
            return "1'b" + constant
        if stop is not None and net in stop:
            return stop[net]
        leaf = design.leaf(net)
        if leaf is not None:
            return leaf_name(leaf)
        return wires[design.driver[net]]

    stack = [(root, False)]
    while stack:
        net, expanded = stack.pop()
        if constant_of(design, net) is not None or (stop is not None and net in stop) \
                or design.leaf(net) is not None:
            continue
        driver = design.driver[net]
        if expanded:
            if driver in wires:
                continue
            name, pin = driver
            master = design.instances[name][0]
            node = cell_function(master, pin)
            names = {p: stop_pins[(name, p)] if (name, p) in stop_pins else source(n)
                     for p, n in design.inputs_of(name)}
            missing = function_variables(node) - set(names)
            if missing:
                fail("%s/%s reads %s, which is not connected" % (name, pin, " ".join(sorted(missing))))
            wires[driver] = "%s%d" % (prefix, len(wires))
            lines.append("  wire %s;\n  assign %s = %s;  // %s %s/%s\n"
                         % (wires[driver], wires[driver], verilog_expression(node, names), master, name, pin))
            continue
        if driver in wires:
            continue
        stack.append((net, True))
        for input_pin, input_net in design.inputs_of(driver[0]):
            if (driver[0], input_pin) not in stop_pins:
                stack.append((input_net, False))
    return source(root)


# ==============================================================================
# Proofs of equal functions
# ==============================================================================

# Each pair (new net, base net) is proved equal over the leaves by Yosys
# sat, one miter output each. A pair may replace a net on either side by
# a free input.
proof_count = defaultdict(int)


def prove_pairs(pairs, stem):
    lines = []
    wires = defaultdict(dict)
    outputs = []
    for index, pair in enumerate(pairs):
        new_net, base_net = pair[:2]
        new_stop, base_stop, tag = pair[2:] if len(pair) > 2 else (None, None, "")
        left = cone_text(new, "n%s_" % tag, new_net, lines, wires["n" + tag], stop=new_stop)
        right = cone_text(base, "b%s_" % tag, base_net, lines, wires["b" + tag], stop=base_stop)
        outputs.append("  assign miter_%d = %s ^ %s;\n" % (index, left, right))
    proof_count[stem] += 1
    path = "%s_%s.v" % (arguments.proof_stem, stem)
    with open(path, "w") as handle:
        handle.write("// Generated by flow/metal_cones.py: one miter output a pair\n")
        ports = sorted(leaf_names.values()) + ["miter_%d" % index for index in range(len(pairs))]
        handle.write("module metal_pairs (\n%s\n);\n" % ",\n".join("  " + port for port in ports))
        for name in sorted(leaf_names.values()):
            handle.write("  input %s;\n" % name)
        for index in range(len(pairs)):
            handle.write("  output miter_%d;\n" % index)
        handle.writelines(lines)
        handle.writelines(outputs)
        handle.write("endmodule\n")
    script = ["read_verilog -noautowire %s" % path, "hierarchy -top metal_pairs", "proc", "flatten", "opt_clean"]
    for index in range(len(pairs)):
        script.append("log METAL_PAIR %d" % index)
        script.append("sat -prove miter_%d 0 w:miter_%d %%ci*" % (index, index))
    with open(path[:-2] + ".ys", "w") as handle:
        handle.write("\n".join(script) + "\n")
    result = subprocess.run([arguments.yosys, "-s", path[:-2] + ".ys"], capture_output=True, text=True)
    log = result.stdout + result.stderr
    if result.returncode != 0:
        fail("yosys stopped on %s:\n%s" % (path, log[-2000:]))
    verdicts = {}
    current = None
    for line in log.splitlines():
        match = re.search(r"METAL_PAIR (\d+)", line)
        if match:
            current = int(match.group(1))
        elif "SUCCESS!" in line and current is not None:
            verdicts[current] = True
        elif "FAIL!" in line and current is not None:
            verdicts[current] = False
    if len(verdicts) != len(pairs):
        fail("yosys gave %d verdicts for %d pairs on %s" % (len(verdicts), len(pairs), path))
    return [verdicts[index] for index in range(len(pairs))]


# ==============================================================================
# Unchanged pins
# ==============================================================================

# A pin whose cones differ in structure but agree in signature and leaves
# is judged unchanged. Those of the instances that --prove-unchanged names
# (* the only wildcard) are proved so, and fail the run if they are not.
# The equivalence check of the patched layout covers the others.
unproved = []
for name, (master, pins) in sorted(new.instances.items()):
    if not new.boundary(name) or name in new.revision:
        continue
    base_pins = base.instances[name][1]
    for pin, net in sorted(pins.items()):
        if pin_direction(master, pin) != "input" or any(entry[1:3] == (name, pin) for entry in changed):
            continue
        if base.structure(base_pins[pin]) != new.structure(net):
            unproved.append((name, pin, net, base_pins[pin]))
for port in sorted(new.outputs):
    if not any(entry[1] == port for entry in changed) and \
            base.structure(base.net(port)) != new.structure(new.net(port)):
        unproved.append((port, "", new.net(port), base.net(port)))
unchanged_pattern = re.compile(".*".join(re.escape(part) for part in arguments.prove_unchanged.split("*")))
to_prove = [entry for entry in unproved if arguments.prove_unchanged and unchanged_pattern.fullmatch(entry[0])]
if to_prove:
    verdicts = prove_pairs([(entry[2], entry[3]) for entry in to_prove], "unchanged")
    wrong = [entry for entry, verdict in zip(to_prove, verdicts) if not verdict]
    if wrong:
        fail("pins judged unchanged differ in function: %s"
             % " ".join("%s/%s" % (entry[0], entry[1]) for entry in wrong[:20]))


# ==============================================================================
# Cut nets
# ==============================================================================

# Base nets of equal signature and leaves are candidates, taken once proved
base_by_signature = defaultdict(list)
for net, (name, pin) in sorted(base.driver.items()):
    if base.leaf(net) is not None or not final_survives(name):
        continue
    if leaf_key(base.structure(net)) is not None:
        continue
    base_by_signature[base.signature(net)].append((name, pin))
proved = {}      # (new net, base driver): verdict


def add_cut(net, final_net, kind, what):
    for other, (input_name, other_final, _, _) in cuts.items():
        if other_final == final_net:
            cuts[net] = cuts[other]
            return
    cuts[net] = (unique_name("in_", final_net), final_net, kind, what)


def leaf_cut(net, leaf):
    if leaf.startswith("port:"):
        add_cut(net, final_port_net(leaf[5:]), "port", leaf[5:])
    elif leaf.startswith("tie:"):
        name = leaf[4:]
        add_cut(net, final_pin_net(name, base.revision[name], "revision cell"),
                "revision", "%s/%s" % (name, base.revision[name]))
    else:
        name, pin = leaf[4:].rsplit("/", 1)
        add_cut(net, final_boundary_net(name, pin), "boundary", "%s/%s" % (name, pin))


def classify(net, pending):
    leaf = new.leaf(net) or leaf_key(new.structure(net))
    if leaf is not None:
        if not leaf.startswith("const:"):
            leaf_cut(net, leaf)
        return
    structure = new.structure(net)
    if structure in base_structures and base_structures[structure][0] not in lifted_cells:
        name, pin = base_structures[structure]
        add_cut(net, final_pin_net(name, pin, "base driver"), "base net", "%s/%s" % (name, pin))
        return
    if not arguments.functional_reuse:
        return
    for driver in base_by_signature.get(new.signature(net), []):
        if driver[0] in lifted_cells:
            continue
        base_net = base.instances[driver[0]][1][driver[1]]
        if base.support(base_net) != new.support(net):
            continue
        verdict = proved.get((net, driver))
        if verdict is False:
            continue
        if verdict is None:
            pending.append((net, driver))
        add_cut(net, final_pin_net(driver[0], driver[1], "base driver"),
                "proved net" if verdict else "candidate", "%s/%s" % driver)
        return


# ==============================================================================
# Lifting
# ==============================================================================

# A changed pin may be served at the inputs of the base cell that drives
# it, where that cell is of the new driver's family and its net has no
# other load. The base cell then stays, and only its changed inputs are
# driven, so that a new enable shared by many registers is built once.
# The rule is applied again at those inputs, for as long as it holds.
def final_loads(net, seen=None):
    seen = set() if seen is None else seen
    result = set()
    for name, pin in final.loads.get(net, []):
        master, pins = final.instances[name]
        if re.search(r"__diode_\d+$", master):
            continue
        if buffer_master(master) and name not in base.instances:
            for output_net in [n for p, n in pins.items() if pin_direction(master, p) == "output"]:
                if output_net not in seen:
                    seen.add(output_net)
                    result |= final_loads(output_net, seen)
            continue
        result.add((name, pin))
    if any(final.net(port) == net for port in final.outputs):
        result.add(("port", net))
    return result


def liftable(net, pins, new_net):
    if net not in base.driver or base.leaf(net) is not None or new_net not in new.driver:
        return None
    if any(base.net(port) == net for port in base.outputs):
        return None
    if set(base.loads.get(net, [])) != set(pins):
        return None
    name, pin = base.driver[net]
    new_name, new_pin = new.driver[new_net]
    if new.leaf(new_net) is not None or leaf_key(new.structure(new_net)) is not None:
        return None
    master, base_pins = base.instances[name]
    if cell_family(master) != cell_family(new.instances[new_name][0]) or pin != new_pin:
        return None
    if any(pin_direction(master, p) == "output" and p != pin and base.fanout(n) > 0 for p, n in base_pins.items()):
        return None
    if not final_survives(name):
        return None
    final_net = final.instances[name][1].get(pin)
    if final_net is None or final_loads(final_net) != set(pins):
        return None
    for load_name, load_pin in pins:
        if load_name not in final.instances or final.instances[load_name][1].get(load_pin) is None:
            return None
    return name, new_name


# ==============================================================================
# Shared rectification nets
# ==============================================================================

# Where two or more changed register pins are the base's functions with
# one base net replaced by one net of the changed netlist, the patch
# builds that net once and drives the base net's loads with it. Both nets
# are made one free input, so random patterns compare the rest of the
# cones, and each match is proved. Every boundary pin that the base net
# reaches must be a changed one, so that no other pin sees the new net.
free_pattern = pattern("rectify:free")


def signature_with(design, root, override, memo):
    stack = [root]
    while stack:
        top = stack[-1]
        if top in memo:
            stack.pop()
            continue
        if top == override:
            memo[top] = free_pattern
            stack.pop()
            continue
        if design.leaf(top) is not None:
            memo[top] = design.signature(top)
            stack.pop()
            continue
        name, pin = design.driver[top]
        missing = [n for p, n in design.inputs_of(name) if n not in memo]
        if missing:
            stack.extend(missing)
            continue
        values = {p: memo[n] for p, n in design.inputs_of(name)}
        memo[top] = evaluate(cell_function(design.instances[name][0], pin), values)
        stack.pop()
    return memo[root]


def cone_nets(design, root):
    nets = set()
    stack = [root]
    while stack:
        net = stack.pop()
        if net in nets or design.leaf(net) is not None or constant_of(design, net) is not None:
            continue
        nets.add(net)
        stack.extend(n for p, n in design.inputs_of(design.driver[net][0]))
    return nets


def forward(net):
    pins, cells = set(), set()
    stack = [net]
    seen = set()
    while stack:
        top = stack.pop()
        if top in seen:
            continue
        seen.add(top)
        if any(base.net(port) == top for port in base.outputs):
            pins.add(("port", top))
        for name, pin in base.loads.get(top, []):
            if base.boundary(name):
                pins.add((name, pin))
                continue
            cells.add(name)
            master, cell_pins = base.instances[name]
            stack.extend(n for p, n in cell_pins.items() if pin_direction(master, p) == "output")
    return pins, cells


def buffered_loads(net):
    result = set()
    for name, pin in base.loads.get(net, []):
        master, pins = base.instances[name]
        outputs = [(p, n) for p, n in pins.items() if pin_direction(master, p) == "output"]
        if len(outputs) == 1 and cell_function(master, outputs[0][0]) == ("var", pin):
            result |= buffered_loads(outputs[0][1])
        else:
            result.add((name, pin))
    return result


changed_pins = {(name, pin): net for kind, name, pin, net, reason in changed if kind == "pin"}
base_cones = {key: cone_nets(base, base.instances[key[0]][1][key[1]]) for key in changed_pins}
new_cones = {key: cone_nets(new, net) for key, net in changed_pins.items()}
reached_by = defaultdict(set)
for key, nets in new_cones.items():
    for net in nets:
        reached_by[net].add(key)
new_sizes = {net: len(cone_nets(new, net)) for net in reached_by}

candidates = []
for net in sorted(set().union(set(), *base_cones.values())):
    name, pin = base.driver[net]
    if not final_survives(name):
        continue
    pins, cells = forward(net)
    if len(pins) < 2 or not pins <= set(changed_pins):
        continue
    candidates.append((-len(pins), net, pins, cells))
candidates.sort()

rectified = []     # (base net, new net, register pins, changed cells)
rectify_refuted = 0
remaining = set(changed_pins)
for _, net, pins, cells in candidates:
    if not pins <= remaining:
        continue
    # The loads move one by one, so in the layout they need only hang on
    # the net's buffer tree, which may hold loads of its buffered copies
    # too. Synthesis buffers are seen through, since the flow removes them.
    name, pin = base.driver[net]
    loads = buffered_loads(net)
    if not loads <= final_loads(final.instances[name][1][pin]):
        continue
    base_values = {}
    base_memo = {}
    for key in pins:
        base_values[key] = signature_with(base, base.instances[key[0]][1][key[1]], net, base_memo)
    choices = sorted((new_sizes[new_net], new_net) for new_net in reached_by
                     if reached_by[new_net] >= pins)
    for _, new_net in choices:
        new_memo = {}
        if all(signature_with(new, changed_pins[key], new_net, new_memo) == base_values[key] for key in pins):
            free = leaf_name("rectify:" + net)
            tag = str(len(rectified) + len(proved) + 1)
            verdicts = prove_pairs([(changed_pins[key], base.instances[key[0]][1][key[1]],
                                     {new_net: free}, {net: free}, tag + "_%d" % index)
                                    for index, key in enumerate(sorted(pins))], "rectify")
            if all(verdicts):
                rectified.append((net, new_net, pins, cells))
                remaining -= pins
                break
            rectify_refuted += 1


# ==============================================================================
# Targets
# ==============================================================================

# A lifted cell keeps an input whose base net is like the new one: of
# equal structure, or of equal signature and leaves, which the proof of
# the patch in its context then confirms
def alike(base_net, new_net):
    if base.structure(base_net) == new.structure(new_net):
        return True
    return base.signature(base_net) == new.signature(new_net) and base.support(base_net) == new.support(new_net)


# Inputs that may swap without changing the output, since ABC gives them
# in either order
def symmetric(master, output_pin, first, second):
    node = cell_function(master, output_pin)
    names = sorted(function_variables(node))
    if first not in names or second not in names:
        return False
    for value in range(1 << len(names)):
        values = {name: PATTERN_MASK if (value >> index) & 1 else 0 for index, name in enumerate(names)}
        swapped = dict(values)
        swapped[first], swapped[second] = values[second], values[first]
        if evaluate(node, values) != evaluate(node, swapped):
            return False
    return True


targets = {}       # (instance, pin): new net
served = {}        # (instance, pin): changed register pins it serves
ports_changed = []
for kind, name, pin, net, reason in changed:
    if kind == "pin" and (name, pin) in remaining:
        targets[(name, pin)] = net
        served[(name, pin)] = {(name, pin)}
    elif kind == "port":
        ports_changed.append((kind, name, pin, net, reason))
for net, new_net, pins, cells in rectified:
    for key in buffered_loads(net):
        targets[key] = new_net
        served[key] = set(pins)
lifts = []
while True:
    groups = defaultdict(list)
    for key, new_net in targets.items():
        groups[base.instances[key[0]][1][key[1]]].append(key)
    lifted = False
    for net, pins in sorted(groups.items()):
        new_nets = {targets[key] for key in pins}
        if len(new_nets) != 1:
            continue
        new_net = new_nets.pop()
        found = liftable(net, pins, new_net)
        if found is None:
            continue
        name, new_name = found
        serving = set().union(*(served.pop(key) for key in pins))
        for key in pins:
            del targets[key]
        base_pins = base.instances[name][1]
        new_pins = dict(new.inputs_of(new_name))
        master = base.instances[name][0]
        output_pin = base.driver[net][1]
        for input_pin, input_net in sorted(new_pins.items()):
            if alike(base_pins[input_pin], input_net):
                continue
            if any(alike(base_pins[other], input_net) and alike(base_pins[input_pin], new_pins[other])
                   and symmetric(master, output_pin, input_pin, other) for other in new_pins if other != input_pin):
                continue
            targets[(name, input_pin)] = input_net
            served.setdefault((name, input_pin), set()).update(serving)
        lifts.append((net, name, len(pins)))
        lifted = True
        break
    if not lifted:
        break


# ==============================================================================
# Cone walk
# ==============================================================================

# A lifted cell's output takes the new function, so no cut may read it
lifted_cells = {name for net, name, count in lifts}
for net, new_net, pins, cells in rectified:
    lifted_cells |= cells


# Walk from the pins to drive down to the cuts, cells in topological
# order. Unproved candidates are cut at first, proved together, and the
# walk is made again until every cut stands.
def walk(entries):
    global cuts, cone, cone_order, used_names
    for attempt in range(1, 11):
        cuts = {}        # new net: (input name, final net, kind, what)
        cone = {}        # (cell, pin) of the new netlist: wire name
        cone_order = []
        pending = []
        used_names = {name for name in used_names if not name.startswith(("in_", "w_"))}
        seen = set()
        for entry in entries:
            stack = [(entry[3], False)]
            while stack:
                net, expanded = stack.pop()
                if expanded:
                    name, pin = new.driver[net]
                    cone[(name, pin)] = unique_name("w_", "%s_%s" % (name, pin))
                    cone_order.append((name, pin))
                    continue
                if net in seen:
                    continue
                seen.add(net)
                classify(net, pending)
                if net in cuts or constant_of(new, net) is not None:
                    continue
                stack.append((net, True))
                name, pin = new.driver[net]
                for _, input_net in new.inputs_of(name):
                    stack.append((input_net, False))
        if not pending:
            return
        verdicts = prove_pairs([(net, base.instances[driver[0]][1][driver[1]]) for net, driver in pending], "reuse")
        for key, verdict in zip(pending, verdicts):
            proved[key] = verdict
    fail("cut nets still unproved after 10 rounds")


# A lifted pin whose new function is cut at the net that it already has
# needs nothing, and is dropped
rectified_loads = {key for net, new_net, pins, cells in rectified for key in buffered_loads(net)}
entries = [("pin", name, pin, net, "rectified" if (name, pin) in rectified_loads else
            "changed" if served[(name, pin)] == {(name, pin)} else "lifted")
           for (name, pin), net in sorted(targets.items())] + ports_changed
walk(entries)
kept = [entry for entry in entries if not (entry[0] == "pin" and entry[3] in cuts
        and cuts[entry[3]][1] == final_pin_net(entry[1], entry[2], "cell"))]
if len(kept) != len(entries):
    for entry in entries:
        if entry not in kept:
            served.pop((entry[1], entry[2]), None)
    entries = kept
    walk(entries)
refuted = sorted(key for key, verdict in proved.items() if not verdict)


def source_text(net):
    constant = constant_of(new, net)
    if constant is not None:
        return "1'b" + constant
    if net in cuts:
        return cuts[net][0]
    return cone[new.driver[net]]


expressions = {}
for name, pin in cone_order:
    master = new.instances[name][0]
    node = cell_function(master, pin)
    names = {}
    for input_pin, input_net in new.inputs_of(name):
        names[input_pin] = source_text(input_net)
    for variable in function_variables(node):
        if variable not in names:
            fail("%s/%s reads %s, which is not connected" % (name, pin, variable))
    expressions[(name, pin)] = verilog_expression(node, names)


# ==============================================================================
# Pins to drive in the layout
# ==============================================================================

# A changed register pin is driven at the same pin in the layout. A changed
# output port is driven at the input of the flow's output buffer, if any.
drive = []
for kind, name, pin, net, reason in entries:
    if kind == "pin":
        old_net = final_pin_net(name, pin, "cell")
        output = unique_name("out_", "%s_%s" % (name, pin))
        drive.append(("iterm", name, pin, output, old_net, net, reason))
        continue
    port_net = final.net(name)
    output = unique_name("out_", name)
    if port_net in final.driver:
        driver_name, driver_pin = final.driver[port_net]
        master, pins = final.instances[driver_name]
        if buffer_master(master) and driver_name not in base.instances:
            inputs = [p for p in pins if pin_direction(master, p) == "input"]
            drive.append(("iterm", driver_name, inputs[0], output, pins[inputs[0]], net, reason))
            continue
    drive.append(("bterm", name, "", output, port_net, net, reason))


# ==============================================================================
# Patch module
# ==============================================================================

inputs = sorted({value[0]: value for value in cuts.values()}.values())
with open(arguments.verilog, "w") as handle:
    handle.write("// Generated by flow/metal_cones.py from %s and %s\n" % (arguments.base, arguments.new))
    ports = [value[0] for value in inputs] + [entry[3] for entry in drive]
    handle.write("module metal_patch (\n")
    handle.write(",\n".join("  " + port for port in ports) + "\n);\n\n")
    for input_name, final_net, kind, what in inputs:
        handle.write("  input  %s;  // %s %s\n" % (input_name, kind, final_net))
    for entry in drive:
        handle.write("  output %s;\n" % entry[3])
    handle.write("\n")
    for driver in cone_order:
        handle.write("  wire   %s;\n" % cone[driver])
    handle.write("\n")
    for driver in cone_order:
        name, pin = driver
        handle.write("  assign %s = %s;  // %s %s/%s\n"
                     % (cone[driver], expressions[driver], new.instances[name][0], name, pin))
    handle.write("\n")
    for entry in drive:
        handle.write("  assign %s = %s;\n" % (entry[3], source_text(entry[5])))
    handle.write("\nendmodule\n")


# ==============================================================================
# Patch in its context
# ==============================================================================

# The base with the patch in place: its cut nets and the changed register
# pins read the base's cones, in which every driven pin takes its patch
# output. Each changed register pin and port must then give the changed
# netlist's function over the same leaves.
lines = []
patched_wires, new_wires = {}, {}
stop_pins = {(entry[1], entry[2]): entry[3] for entry in drive if entry[0] == "iterm"}
connections = {}
for net, (input_name, final_net, kind, what) in sorted(cuts.items()):
    if input_name in connections:
        continue
    if kind in ("base net", "proved net"):
        name, pin = what.rsplit("/", 1)
        connections[input_name] = cone_text(base, "p_", base.instances[name][1][pin], lines, patched_wires,
                                            stop_pins=stop_pins)
    else:
        connections[input_name] = leaf_name(new.leaf(net) or leaf_key(new.structure(net)))
outputs_by_port = {entry[1]: entry[3] for entry, target in zip(drive, entries) if target[0] == "port"}
compared = []
for kind, name, pin, net, reason in changed:
    golden = cone_text(new, "n_", net, lines, new_wires)
    if kind == "port":
        patched = outputs_by_port[name]
    elif (name, pin) in stop_pins:
        patched = stop_pins[(name, pin)]
    else:
        patched = cone_text(base, "p_", base.instances[name][1][pin], lines, patched_wires, stop_pins=stop_pins)
    compared.append("(%s ^ %s)" % (patched, golden))
with open(arguments.check, "w") as handle:
    handle.write("// Generated by flow/metal_cones.py: patched base against the changed netlist\n")
    ports = sorted(leaf_names.values()) + ["mismatch"]
    handle.write("module metal_check (\n%s\n);\n" % ",\n".join("  " + port for port in ports))
    for name in sorted(leaf_names.values()):
        handle.write("  input %s;\n" % name)
    handle.write("  output mismatch;\n\n")
    for entry in drive:
        handle.write("  wire %s;\n" % entry[3])
    handle.writelines(lines)
    handle.write("\n")
    pins = ["    .%s(%s)" % (name, connections[name]) for name in sorted(connections)] + \
           ["    .%s(%s)" % (entry[3], entry[3]) for entry in drive]
    handle.write("  metal_patch u_patch (\n%s\n  );\n\n" % ",\n".join(pins))
    handle.write("  assign mismatch = %s;\n" % (" | ".join(compared) or "1'b0"))
    handle.write("endmodule\n")


# ==============================================================================
# Patch data
# ==============================================================================

def tcl_word(text):
    if re.search(r"[{}\\\s]", text):
        fail("name '%s' cannot be written as a Tcl word" % text)
    return "{%s}" % text if text else "{}"


with open(arguments.tcl, "w") as handle:
    handle.write("# Generated by flow/metal_cones.py from %s and %s\n" % (arguments.base, arguments.new))
    handle.write("# Layout names are those of %s\n\n" % arguments.base_final)
    handle.write("# kind instance_or_port pin patch_output current_net\n")
    handle.write("set metal_drive {\n")
    for kind, name, pin, output, old_net, _, _ in drive:
        handle.write("    {%s %s %s %s %s}\n" % (kind, tcl_word(name), tcl_word(pin), output, tcl_word(old_net)))
    handle.write("}\n\n")
    handle.write("# patch_input layout_net\n")
    handle.write("set metal_cuts {\n")
    for input_name, final_net, kind, what in inputs:
        handle.write("    {%s %s}\n" % (input_name, tcl_word(final_net)))
    handle.write("}\n\n")
    handle.write("# instance from_pin to_pin net\n")
    handle.write("set metal_moves {\n")
    for name, old_pin, new_pin, net in moves:
        handle.write("    {%s %s %s %s}\n" % (tcl_word(name), old_pin, new_pin, tcl_word(net)))
    handle.write("}\n")


# ==============================================================================
# Report
# ==============================================================================

histogram = defaultdict(int)
for name, pin in cone_order:
    histogram[new.instances[name][0]] += 1
spares = defaultdict(int)
for name, (master, pins) in final.instances.items():
    if name.startswith("spare_"):
        spares[master] += 1

with open(arguments.report, "w") as handle:
    handle.write("Metal change cones\n\n")
    handle.write("%-14s %s\n" % ("base", arguments.base))
    handle.write("%-14s %s\n" % ("base final", arguments.base_final))
    handle.write("%-14s %s\n\n" % ("changed", arguments.new))
    if stand_in:
        handle.write("The final netlist holds no spare cells, so it stands in for the layout's.\n"
                     "Every layout net name below must be found again on the real one.\n\n")

    handle.write("Pins to drive (%d)\n\n" % len(drive))
    handle.write("%-6s %-56s %-8s %-10s %s\n" % ("kind", "instance or port", "pin", "reason", "current net"))
    for (kind, name, pin, output, old_net, _, _), entry in zip(drive, entries):
        handle.write("%-6s %-56s %-8s %-10s %s\n" % (kind, name, pin or "-", entry[4], old_net))
    handle.write("\nA lifted or rectified pin is an input of a base cell on the way to the\n"
                 "register pins below, which then keep their nets.\n\n")
    for (name, pin), registers in sorted(served.items()):
        if registers != {(name, pin)}:
            handle.write("%s/%s: %s\n" % (name, pin, " ".join("%s/%s" % key for key in sorted(registers))))

    handle.write("\nCut nets (%d)\n\n" % len(inputs))
    handle.write("%-10s %-56s %s\n" % ("kind", "layout net", "taken from"))
    for input_name, final_net, kind, what in inputs:
        handle.write("%-10s %-56s %s\n" % (kind, final_net, what))

    handle.write("\nRevision moves (%d)\n\n" % len(moves))
    for name, old_pin, new_pin, net in moves:
        handle.write("%s: net %s from %s to %s\n" % (name, net, old_pin, new_pin))

    handle.write("\nProofs\n\n")
    handle.write("%-56s %6d\n" % ("base nets taken by proved function", sum(1 for value in inputs if value[2] == "proved net")))
    handle.write("%-56s %6d\n" % ("reuse candidates refuted", len(refuted)))
    handle.write("%-56s %6d\n" % ("rectification nets taken, each proved", len(rectified)))
    handle.write("%-56s %6d\n" % ("rectification candidates refuted", rectify_refuted))
    handle.write("%-56s %6d\n" % ("lifts to a driving base cell", len(lifts)))
    handle.write("%-56s %6d\n" % ("restructured pins judged unchanged", len(unproved)))
    handle.write("%-56s %6d\n" % ("  of them proved unchanged (%s)" % (arguments.prove_unchanged or "none named"),
                                      len(to_prove)))

    handle.write("\nCone cells of the changed netlist (%d, before remapping)\n\n" % len(cone_order))
    for master, count in sorted(histogram.items()):
        handle.write("%-40s %6d\n" % (master, count))

    handle.write("\nSpare cells in the final netlist\n\n")
    if spares:
        for master, count in sorted(spares.items()):
            handle.write("%-40s %6d\n" % (master, count))
    else:
        handle.write("none found\n")

print("metal_cones: %d pins to drive, %d cut nets, %d cone cells, %d revision moves%s"
      % (len(drive), len(inputs), len(cone_order), len(moves),
         " (final netlist: a stand-in without spare cells)" if stand_in else ""))
