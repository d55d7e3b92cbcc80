#!/usr/bin/env python3
# ======================================================================
# cone_patch.py
# Edit script of the changed logic cones
# ======================================================================

"""Compares the released and the patched synthesized netlists of one level
and writes the router's edit script for the cones that changed.

An endpoint is an input pin of a register, a macro or a hardened block, or
an output port. Its cone is hashed down to register outputs, ports and
constants, so that gate and net names play no part. The hash of a net is
its reduced ordered decision diagram over those leaves, built from the
gates' Liberty functions in one table for both netlists, so that equal
hashes are equal functions however synthesis mapped them. A cone whose
diagram grows past a bound is hashed by its gate and the hashes of the
gate's inputs instead. The changed cones are taken from the patched netlist. Where a net of a new
cone hashes like a net of the released netlist, the released net is used:
a register output by the register's name, a gate output by the gate's name,
once the released layout's netlist shows that cell on that net. Anything
that cannot be mapped stops the script with a message.
"""

import argparse
import hashlib
import json
import re
import sys


class Refusal(Exception):
    pass


# Nodes of the decision diagrams of both netlists together, and of one
# gate's function; a cone past either is hashed by its gates
DIAGRAM_LIMIT = 6000000
GATE_LIMIT = 50000


# ----------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r'"(?:\\.|[^"\\])*"|/\*.*?\*/|//[^\n]*|\\\n|[{}();:,]|[^\s{}();:,"]+', re.S)


def liberty_tokens(text):
    for match in LIBERTY_TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith("/*") or token.startswith("//") or token == "\\\n":
            continue
        yield token


def unquote(token):
    if token.startswith('"') and token.endswith('"'):
        return token[1:-1]
    return token


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}          # bit name -> direction
        self.functions = {}     # output bit -> function text
        self.clocks = set()
        self.sequential = False
        self.buses = {}         # bus name -> list of bit names, most significant first

    def inputs(self):
        return sorted(pin for pin, direction in self.pins.items() if direction == "input")

    def outputs(self):
        return sorted(pin for pin, direction in self.pins.items() if direction in ("output", "inout"))

    def is_combinational(self):
        outputs = self.outputs()
        return (not self.sequential and outputs
                and all(pin in self.functions for pin in outputs))

    def constant(self):
        """Value of a tie cell, else None."""
        if self.inputs() or len(self.outputs()) != 1 or not self.is_combinational():
            return None
        function = self.functions[self.outputs()[0]].strip()
        return function if function in ("0", "1") else None

    def buffer_input(self):
        """Input pin of a plain buffer, else None."""
        inputs = self.inputs()
        outputs = self.outputs()
        if len(inputs) != 1 or len(outputs) != 1 or not self.is_combinational():
            return None
        function = self.functions[outputs[0]].replace(" ", "").strip("()")
        return inputs[0] if function == inputs[0] else None

    def kind(self):
        """Function of the cell, the same for every drive strength."""
        return (self.sequential, tuple(self.inputs()),
                tuple((pin, self.functions.get(pin, "").replace(" ", "")) for pin in self.outputs()))


def read_liberty(path, cells):
    with open(path) as channel:
        tokens = list(liberty_tokens(channel.read()))
    types = {}
    stack = []          # (group name, argument)
    cell = None
    pin_names = []
    pin_attributes = {}
    bus_type = None
    type_values = {}
    index = 0
    count = len(tokens)
    while index < count:
        token = tokens[index]
        if token == "}":
            group, argument = stack.pop()
            if group in ("pin", "bus") and cell is not None and len(stack) >= 1 and stack[-1][0] == "cell":
                finish_pin(cell, group, argument, pin_attributes, bus_type, types)
            elif group == "pin" and cell is not None and len(stack) >= 2 and stack[-1][0] == "bus":
                pass
            elif group == "cell":
                cell = None
            elif group == "type":
                if "bit_from" in type_values and "bit_to" in type_values:
                    types[argument] = (int(type_values["bit_from"]), int(type_values["bit_to"]))
            index += 1
            continue
        if index + 1 < count and tokens[index + 1] == ":":
            value = unquote(tokens[index + 2]) if index + 2 < count else ""
            if stack and stack[-1][0] in ("pin", "bus") and cell is not None:
                if stack[-1][0] == "bus" or (len(stack) >= 2 and stack[-2][0] == "cell"):
                    pin_attributes[token] = value
                if token == "bus_type":
                    bus_type = value
            elif stack and stack[-1][0] == "type":
                type_values[token] = value
            index += 3
            if index < count and tokens[index] == ";":
                index += 1
            continue
        if index + 1 < count and tokens[index + 1] == "(":
            close = tokens.index(")", index)
            arguments = [unquote(t) for t in tokens[index + 2:close] if t != ","]
            argument = arguments[0] if arguments else ""
            after = tokens[close + 1] if close + 1 < count else ""
            if after == "{":
                if token == "cell":
                    cell = Cell(argument)
                    cells[argument] = cell
                elif token in ("pin", "bus") and cell is not None and stack and stack[-1][0] == "cell":
                    pin_attributes = {}
                    bus_type = None
                elif token in ("ff", "latch", "statetable", "ff_bank", "latch_bank", "memory") and cell is not None:
                    cell.sequential = True
                elif token == "type":
                    type_values = {}
                stack.append((token, argument))
                index = close + 2
            else:
                index = close + 1
                if index < count and tokens[index] == ";":
                    index += 1
            continue
        index += 1
    return cells


def finish_pin(cell, group, argument, attributes, bus_type, types):
    direction = attributes.get("direction", "").strip('"')
    if group == "bus":
        if bus_type not in types:
            raise Refusal("cell %s bus %s has no known type %s" % (cell.name, argument, bus_type))
        first, last = types[bus_type]
        step = -1 if first > last else 1
        bits = ["%s[%d]" % (argument, bit) for bit in range(first, last + step, step)]
        cell.buses[argument] = bits if first > last else list(reversed(bits))
        names = bits
    else:
        names = [argument]
    for name in names:
        cell.pins[name] = direction
        if attributes.get("clock", "").strip('"') == "true":
            cell.clocks.add(name)
        if "function" in attributes and direction in ("output", "inout"):
            cell.functions[name] = attributes["function"]


# ----------------------------------------------------------------------
# Verilog netlist
# ----------------------------------------------------------------------

VERILOG_TOKEN = re.compile(r"\\\S+|/\*.*?\*/|//[^\n]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[A-Za-z_$][A-Za-z0-9_$]*|\d+|[()\[\]{}.,;:=]", re.S)


class Netlist:
    def __init__(self, path, cells, layout=False):
        self.path = path
        self.cells = cells
        self.ports = {}         # bit -> direction
        self.port_order = []
        self.instances = {}     # name -> (cell name, {pin bit: net})
        self.aliases = {}
        self.layout = layout
        self.read(path)
        self.index()

    def read(self, path):
        with open(path) as channel:
            text = channel.read()
        tokens = [t for t in VERILOG_TOKEN.findall(text) if not t.startswith("/*") and not t.startswith("//")]
        tokens = [t[1:] if t.startswith("\\") else t for t in tokens]
        ranges = {}
        position = 0
        modules = 0
        while position < len(tokens):
            token = tokens[position]
            if token == "module":
                modules += 1
                if modules > 1:
                    raise Refusal("%s holds more than one module; a flat netlist is expected" % path)
                position = tokens.index(";", position) + 1
            elif token in ("input", "output", "inout", "wire"):
                end = tokens.index(";", position)
                words = tokens[position + 1:end]
                bits = None
                if words and words[0] == "[":
                    high, low = int(words[1]), int(words[3])
                    step = -1 if high > low else 1
                    bits = list(range(high, low + step, step))
                    words = words[5:]
                for name in [w for w in words if w != ","]:
                    if bits is not None:
                        ranges[name] = bits
                    if token != "wire":
                        self.port_order.append(name)
                        for bit in (["%s[%d]" % (name, b) for b in bits] if bits is not None else [name]):
                            self.ports[bit] = token
                position = end + 1
            elif token == "assign":
                end = tokens.index(";", position)
                equal = tokens.index("=", position)
                left = self.expression(tokens[position + 1:equal], ranges)
                right = self.expression(tokens[equal + 1:end], ranges)
                if len(left) != len(right):
                    raise Refusal("%s: assign of unequal widths" % path)
                for target, source in zip(left, right):
                    self.aliases[target] = source
                position = end + 1
            elif token == "endmodule":
                position += 1
            else:
                cell_name = token
                name = tokens[position + 1]
                if tokens[position + 2] != "(":
                    raise Refusal("%s: cannot read the statement at %s %s" % (path, cell_name, name))
                end = tokens.index(";", position)
                body = tokens[position + 3:end - 1]
                position = end + 1
                if self.layout and cell_name not in self.cells:
                    continue
                self.instances[name] = (cell_name, self.connections(name, cell_name, body, ranges))

    def expression(self, words, ranges):
        """Bits of a net expression, most significant first."""
        if not words:
            return []
        if words[0] == "{":
            bits = []
            depth = 0
            part = []
            for word in words[1:-1]:
                if word == "," and depth == 0:
                    bits.extend(self.expression(part, ranges))
                    part = []
                    continue
                if word in ("{", "["):
                    depth += 1
                elif word in ("}", "]"):
                    depth -= 1
                part.append(word)
            bits.extend(self.expression(part, ranges))
            return bits
        if re.match(r"\d+'[bB]", words[0]):
            value = words[0].split("'")[1][1:].replace("_", "")
            width = int(words[0].split("'")[0])
            value = value.rjust(width, value[0] if value[0] in "xXzZ" else "0")
            return ["1'b%s" % digit for digit in value[-width:]]
        if re.match(r"\d+'", words[0]):
            raise Refusal("%s: constant %s is not binary" % (self.path, words[0]))
        name = words[0]
        if len(words) == 4 and words[1] == "[":
            return ["%s[%s]" % (name, words[2])]
        if len(words) == 6 and words[1] == "[":
            high, low = int(words[2]), int(words[4])
            step = -1 if high > low else 1
            return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
        if len(words) == 1:
            if name in ranges:
                return ["%s[%d]" % (name, bit) for bit in ranges[name]]
            return [name]
        raise Refusal("%s: cannot read the net expression %s" % (self.path, " ".join(words)))

    def connections(self, name, cell_name, body, ranges):
        cell = self.cells.get(cell_name)
        if cell is None:
            raise Refusal("%s: cell %s of %s is in no library given" % (self.path, cell_name, name))
        pins = {}
        position = 0
        while position < len(body):
            if body[position] == ",":
                position += 1
                continue
            if body[position] != "." or body[position + 2] != "(":
                raise Refusal("%s: %s has a connection by order, which is not read" % (self.path, name))
            pin = body[position + 1]
            depth = 0
            end = position + 2
            while True:
                if body[end] == "(":
                    depth += 1
                elif body[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            bits = self.expression(body[position + 3:end], ranges)
            if pin in cell.buses:
                pin_bits = cell.buses[pin]
                if bits and len(bits) != len(pin_bits):
                    raise Refusal("%s: %s.%s has %d bits, its bus %d" % (self.path, name, pin, len(bits), len(pin_bits)))
                for pin_bit, bit in zip(pin_bits, bits):
                    pins[pin_bit] = bit
            elif bits:
                if len(bits) != 1:
                    raise Refusal("%s: %s.%s takes %d bits" % (self.path, name, pin, len(bits)))
                if pin not in cell.pins:
                    raise Refusal("%s: %s has no pin %s on %s" % (self.path, name, pin, cell_name))
                pins[pin] = bits[0]
            position = end + 1
        return pins

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def index(self):
        self.drivers = {}
        self.loads = {}
        for bit, direction in self.ports.items():
            if direction == "input":
                self.drivers[bit] = ("port", bit)
        for name, (cell_name, pins) in self.instances.items():
            cell = self.cells[cell_name]
            for pin, net in list(pins.items()):
                net = self.resolve(net)
                pins[pin] = net
                direction = cell.pins[pin]
                if direction in ("output", "inout"):
                    if net in self.drivers and not self.layout:
                        raise Refusal("%s: net %s has two drivers" % (self.path, net))
                    self.drivers[net] = ("cell", name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def driver(self, net):
        net = self.resolve(net)
        if net.startswith("1'b"):
            value = net[3:]
            if value not in ("0", "1"):
                raise Refusal("%s: constant %s is not 0 or 1" % (self.path, net))
            return ("const", value)
        found = self.drivers.get(net)
        if found is None:
            return ("open", net)
        if found[0] == "cell":
            constant = self.cells[self.instances[found[1]][0]].constant()
            if constant is not None:
                return ("const", constant)
        return found

    def is_boundary(self, name):
        return not self.cells[self.instances[name][0]].is_combinational()


# ----------------------------------------------------------------------
# Cone hashes
# ----------------------------------------------------------------------

def digest(*parts):
    return hashlib.blake2b(repr(parts).encode(), digest_size=16).hexdigest()


class Diagram:
    """Reduced ordered decision diagrams over the cones' leaves. One node
    stands for one function, so equal nodes are equal cones whatever the
    gates."""

    def __init__(self, limit, gate_limit):
        self.nodes = [(None, 0, 0), (None, 1, 1)]
        self.unique = {}
        self.cache = {}
        self.limit = limit
        self.gate_limit = gate_limit
        self.budget = gate_limit

    def start(self):
        """Budget of one gate's function."""
        self.budget = self.gate_limit

    def variable(self, index):
        return self.node(index, 0, 1)

    def node(self, index, low, high):
        if low == high:
            return low
        key = (index, low, high)
        found = self.unique.get(key)
        if found is None:
            self.budget -= 1
            if len(self.nodes) >= self.limit or self.budget < 0:
                raise OverflowError
            found = len(self.nodes)
            self.nodes.append(key)
            self.unique[key] = found
        return found

    def negate(self, f):
        return self.apply("^", f, 1)

    def apply(self, operator, f, g):
        if f > g and operator in "&|^":
            f, g = g, f
        if f <= 1 and g <= 1:
            a, b = f, g
            return {"&": a & b, "|": a | b, "^": a ^ b}[operator]
        if operator == "&" and (f == 0 or f == g):
            return f
        if operator == "&" and f == 1:
            return g
        if operator == "|" and (f == 1 or f == g):
            return 1 if f == 1 else f
        if operator == "|" and f == 0:
            return g
        if operator == "^" and f == 0:
            return g
        if operator == "^" and f == g:
            return 0
        key = (operator, f, g)
        found = self.cache.get(key)
        if found is not None:
            return found
        f_index = self.nodes[f][0] if f > 1 else None
        g_index = self.nodes[g][0] if g > 1 else None
        if g_index is None or (f_index is not None and f_index < g_index):
            index = f_index
        else:
            index = g_index
        f_low, f_high = (self.nodes[f][1], self.nodes[f][2]) if f_index == index else (f, f)
        g_low, g_high = (self.nodes[g][1], self.nodes[g][2]) if g_index == index else (g, g)
        result = self.node(index, self.apply(operator, f_low, g_low), self.apply(operator, f_high, g_high))
        self.cache[key] = result
        return result


FUNCTION_TOKEN = re.compile(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()]")


def function_tree(text):
    """Liberty function as a nested tuple."""
    tokens = FUNCTION_TOKEN.findall(text.replace(" ", "*") if re.search(r"\w\s+\w", text) else text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("!", primary())
        elif token == "(":
            node = either()
            if take() != ")":
                raise Refusal("unbalanced function %s" % text)
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("!", node)
        return node

    def both():
        node = primary()
        while peek() in ("*", "&"):
            take()
            node = ("&", node, primary())
        return node

    def exclusive():
        node = both()
        while peek() == "^":
            take()
            node = ("^", node, both())
        return node

    def either():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("|", node, exclusive())
        return node

    tree = either()
    if peek() is not None:
        raise Refusal("cannot read the function %s" % text)
    return tree


def evaluate(diagram, tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "!":
        return diagram.negate(evaluate(diagram, tree[1], values))
    return diagram.apply(kind, evaluate(diagram, tree[1], values), evaluate(diagram, tree[2], values))


def leaf_order(netlist, known):
    """Leaves in the order in which a depth-first walk from the endpoints
    meets them, which keeps the diagrams of muxes and compares small."""
    order = []
    seen = set()
    starts = []
    for name in sorted(netlist.instances):
        if netlist.is_boundary(name):
            cell_name, pins = netlist.instances[name]
            starts.extend(pins[pin] for pin in netlist.cells[cell_name].inputs() if pin in pins)
    starts.extend(bit for bit in sorted(netlist.ports) if netlist.ports[bit] == "output")
    for start in starts:
        stack = [netlist.resolve(start)]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = netlist.driver(net)
            if driver[0] == "const":
                continue
            if driver[0] == "port":
                key = ("port", driver[1])
            elif driver[0] == "open":
                key = ("open", net)
            elif netlist.is_boundary(driver[1]):
                key = ("register", driver[1], driver[2])
            else:
                cell_name, pins = netlist.instances[driver[1]]
                inputs = [pins[pin] for pin in netlist.cells[cell_name].inputs() if pin in pins]
                stack.extend(netlist.resolve(n) for n in reversed(inputs))
                continue
            if key not in known:
                known.add(key)
                order.append(key)
    return order


class Hasher:
    """Hash of every net: its decision diagram where that stays small,
    else its gate and the hashes of the gate's inputs."""

    def __init__(self, netlist, diagram, variables):
        self.netlist = netlist
        self.diagram = diagram
        self.variables = variables
        self.memo = {}
        self.function = {}
        self.trees = {}

    def leaf(self, current, key):
        index = self.variables.get(key)
        node = None
        if index is not None:
            try:
                node = self.diagram.variable(index)
            except OverflowError:
                node = None
        self.function[current] = node
        self.memo[current] = ("f%d" % node) if node is not None else digest(*key)

    def of(self, net):
        """Hash of a net, computed without recursion."""
        netlist = self.netlist
        net = netlist.resolve(net)
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        visiting = set()
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            driver = netlist.driver(current)
            if driver[0] == "const":
                self.function[current] = int(driver[1])
                self.memo[current] = "f%s" % driver[1]
            elif driver[0] == "port":
                self.leaf(current, ("port", driver[1]))
            elif driver[0] == "open":
                self.leaf(current, ("open", current))
            elif netlist.is_boundary(driver[1]):
                self.leaf(current, ("register", driver[1], driver[2]))
            else:
                cell_name, pins = netlist.instances[driver[1]]
                cell = netlist.cells[cell_name]
                for pin in cell.inputs():
                    if pin not in pins:
                        raise Refusal("%s: input %s of %s is unconnected" % (netlist.path, pin, driver[1]))
                inputs = [netlist.resolve(pins[pin]) for pin in cell.inputs()]
                missing = [n for n in inputs if n not in self.memo]
                if missing:
                    if current in visiting:
                        raise Refusal("%s: combinational loop through %s" % (netlist.path, driver[1]))
                    visiting.add(current)
                    stack.extend(missing)
                    continue
                node = None
                if all(self.function.get(n) is not None for n in inputs):
                    key = (cell_name, driver[2])
                    if key not in self.trees:
                        self.trees[key] = function_tree(cell.functions[driver[2]])
                    values = {pin: self.function[n] for pin, n in zip(cell.inputs(), inputs)}
                    try:
                        self.diagram.start()
                        node = evaluate(self.diagram, self.trees[key], values)
                    except OverflowError:
                        node = None
                self.function[current] = node
                if node is not None:
                    self.memo[current] = "f%d" % node
                else:
                    self.memo[current] = digest("cell", cell.kind(), driver[2], tuple(self.memo[n] for n in inputs))
            stack.pop()
        return self.memo[net]


def leaves(netlist):
    found = set()
    for bit, direction in netlist.ports.items():
        if direction == "input":
            found.add(("port", bit))
    for name, (cell_name, pins) in netlist.instances.items():
        if netlist.is_boundary(name):
            for pin in netlist.cells[cell_name].outputs():
                found.add(("register", name, pin))
    for net in netlist.loads:
        if netlist.driver(net)[0] == "open":
            found.add(("open", net))
    return found


def endpoints(netlist, hasher):
    """Hash of every endpoint: boundary cell input pins and output ports."""
    found = {}
    for name, (cell_name, pins) in netlist.instances.items():
        if not netlist.is_boundary(name):
            continue
        cell = netlist.cells[cell_name]
        for pin in cell.inputs():
            net = pins.get(pin)
            found[("pin", name, pin)] = hasher.of(net) if net is not None else "unconnected"
    for bit, direction in netlist.ports.items():
        if direction == "output":
            found[("port", bit)] = hasher.of(bit)
    return found


def fanin_cells(netlist, nets):
    """Combinational cells in the cones of some nets."""
    cells = set()
    stack = [netlist.resolve(n) for n in nets]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = netlist.driver(net)
        if driver[0] != "cell" or netlist.is_boundary(driver[1]):
            continue
        cells.add(driver[1])
        cell_name, pins = netlist.instances[driver[1]]
        for pin in netlist.cells[cell_name].inputs():
            if pin in pins:
                stack.append(pins[pin])
    return cells


# ----------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------

def eco_name(name, stem):
    """New cell or net name, kept in its unit."""
    unit, dot, leaf = name.rpartition(".")
    leaf = re.sub(r"[^A-Za-z0-9_]", "_", leaf).strip("_")
    return "%s%s%s_%s" % (unit, dot, stem, leaf)


class Patch:
    def __init__(self, old, new, layout):
        self.old = old
        self.new = new
        self.layout = layout
        diagram = Diagram(DIAGRAM_LIMIT, GATE_LIMIT)
        known = set()
        order = leaf_order(old, known) + leaf_order(new, known)
        order += sorted((leaves(old) | leaves(new)) - known)
        variables = {key: index for index, key in enumerate(order)}
        self.old_hash = Hasher(old, diagram, variables)
        self.new_hash = Hasher(new, diagram, variables)
        self.old_by_hash = {}
        self.cells = {}         # new cell name -> (eco name, master)
        self.nets = {}          # new net -> source
        self.connections = []   # (instance, pin, source)
        self.reused = set()     # released nets the patch reads
        self.original = {}      # eco name -> name in the patched netlist
        self.pending = []       # new registers whose inputs are still open

    def index_old(self):
        for net in set(self.old.drivers) | set(self.old.loads):
            self.old_by_hash.setdefault(self.old_hash.of(net), []).append(net)

    def layout_has(self, name, pin):
        if self.layout is None:
            return True
        entry = self.layout.instances.get(name)
        return entry is not None and pin in entry[1]

    def released_source(self, net_hash, unit):
        """A released net of this hash that the layout still has, from the
        same unit where there is one, and from a gate before a buffer."""
        candidates = []
        for net in self.old_by_hash.get(net_hash, []):
            driver = self.old.driver(net)
            if driver[0] == "const":
                return ("constant", driver[1]), net
            if driver[0] == "port":
                return ("port", driver[1]), net
            if driver[0] != "cell":
                continue
            name, pin = driver[1], driver[2]
            cell = self.old.cells[self.old.instances[name][0]]
            if self.layout_has(name, pin):
                elsewhere = name.rpartition(".")[0] != unit
                candidates.append((elsewhere, cell.buffer_input() is not None, name, pin, net))
        if not candidates:
            return None, None
        candidates.sort()
        _, _, name, pin, net = candidates[0]
        return ("driver", name, pin), net

    def source(self, net):
        """Source of a net of the patched netlist, built where needed."""
        net = self.new.resolve(net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.nets:
                stack.pop()
                continue
            driver = self.new.driver(current)
            if driver[0] == "const":
                self.nets[current] = ("constant", driver[1])
                stack.pop()
                continue
            if driver[0] == "open":
                raise Refusal("net %s of the patched netlist has no driver" % current)
            if driver[0] == "port":
                if self.old.ports.get(driver[1]) != "input":
                    raise Refusal("input %s is not a port of the released netlist" % driver[1])
                self.nets[current] = ("port", driver[1])
                stack.pop()
                continue
            unit = driver[1].rpartition(".")[0] if driver[0] == "cell" else ""
            reuse, old_net = self.released_source(self.new_hash.of(current), unit)
            if reuse is not None:
                self.nets[current] = reuse
                self.reused.add(old_net)
                stack.pop()
                continue
            name, pin = driver[1], driver[2]
            cell_name, pins = self.new.instances[name]
            cell = self.new.cells[cell_name]
            if self.new.is_boundary(name):
                if name in self.old.instances:
                    raise Refusal("register %s exists in both netlists but its output %s is not found in the layout"
                                  % (name, pin))
                self.add_register(name)
                self.nets[current] = ("net", eco_name(current, "eco_net"))
                stack.pop()
                continue
            waiting = [pins[p] for p in cell.inputs() if p in pins and self.new.resolve(pins[p]) not in self.nets]
            if waiting:
                stack.extend(self.new.resolve(n) for n in waiting)
                if len(stack) > 1000000:
                    raise Refusal("cone of %s does not end" % net)
                continue
            cell_eco = eco_name(name, "eco")
            self.cells[name] = (cell_eco, cell_name)
            self.original[cell_eco] = name
            for p in cell.inputs():
                if p not in pins:
                    raise Refusal("input %s of %s is unconnected in the patched netlist" % (p, name))
                self.connections.append((cell_eco, p, self.nets[self.new.resolve(pins[p])]))
            for p in cell.outputs():
                if p in pins:
                    out = self.new.resolve(pins[p])
                    self.nets[out] = ("net", eco_name(out, "eco_net"))
                    self.connections.append((cell_eco, p, self.nets[out]))
            stack.pop()
        return self.nets[net]

    def add_register(self, name):
        if name in self.cells:
            return
        if self.layout is not None and name in self.layout.instances:
            raise Refusal("new register %s already names a cell of the layout" % name)
        cell_name, pins = self.new.instances[name]
        cell = self.new.cells[cell_name]
        if not cell.sequential or cell.buses:
            raise Refusal("new cell %s (%s) is a macro or block, which an ECO cannot add" % (name, cell_name))
        self.cells[name] = (name, cell_name)
        self.original[name] = name
        for p in cell.outputs():
            if p in pins:
                out = self.new.resolve(pins[p])
                self.nets[out] = ("net", eco_name(out, "eco_net"))
                self.connections.append((name, p, self.nets[out]))
        self.pending.append(name)


def build(arguments):
    cells = {}
    for path in arguments.liberty:
        read_liberty(path, cells)
    old = Netlist(arguments.released, cells)
    new = Netlist(arguments.patched, cells)
    layout = Netlist(arguments.layout, cells, layout=True) if arguments.layout else None

    if old.port_order != new.port_order or old.ports != new.ports:
        raise Refusal("the ports differ between the netlists, which an ECO does not change")

    patch = Patch(old, new, layout)
    old_ends = endpoints(old, patch.old_hash)
    new_ends = endpoints(new, patch.new_hash)

    # Registers by name
    old_boundary = {n for n in old.instances if old.is_boundary(n)}
    new_boundary = {n for n in new.instances if new.is_boundary(n)}
    for name in sorted(old_boundary & new_boundary):
        old_kind = cells[old.instances[name][0]].kind()
        new_kind = cells[new.instances[name][0]].kind()
        if old_kind != new_kind:
            raise Refusal("register %s is %s in the released netlist and %s in the patched one"
                          % (name, old.instances[name][0], new.instances[name][0]))
        if layout is not None and name not in layout.instances:
            raise Refusal("register %s of the released netlist is not in the layout" % name)
    added_registers = sorted(new_boundary - old_boundary)
    removed_registers = sorted(old_boundary - new_boundary)
    for name in removed_registers:
        if cells[old.instances[name][0]].buses or not cells[old.instances[name][0]].sequential:
            raise Refusal("cell %s (%s) would go, which an ECO does not do" % (name, old.instances[name][0]))

    # Endpoints whose cone changed
    changed = sorted(key for key in old_ends if key in new_ends and old_ends[key] != new_ends[key])
    unchanged = [key for key in old_ends if key in new_ends and old_ends[key] == new_ends[key]]
    patch.index_old()

    # New cones, register by register
    moves = []
    for key in changed:
        net = new.instances[key[1]][1].get(key[2]) if key[0] == "pin" else key[1]
        if net is None:
            moves.append((key, ("open",)))
        else:
            moves.append((key, patch.source(net)))
    for name in added_registers:
        patch.add_register(name)
    while patch.pending:
        name = patch.pending.pop()
        cell_name, pins = new.instances[name]
        for pin in cells[cell_name].inputs():
            if pin not in pins:
                raise Refusal("input %s of new register %s is unconnected" % (pin, name))
            patch.connections.append((name, pin, patch.source(pins[pin])))

    # Released cells that only the changed cones used
    live_nets = [old.instances[k[1]][1][k[2]] for k in unchanged if k[0] == "pin" and k[2] in old.instances[k[1]][1]]
    live_nets += [k[1] for k in unchanged if k[0] == "port"]
    live_nets += list(patch.reused)
    live = fanin_cells(old, live_nets)
    dead_nets = [old.instances[k[1]][1][k[2]] for k in changed if k[0] == "pin" and k[2] in old.instances[k[1]][1]]
    dead_nets += [k[1] for k in changed if k[0] == "port"]
    for name in removed_registers:
        pins = old.instances[name][1]
        dead_nets += [pins[p] for p in cells[old.instances[name][0]].inputs() if p in pins]
    removed_cells = sorted(fanin_cells(old, dead_nets) - live) + removed_registers

    return dict(old=old, new=new, patch=patch, changed=changed, moves=moves,
                added_registers=added_registers, removed_registers=removed_registers,
                removed_cells=removed_cells, old_ends=old_ends, new_ends=new_ends)


# ----------------------------------------------------------------------
# Edit script
# ----------------------------------------------------------------------

def tcl_word(text):
    return "{%s}" % text if re.search(r"[\s\[\]$\\\"{};]", text) else text


def tcl_source(source):
    return "{%s}" % " ".join(tcl_word(part) for part in source)


def write_script(result, arguments):
    patch = result["patch"]
    cells = result["old"].cells
    lines = []
    lines.append("# " + "=" * 70)
    lines.append("# %s" % arguments.output.rsplit("/", 1)[-1])
    lines.append("# Functional ECO edits for the router")
    lines.append("# " + "=" * 70)
    lines.append("")
    lines.append("# Released netlist %s" % arguments.released)
    lines.append("# Patched netlist  %s" % arguments.patched)
    lines.append("")
    lines.append("# New cells, registers under their own names")
    for name in sorted(patch.cells):
        eco, master = patch.cells[name]
        lines.append("eco_cell %s %s" % (tcl_word(eco), master))
    lines.append("")
    lines.append("# New nets")
    new_nets = sorted({s[1] for s in patch.nets.values() if s[0] == "net"})
    for net in new_nets:
        lines.append("eco_net %s" % tcl_word(net))
    lines.append("")
    lines.append("# Pins of the new cells")
    for instance, pin, source in patch.connections:
        cell = cells[result["new"].instances[patch.original[instance]][0]]
        command = "eco_clock" if pin in cell.clocks else "eco_connect"
        lines.append("%s %s %s %s" % (command, tcl_word(instance), tcl_word(pin), tcl_source(source)))
    lines.append("")
    lines.append("# Changed endpoints of the released layout")
    for key, source in result["moves"]:
        if key[0] == "pin":
            kind = "clock" if key[2] in cells[result["old"].instances[key[1]][0]].clocks else "pin"
            lines.append("eco_move %s %s %s %s" % (kind, tcl_word(key[1]), tcl_word(key[2]), tcl_source(source)))
        else:
            lines.append("eco_move port %s {} %s" % (tcl_word(key[1]), tcl_source(source)))
    lines.append("")
    lines.append("# Released cells that only the changed cones read")
    for name in result["removed_cells"]:
        lines.append("eco_remove %s" % tcl_word(name))
    lines.append("")
    lines.append("# Report")
    for key, _ in result["moves"]:
        label = "%s/%s" % (key[1], key[2]) if key[0] == "pin" else key[1]
        lines.append("eco_changed %s" % tcl_word(label))
    for name in result["added_registers"]:
        lines.append("eco_changed %s" % tcl_word(name + "/new"))
    for name in result["removed_registers"]:
        lines.append("eco_changed %s" % tcl_word(name + "/removed"))
    with open(arguments.output, "w") as channel:
        channel.write("\n".join(lines) + "\n")


def main():
    sys.setrecursionlimit(20000)
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--released", required=True, help="synthesized netlist of the released layout")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched sources")
    parser.add_argument("--layout", help="netlist written from the released layout")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty of every cell and block")
    parser.add_argument("--output", required=True, help="edit script to write")
    parser.add_argument("--summary", help="JSON summary to write")
    arguments = parser.parse_args()

    try:
        result = build(arguments)
    except Refusal as refusal:
        print("cone_patch: refused: %s" % refusal, file=sys.stderr)
        return 1

    patch = result["patch"]
    if not result["moves"] and not result["added_registers"] and not result["removed_registers"]:
        print("cone_patch: refused: the netlists have the same cones, so there is nothing to patch", file=sys.stderr)
        return 1
    write_script(result, arguments)

    new_cells = sorted(patch.cells)
    summary = {
        "changed_endpoints": ["%s/%s" % (k[1], k[2]) if k[0] == "pin" else k[1] for k, _ in result["moves"]],
        "changed_registers": sorted({k[1] for k, _ in result["moves"] if k[0] == "pin"}),
        "added_registers": result["added_registers"],
        "removed_registers": result["removed_registers"],
        "cells_added": len(new_cells),
        "cells_removed": len(result["removed_cells"]),
        "nets_added": len({s[1] for s in patch.nets.values() if s[0] == "net"}),
        "nets_reused": len(patch.reused),
        "endpoints": len(result["new_ends"]),
    }
    if arguments.summary:
        with open(arguments.summary, "w") as channel:
            json.dump(summary, channel, indent=1)
    for key in ("endpoints", "cells_added", "cells_removed", "nets_added", "nets_reused"):
        print("cone_patch: %-18s %s" % (key, summary[key]))
    for key in ("changed_registers", "added_registers", "removed_registers"):
        print("cone_patch: %-18s %d %s" % (key, len(summary[key]), " ".join(summary[key][:12])
                                           + (" ..." if len(summary[key]) > 12 else "")))
    return 0


if __name__ == "__main__":
    sys.exit(main())
