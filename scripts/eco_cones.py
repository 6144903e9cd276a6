#!/usr/bin/env python3
"""Functional ECO by cone transplant, and the count of what an ECO changed.

transplant takes the routed start netlist, the start's own synthesized
netlist (the base) and the synthesized netlist of the patched RTL.
Registers, macros, clock gates and ports match by name; gates and nets do
not. All three are simulated on the same random patterns (uniform, sparse
and dense), and every register, macro or clock gate input and every output
port whose signature differs between base and patched netlist is changed. Random patterns miss
rare conditions (a carry into a high bit), so the other bits of a bus with
a change are proved by SAT. The cone of each changed pin is then walked back
in the patched netlist: a start net proved equal to the patched net is
reused, and a gate is copied only where none is. The result is an edit list
for the layout step, ending with the start cells that the change leaves
driving nothing.

report counts the cells added, removed, resized and moved, and the nets
rerouted, between the start DEF and the final DEF of an ECO.
"""

import argparse
import fnmatch
import gzip
import math
import os
import random
import re
import sys
import time
from collections import defaultdict

from pysat.solvers import Solver


class Refusal(Exception):
    pass


# Liberty

TOKEN = re.compile(r"\s*(?:(!)|(\()|(\))|(\*|&)|(\+|\|)|(\^)|([A-Za-z_][A-Za-z0-9_\[\]]*)|([01])|(\S))")


def parse_function(text):
    """A Liberty function as a tree of ('and'|'or'|'xor', a, b), ('not', a),
    ('pin', name) and ('const', 0 or 1)."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.group(9):
            raise Refusal(f"cannot read the function {text!r}")
        position = match.end()
        kind = match.lastindex
        tokens.append((kind, match.group(kind)))
    index = 0

    def peek():
        return tokens[index][0] if index < len(tokens) else None

    def expression():
        nonlocal index
        left = term()
        while peek() in (5, 6):
            operator = "or" if peek() == 5 else "xor"
            index += 1
            left = (operator, left, term())
        return left

    def term():
        nonlocal index
        left = factor()
        while True:
            if peek() == 4:
                index += 1
                left = ("and", left, factor())
            elif peek() in (1, 2, 7, 8):
                left = ("and", left, factor())
            else:
                return left

    def factor():
        nonlocal index
        kind = peek()
        if kind == 1:
            index += 1
            return ("not", factor())
        if kind == 2:
            index += 1
            inner = expression()
            if peek() != 3:
                raise Refusal(f"unbalanced function {text!r}")
            index += 1
            return inner
        if kind == 7:
            index += 1
            return ("pin", tokens[index - 1][1])
        if kind == 8:
            index += 1
            return ("const", int(tokens[index - 1][1]))
        raise Refusal(f"cannot read the function {text!r}")

    tree = expression()
    if index != len(tokens):
        raise Refusal(f"cannot read the function {text!r}")
    return tree


class CellType:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.buses = {}
        self.state = None
        self.sequential = False

    @property
    def kind(self):
        if not self.outputs:
            return "empty"
        if self.sequential:
            return "source"
        return "logic"


def read_liberty(paths, macros):
    """Cells with their pins, output functions and flip-flop models. Only
    what the transplant needs is read: groups are followed by their braces,
    and attributes by the group they stand in."""
    cells = {}
    header = re.compile(r"^\s*(\w+)\s*\((.*)\)\s*\{")
    attribute = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        stack = []
        types = {}
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                opened = header.match(line)
                setting = None if opened else attribute.match(line)
                if opened:
                    kind, name = opened.group(1), opened.group(2).strip().strip('"')
                    if kind == "cell":
                        cell = CellType(name)
                        cells[name] = cell
                    elif cell and kind in ("pin", "bus") and stack and stack[-1][0] == "cell":
                        pin = {"name": name, "kind": kind}
                    elif cell and kind in ("ff", "latch", "statetable", "memory"):
                        cell.sequential = True
                        if kind == "ff":
                            cell.state = {"vars": [part.strip() for part in name.split(",")]}
                    elif kind == "type":
                        types[name] = {}
                    stack.append((kind, name))
                    pushes = line.count("{") - 1
                    stack.extend([("inner", "")] * pushes)
                elif setting and stack:
                    key, value = setting.group(1), setting.group(2).strip()
                    kind, name = stack[-1]
                    if kind == "type" and key in ("bit_from", "bit_to"):
                        types[name][key] = int(value)
                    elif pin is not None and kind in ("pin", "bus") and len(stack) >= 2 and stack[-2][0] == "cell":
                        pin[key] = value
                    elif cell and kind == "ff" and key in ("next_state", "clocked_on"):
                        cell.state[key] = value
                    elif cell and kind == "cell" and key == "clock_gating_integrated_cell":
                        cell.sequential = True
                    stack.extend([("inner", "")] * line.count("{"))
                else:
                    stack.extend([("inner", "")] * line.count("{"))
                for _ in range(line.count("}")):
                    if not stack:
                        raise Refusal(f"{path}: unbalanced braces")
                    kind, name = stack.pop()
                    if kind in ("pin", "bus") and pin is not None and stack and stack[-1][0] == "cell":
                        finish_pin(cell, pin, types)
                        pin = None
                    elif kind == "cell":
                        cell = None
    for name in macros:
        if name not in cells:
            raise Refusal(f"macro {name} is in no Liberty file given")
        cells[name].sequential = True
    for cell in cells.values():
        if cell.kind == "logic":
            for output, function in cell.outputs.items():
                if function is None:
                    raise Refusal(f"cell {cell.name} has no function on {output}")
        if cell.state is not None:
            if "next_state" not in cell.state:
                raise Refusal(f"cell {cell.name} has a flip-flop without next_state")
            cell.state["tree"] = parse_function(cell.state["next_state"])
    return cells


def finish_pin(cell, pin, types):
    direction = pin.get("direction")
    names = [pin["name"]]
    if pin["kind"] == "bus":
        bus = types.get(pin.get("bus_type"))
        if not bus:
            raise Refusal(f"cell {cell.name} bus {pin['name']} has no type")
        step = 1 if bus["bit_to"] >= bus["bit_from"] else -1
        bits = list(range(bus["bit_from"], bus["bit_to"] + step, step))
        cell.buses[pin["name"]] = bits
        names = [f"{pin['name']}[{bit}]" for bit in bits]
    if direction == "input":
        cell.inputs.extend(names)
    elif direction == "output":
        function = pin.get("function")
        for name in names:
            cell.outputs[name] = parse_function(function) if function and pin["kind"] == "pin" else None


# Verilog netlists

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=#]")


def odb_name(token):
    """The database's name of a Verilog identifier: an escaped name keeps
    its brackets escaped."""
    if token.startswith("\\"):
        return re.sub(r"([\[\]/])", r"\\\1", token[1:])
    return token


class Netlist:
    def __init__(self, path, top, cell_types):
        self.path = path
        self.types = cell_types
        self.cells = {}
        self.inputs = []
        self.outputs = []
        self.vectors = {}
        self.aliases = []
        text = open(path).read()
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
        tokens = VERILOG_TOKEN.findall(text)
        self.read(tokens, top, cell_types)
        self.connect()

    def read(self, tokens, top, cell_types):
        index = 0
        found = False
        while index < len(tokens):
            if tokens[index] == "module" and odb_name(tokens[index + 1]) == top:
                found = True
                break
            index += 1
        if not found:
            raise Refusal(f"{self.path}: no module {top}")
        while tokens[index] != ";":
            index += 1
        index += 1
        while tokens[index] != "endmodule":
            word = tokens[index]
            end = tokens.index(";", index)
            statement = tokens[index:end]
            index = end + 1
            if word in ("input", "output", "inout", "wire"):
                names = statement[1:]
                width = None
                if names and names[0] == "[":
                    width = (int(names[1]), int(names[3]))
                    names = names[5:]
                for name in names:
                    if name == ",":
                        continue
                    name = odb_name(name)
                    if width:
                        self.vectors[name] = width
                    bits = self.bits(name)
                    if word == "input":
                        self.inputs.extend(bits)
                    elif word == "output":
                        self.outputs.extend(bits)
                    elif word == "inout":
                        raise Refusal(f"{self.path}: inout port {name}")
            elif word == "assign":
                split = statement.index("=")
                left = self.expression(statement[1:split])
                right = self.expression(statement[split + 1:])
                if len(left) != len(right):
                    raise Refusal(f"{self.path}: assign of unequal widths")
                self.aliases.extend(zip(left, right))
            else:
                master, name = word, odb_name(statement[1])
                if master not in cell_types:
                    raise Refusal(f"{self.path}: cell {name} has the unknown master {master}")
                cell_type = cell_types[master]
                pins = {}
                position = 3
                while position < len(statement) - 1:
                    if statement[position] == ",":
                        position += 1
                        continue
                    if statement[position] != ".":
                        raise Refusal(f"{self.path}: cannot read the connections of {name}")
                    pin = statement[position + 1]
                    depth = 0
                    start = position + 3
                    cursor = position + 2
                    while True:
                        if statement[cursor] == "(":
                            depth += 1
                        elif statement[cursor] == ")":
                            depth -= 1
                            if depth == 0:
                                break
                        cursor += 1
                    bits = self.expression(statement[start:cursor])
                    position = cursor + 1
                    if not bits:
                        continue
                    if pin in cell_type.buses:
                        indices = cell_type.buses[pin]
                        if len(indices) != len(bits):
                            raise Refusal(f"{self.path}: {name} pin {pin} has {len(bits)} bits, not {len(indices)}")
                        for bit, net in zip(indices, bits):
                            pins[f"{pin}[{bit}]"] = net
                    elif len(bits) == 1:
                        pins[pin] = bits[0]
                    else:
                        raise Refusal(f"{self.path}: {name} pin {pin} takes {len(bits)} bits")
                self.cells[name] = (master, pins)

    def bits(self, name, select=None):
        if select is not None:
            return [f"{name}[{bit}]" for bit in select]
        if name in self.vectors:
            high, low = self.vectors[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def expression(self, tokens):
        bits = []
        position = 0
        if tokens and tokens[0] == "{":
            tokens = tokens[1:-1]
        while position < len(tokens):
            token = tokens[position]
            if token == ",":
                position += 1
                continue
            if "'" in token:
                width, value = token.split("'")
                base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
                number = int(value[1:].replace("_", ""), base)
                bits.extend(f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width))))
                position += 1
                continue
            name = odb_name(token)
            if position + 1 < len(tokens) and tokens[position + 1] == "[":
                if tokens[position + 3] == ":":
                    high, low = int(tokens[position + 2]), int(tokens[position + 4])
                    step = -1 if high >= low else 1
                    bits.extend(self.bits(name, range(high, low + step, step)))
                    position += 6
                else:
                    bits.extend(self.bits(name, [int(tokens[position + 2])]))
                    position += 4
            else:
                bits.extend(self.bits(name))
                position += 1
        return bits

    def connect(self):
        """Drivers and loads of every net; an assign is kept as a buffer."""
        self.driver = {}
        self.loads = defaultdict(list)
        for bit in self.inputs:
            self.driver[bit] = ("port", bit)
        for bit in ("1'b0", "1'b1"):
            self.driver[bit] = ("const", int(bit[-1]))
        for number, (left, right) in enumerate(self.aliases):
            self.cells[f"assign {number}"] = ("assign", {"A": right, "Y": left})
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if master == "assign":
                    output = pin == "Y"
                else:
                    output = pin in self.types[master].outputs
                if output:
                    if net in self.driver:
                        raise Refusal(f"{self.path}: net {net} has several drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for bit in self.outputs:
            self.loads[bit].append(("port", bit))


# Simulation and SAT


def compile_function(tree, mask_name="M"):
    if tree[0] == "pin":
        return f"v[{tree[1]!r}]"
    if tree[0] == "const":
        return mask_name if tree[1] else "0"
    if tree[0] == "not":
        return f"({mask_name} ^ {compile_function(tree[1])})"
    operator = {"and": "&", "or": "|", "xor": "^"}[tree[0]]
    return f"({compile_function(tree[1])} {operator} {compile_function(tree[2])})"


def pins_of(tree, found=None):
    found = set() if found is None else found
    if tree[0] == "pin":
        found.add(tree[1])
    for child in tree[1:]:
        if isinstance(child, tuple):
            pins_of(child, found)
    return found


class Model:
    """One netlist with its signatures and, on demand, its SAT encoding."""


    def __init__(self, label, netlist, cell_types, patterns):
        self.label = label
        self.netlist = netlist
        self.types = cell_types
        self.mask = (1 << patterns) - 1
        self.signature = {}
        self.literal = {}
        self.order = self.sort()

    def cell_kind(self, master):
        return "logic" if master == "assign" else self.types[master].kind

    def sort(self):
        """Logic cells in the order of evaluation, by the nets they read."""
        netlist = self.netlist
        waiting = {}
        readers = defaultdict(list)
        ready = []
        for name, (master, pins) in netlist.cells.items():
            if self.cell_kind(master) != "logic":
                continue
            count = 0
            for pin, net in pins.items():
                if self.is_output(master, pin):
                    continue
                driver = netlist.driver.get(net)
                if driver and driver[0] not in ("port", "const") and self.cell_kind(netlist.cells[driver[0]][0]) == "logic":
                    count += 1
                    readers[driver[0]].append(name)
            waiting[name] = count
            if count == 0:
                ready.append(name)
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for reader in readers[name]:
                waiting[reader] -= 1
                if waiting[reader] == 0:
                    ready.append(reader)
        if len(order) != len(waiting):
            stuck = sorted(name for name, count in waiting.items() if count)[:5]
            raise Refusal(f"{netlist.path}: combinational loop through {' '.join(stuck)}")
        return order

    def is_output(self, master, pin):
        if master == "assign":
            return pin == "Y"
        return pin in self.types[master].outputs

    def function(self, master, pin):
        if master == "assign":
            return ("pin", "A")
        return self.types[master].outputs[pin]

    def simulate(self, source_value, compiled):
        netlist = self.netlist
        signature = self.signature
        for net, driver in netlist.driver.items():
            if driver[0] == "const":
                signature[net] = self.mask if driver[1] else 0
            elif driver[0] == "port":
                signature[net] = source_value(("port", net))
            else:
                master, pins = netlist.cells[driver[0]]
                if self.cell_kind(master) == "source":
                    signature[net] = source_value(("pin", self.label, driver[0], driver[1], master))
        for name in self.order:
            master, pins = netlist.cells[name]
            values = {}
            outputs = []
            for pin, net in pins.items():
                if self.is_output(master, pin):
                    outputs.append((pin, net))
                elif net in signature:
                    values[pin] = signature[net]
                else:
                    raise Refusal(f"{netlist.path}: {name} reads the undriven net {net}")
            for pin, net in outputs:
                key = (master, pin)
                if key not in compiled:
                    code = compile_function(self.function(master, pin))
                    compiled[key] = eval(f"lambda v, M: {code}")
                try:
                    signature[net] = compiled[key](values, self.mask)
                except KeyError as missing:
                    raise Refusal(f"{netlist.path}: {name} ({master}) leaves input {missing} open")


class Prover:
    """Equivalence of a patched net with a start net, each query a small
    SAT instance of its own. Patched nets already matched to a start net
    cut both cones there. Cut points can hide a relation between the cut
    nets, so a difference found across cuts is looked at again on the whole
    cones before it is believed."""

    def __init__(self, start_model, patched_model, source_key, held_literal, matched, root):
        self.start = start_model
        self.patched = patched_model
        self.source_key = source_key
        self.held_literal = held_literal
        self.matched = matched
        self.root = root
        self.calls = 0
        self.cut_roots = set()
        self.limit = 5000

    def same(self, patched_net, start_net, budget, invert=False, cuts=True, recheck=True):
        """True if equal (or complementary with invert), False if not,
        None if the budget ran out."""
        self.calls += 1
        self.clauses = []
        self.count = 1
        self.clauses.append([1])
        self.variables = {}
        self.memo = {}
        self.cuts = cuts
        self.gates = 0
        try:
            first = self.literal(self.patched, patched_net, top=True)
            if start_net in CONSTANTS:
                second = self.constant(start_net)
            else:
                second = self.literal(self.start, start_net, top=True)
        except ConeTooLarge:
            return None
        if invert:
            second = -second
        if first == second:
            return True
        if first == -second:
            return False
        self.clauses.append([first, second])
        self.clauses.append([-first, -second])
        with Solver(name="minisat22", bootstrap_with=self.clauses) as solver:
            solver.conf_budget(budget)
            result = solver.solve_limited()
        if result is False:
            return True
        if result is None:
            return None
        if cuts and recheck:
            return self.same(patched_net, start_net, budget, invert, cuts=False)
        return False

    def new(self):
        self.count += 1
        return self.count

    def variable(self, key):
        if key not in self.variables:
            self.variables[key] = self.new()
        return self.variables[key]

    def encode(self, tree, values):
        if tree[0] == "pin":
            return values[tree[1]]
        if tree[0] == "const":
            return 1 if tree[1] else -1
        if tree[0] == "not":
            return -self.encode(tree[1], values)
        left = self.encode(tree[1], values)
        right = self.encode(tree[2], values)
        out = self.new()
        add = self.clauses.append
        if tree[0] == "and":
            add([-out, left])
            add([-out, right])
            add([out, -left, -right])
        elif tree[0] == "or":
            add([out, -left])
            add([out, -right])
            add([-out, left, right])
        else:
            add([-out, left, right])
            add([-out, -left, -right])
            add([out, -left, right])
            add([out, left, -right])
        return out

    def source(self, key):
        """A register output from its state, any other source as a free
        variable, a held port as its constant."""
        if key[0] == "port":
            held = self.held_literal(key[1])
            return held if held is not None else self.variable(key)
        name, pin, cell_type = key[1], key[2], key[3]
        if cell_type.state is None:
            return self.variable(("pin", name, pin))
        state = cell_type.state
        values = defaultdict(lambda: -1, {"D": self.variable(("state", name))})
        first = self.encode(state["tree"], values)
        names = state["vars"]
        return self.encode(cell_type.outputs[pin], {names[0]: first, names[1]: -first})

    def literal(self, model, net, top=False):
        side = model.label
        memo_key = (side, net)
        if memo_key in self.memo:
            return self.memo[memo_key]
        if self.cuts and not top:
            cut = None
            if side == "patched":
                cut = self.matched.get(net)
            else:
                found = self.root(net)
                if found.lstrip("~") in self.cut_roots or found in CONSTANTS:
                    cut = found
            if cut is not None:
                if cut in CONSTANTS:
                    literal = self.constant(cut)
                else:
                    literal = self.variable(("cut", cut.lstrip("~")))
                    if cut.startswith("~"):
                        literal = -literal
                self.memo[memo_key] = literal
                return literal
        netlist = model.netlist
        driver = netlist.driver.get(net)
        if driver is None:
            raise Refusal(f"{netlist.path}: net {net} has no driver")
        if driver[0] == "const":
            literal = 1 if driver[1] else -1
        elif driver[0] == "port":
            literal = self.source(("port", net))
        else:
            master, pins = netlist.cells[driver[0]]
            if model.cell_kind(master) == "source":
                literal = self.source(self.source_key(side, driver[0], driver[1], master))
            else:
                tree = model.function(master, driver[1])
                self.gates += 1
                if self.gates > self.limit:
                    raise ConeTooLarge()
                values = {}
                for pin in pins_of(tree):
                    if pin not in pins:
                        raise Refusal(f"{netlist.path}: {driver[0]} ({master}) leaves input {pin} open")
                    values[pin] = self.literal(model, pins[pin])
                literal = self.encode(tree, values)
        self.memo[memo_key] = literal
        return literal

    def constant(self, name):
        return 1 if name == "1'b1" else -1


CONSTANTS = ("1'b0", "1'b1")  # in this order, for negate


class ConeTooLarge(Exception):
    pass


def negate(literal):
    """A net literal is a net name, or ~ and a name for its complement."""
    if literal in CONSTANTS:
        return CONSTANTS[1 - CONSTANTS.index(literal)]
    return literal[1:] if literal.startswith("~") else "~" + literal


def truth_key(tree, literals, compiled):
    """The function of a gate over the distinct nets of its input literals,
    sorted by name, as a truth table: a key that two gates of equal function
    on the same nets share, whatever their size, flavour, pin order or the
    polarity of their inputs. Returns the key and the table's mask."""
    distinct = sorted({literal.lstrip("~") for literal in literals.values() if literal not in CONSTANTS})
    if len(distinct) > 10:
        return None, 0
    rows = 1 << len(distinct)
    mask = (1 << rows) - 1
    patterns = {}
    for index, net in enumerate(distinct):
        patterns[net] = sum(1 << row for row in range(rows) if (row >> index) & 1)
    values = {}
    for pin, literal in literals.items():
        if literal in CONSTANTS:
            values[pin] = mask if literal == "1'b1" else 0
        elif literal.startswith("~"):
            values[pin] = mask ^ patterns[literal[1:]]
        else:
            values[pin] = patterns[literal]
    code = compiled.get(tree)
    if code is None:
        code = compiled[tree] = eval(f"lambda v, M: {compile_function(tree)}")
    return (tuple(distinct), code(values, mask)), mask


# Transplant


def base_name(name):
    """A register's name without the cell kind that synthesis appends."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def sources(netlist, cell_types):
    return {name: master for name, (master, pins) in netlist.cells.items()
            if master != "assign" and cell_types[master].kind == "source"}


def make_root(netlist, model):
    """A net's root is the net ahead of its buffers and inverter pairs, or
    the constant of its tie cell."""
    memo = {}

    def root(net):
        path = []
        current = net
        while True:
            if current in memo:
                result = memo[current]
                break
            driver = netlist.driver.get(current)
            if driver is None or driver[0] == "port":
                result = current
                break
            if driver[0] == "const":
                result = f"1'b{driver[1]}"
                break
            master, pins = netlist.cells[driver[0]]
            if model.cell_kind(master) != "logic":
                result = current
                break
            tree = model.function(master, driver[1])
            if tree[0] == "const":
                result = f"1'b{tree[1]}"
                break
            if tree[0] == "pin":
                path.append(current)
                current = pins[tree[1]]
                continue
            if tree[0] == "not" and tree[1][0] == "pin":
                inner = root(pins[tree[1][1]])
                inner_driver = netlist.driver.get(inner)
                if inner_driver and inner_driver[0] not in ("port", "const"):
                    inner_master, inner_pins = netlist.cells[inner_driver[0]]
                    if model.cell_kind(inner_master) == "logic":
                        inner_tree = model.function(inner_master, inner_driver[1])
                        if inner_tree[0] == "not" and inner_tree[1][0] == "pin":
                            path.append(current)
                            current = inner_pins[inner_tree[1][1]]
                            continue
            result = current
            break
        for name in path + [net]:
            memo[name] = result
        return result

    return root


def match_netlists(reference, reference_model, patched, patched_model, pairs, prover, by_signature, options, mask):
    """Patched nets matched to nets of the reference, in the order of
    evaluation: by structure, where a reference gate computes the same
    function of the same nets (or its complement), else, if asked, by SAT
    against the reference gate of the same name or nets of the same
    signature. The reference is hashed the same way first, so that every
    net has one representative literal."""
    compiled = {}
    index = {}
    representative = {}

    def hashed(tree, inputs):
        if tree[0] == "const":
            return f"1'b{tree[1]}"
        if tree[0] == "pin":
            return inputs[tree[1]]
        key, table_mask = truth_key(tree, inputs, compiled)
        if key is None:
            return None
        names, table = key
        if not names:
            return "1'b1" if table else "1'b0"
        if key in index:
            return index[key]
        flipped = (names, table ^ table_mask)
        if flipped in index:
            return negate(index[flipped])
        return None

    def plain(net):
        representative[net] = net
        index[((net,), 0b10)] = net

    for net, driver in reference.driver.items():
        if driver[0] == "const":
            representative[net] = f"1'b{driver[1]}"
        elif driver[0] == "port" or reference_model.cell_kind(reference.cells[driver[0]][0]) == "source":
            plain(net)
    for name in reference_model.order:
        master, pins = reference.cells[name]
        for pin, net in pins.items():
            if not reference_model.is_output(master, pin):
                continue
            tree = reference_model.function(master, pin)
            inputs = {input_pin: representative[pins[input_pin]] for input_pin in pins_of(tree)}
            found = hashed(tree, inputs)
            if found is None:
                key, _ = truth_key(tree, inputs, compiled)
                if key is not None:
                    index[key] = net
                plain(net)
            else:
                representative[net] = found
    prover.root = lambda net: representative.get(net, net)
    matched = prover.matched

    def match(net, literal):
        matched[net] = literal
        if literal not in CONSTANTS:
            prover.cut_roots.add(literal.lstrip("~"))

    for net, driver in patched.driver.items():
        if driver[0] == "const":
            matched[net] = f"1'b{driver[1]}"
        elif driver[0] == "port":
            match(net, representative.get(net, net))
        else:
            master, pins = patched.cells[driver[0]]
            if patched_model.cell_kind(master) == "source":
                reference_net = reference.cells[pairs[driver[0]]][1].get(driver[1])
                if reference_net is not None:
                    match(net, representative.get(reference_net, reference_net))
    structural = proved = 0
    for name in patched_model.order:
        master, pins = patched.cells[name]
        for pin, net in pins.items():
            if not patched_model.is_output(master, pin):
                continue
            tree = patched_model.function(master, pin)
            inputs = {input_pin: matched.get(pins[input_pin]) for input_pin in pins_of(tree)}
            if None not in inputs.values():
                found = hashed(tree, inputs)
                if found is not None:
                    match(net, found)
                    structural += 1
                    continue
            value = patched_model.signature[net]
            if value in (0, mask) or not options.sweep_budget:
                continue
            namesake = reference.cells.get(name, (None, {}))[1].get(pin)
            tried = [namesake] if namesake and reference_model.signature.get(namesake) == value else []
            tried += [candidate for candidate in by_signature.get(value, [])[:2] if candidate != namesake]
            for candidate in tried:
                if prover.same(net, candidate, options.sweep_budget, recheck=False):
                    match(net, representative.get(candidate, candidate))
                    proved += 1
                    break
    return structural, proved


def transplant(options):
    started = time.time()
    cell_types = read_liberty(options.lib, options.macro)
    start = Netlist(options.start, options.top, cell_types)
    base = Netlist(options.base, options.top, cell_types)
    patched = Netlist(options.patched, options.top, cell_types)
    say(f"read: start {len(start.cells)} cells, base {len(base.cells)}, patched {len(patched.cells)}, {time.time() - started:.1f} s")

    held = {}
    for setting in options.hold:
        port, value = setting.split("=")
        held[port] = int(value)
    skipped = lambda port: any(fnmatch.fnmatchcase(port, pattern) for pattern in options.skip_port)

    # Ports, registers, macros and clock gates by name
    start_ports = set(start.inputs + start.outputs)
    for label, netlist in (("base", base), ("patched", patched)):
        ports = set(netlist.inputs + netlist.outputs)
        if ports != start_ports:
            odd = sorted(ports ^ start_ports)
            raise Refusal(f"port {odd[0]} is in only one of the start and {label} netlists ({len(odd)} in all)")
    start_sources = sources(start, cell_types)
    by_base = defaultdict(list)
    for name in start_sources:
        by_base[base_name(name)].append(name)
    pairs = {}
    for label, netlist in (("base", base), ("patched", patched)):
        found = {}
        for name in sources(netlist, cell_types):
            if name in start_sources:
                found[name] = name
                continue
            candidates = by_base.get(base_name(name), [])
            if len(candidates) != 1:
                raise Refusal(f"register or macro {name} of the {label} netlist matches no start cell by name")
            found[name] = candidates[0]
        unmatched = sorted(set(start_sources) - set(found.values()))
        if unmatched:
            raise Refusal(f"start cell {unmatched[0]} matches no register or macro of the {label} netlist ({len(unmatched)} in all)")
        pairs[label] = found
    pairs["start"] = {name: name for name in start_sources}

    # Random patterns, the same for a source in every netlist. A third of
    # them are uniform, a third sparse (each bit 1 with a chance of 1/16)
    # and a third dense (15/16), so that wide compares and enables that
    # uniform patterns almost never meet (a valid bit and ten equal index
    # bits, say) are met some hundred times.
    mask = (1 << options.patterns) - 1
    third = options.patterns // 3
    uniform_mask = (1 << third) - 1
    sparse_mask = ((1 << (2 * third)) - 1) ^ uniform_mask
    dense_mask = mask ^ uniform_mask ^ sparse_mask
    state_cache = {}

    def draw(name_key):
        generator = random.Random(f"{options.seed}:{name_key}")
        words = [generator.getrandbits(options.patterns) for _ in range(9)]
        sparse = words[1] & words[2] & words[3] & words[4]
        dense = words[5] | words[6] | words[7] | words[8]
        return (words[0] & uniform_mask) | (sparse & sparse_mask) | (dense & dense_mask)

    def source_value(key):
        if key[0] == "port":
            port = key[1]
            bare = port.split("[")[0]
            if bare in held or port in held:
                return mask if held.get(port, held.get(bare)) else 0
            return draw(key)
        _, label, cell, pin, master = key
        name = pairs[label][cell]
        cell_type = cell_types[master]
        if cell_type.state is None:
            return draw(("pin", name, pin))
        # A flip-flop holds what its data pin took, and its outputs follow
        # from the state variables of its Liberty model
        if name not in state_cache:
            state_cache[name] = draw(("state", name))
        state = cell_type.state
        values = defaultdict(int, {"D": state_cache[name]})
        first = eval(f"lambda v, M: {compile_function(state['tree'])}")(values, mask)
        names = state["vars"]
        states = {names[0]: first, names[1]: mask ^ first}
        return eval(f"lambda v, M: {compile_function(cell_type.outputs[pin])}")(states, mask)

    compiled = {}
    models = {}
    for label, netlist in (("start", start), ("base", base), ("patched", patched)):
        models[label] = Model(label, netlist, cell_types, options.patterns)
        models[label].simulate(source_value, compiled)
    start_model, base_model, patched_model = models["start"], models["base"], models["patched"]
    say(f"simulated: {options.patterns} patterns, {time.time() - started:.1f} s")

    def held_literal(port):
        bare = port.split("[")[0]
        if port in held or bare in held:
            return 1 if held.get(port, held.get(bare)) else -1
        return None

    def source_key(label, cell, pin, master):
        return ("pin", pairs[label][cell], pin, cell_types[master])

    def signatures(netlist, model, eligible):
        found = defaultdict(list)
        for net, value in model.signature.items():
            driver = netlist.driver.get(net)
            if driver is not None and driver[0] != "const" and eligible(net):
                found[value].append(net)
        return found

    # Changed pins are found against the start's own synthesized netlist,
    # whose structure the patched netlist shares almost everywhere. The
    # routed start equals it register by register, as its equivalence
    # run proves.
    base_prover = Prover(base_model, patched_model, source_key, held_literal, {}, None)
    base_prover.limit = options.cone_limit
    structural, proved = match_netlists(base, base_model, patched, patched_model, pairs["patched"], base_prover,
                                        signatures(base, base_model, lambda net: True), options, mask)
    base_root = base_prover.root
    say(f"matched: {structural} patched nets to the start's synthesis by structure, {proved} by SAT, "
        f"{len(patched_model.signature) - len(base_prover.matched)} unmatched, {time.time() - started:.1f} s")

    base_of = {start_name: base_name_ for base_name_, start_name in pairs["base"].items()}
    compared = []
    for name, start_name in pairs["patched"].items():
        patched_master, patched_pins = patched.cells[name]
        start_master, start_pins = start.cells[start_name]
        base_master, base_pins = base.cells[base_of[start_name]]
        for pin in cell_types[patched_master].inputs:
            if pin not in cell_types[start_master].inputs or pin not in cell_types[base_master].inputs:
                raise Refusal(f"{name}: pin {pin} of {patched_master} is not on {start_master} or {base_master}")
            nets = (start_pins.get(pin), base_pins.get(pin), patched_pins.get(pin))
            if nets == (None, None, None):
                continue
            if None in nets:
                raise Refusal(f"{name}: pin {pin} is not connected in every netlist")
            compared.append((start_name, pin) + nets)
    for port in patched.outputs:
        if not skipped(port):
            compared.append(("port", port, port, port, port))

    # A pin whose signature differs is changed. A change that random
    # patterns can miss (a carry into a high bit, a wide compare) shows
    # elsewhere on the same bus, so every other pin of a bus with a changed
    # bit is proved by SAT against the start's synthesis, on whole cones.
    changed = []
    same_signature = []
    for entry in compared:
        start_name, pin, start_net, base_net, patched_net = entry
        if base_prover.matched.get(patched_net) == base_root(base_net):
            continue
        if base_model.signature.get(base_net) != patched_model.signature.get(patched_net):
            changed.append(entry)
        else:
            same_signature.append(entry)

    def bus(entry):
        name = entry[1] if entry[0] == "port" else base_name(entry[0])
        return (entry[0] == "port", re.sub(r"(\\?\[\d+\\?\])+$", "", name), entry[1] if entry[0] != "port" else "")

    weak = checked = 0
    suspects = {bus(entry) for entry in changed}
    while True:
        found = []
        for entry in same_signature:
            if bus(entry) not in suspects:
                continue
            start_name, pin, start_net, base_net, patched_net = entry
            checked += 1
            verdict = base_prover.same(patched_net, base_net, options.budget, cuts=False)
            if verdict is None:
                verdict = base_prover.same(patched_net, base_net, options.budget * 20, cuts=False)
            if verdict is None:
                raise Refusal(f"{start_name} pin {pin}: signatures agree, and SAT could neither prove nor refute it")
            if not verdict:
                found.append(entry)
        same_signature = [entry for entry in same_signature if bus(entry) not in suspects]
        if not found:
            break
        weak += len(found)
        changed += found
        suspects = {bus(entry) for entry in found}
    clock_nets = clock_network(start, start_model)
    clock_pins = [entry for entry in changed if entry[1] in ("CLK", "clk", "GCLK") or entry[2] in clock_nets]
    if clock_pins:
        raise Refusal(f"the clock of {clock_pins[0][0]} changes, which this transplant does not do")
    say(f"compared: {len(compared)} pins, {len(changed)} changed ({weak} of them seen only by SAT), "
        f"{checked} neighbours of changed pins checked by SAT, {len(same_signature)} pins unchanged by signature alone, "
        f"{time.time() - started:.1f} s")

    # Start nets that may serve the change: no clock or test nets. Each
    # reuse is proved on whole cones, down to registers and ports.
    tainted = taint(start, start_model, held, [port for port in start.inputs
                                              if skipped(port) or port.split("[")[0] in held or port.startswith("scan_in")])
    by_signature = signatures(start, start_model, lambda net: net not in tainted and net not in clock_nets)
    start_root = make_root(start, start_model)
    by_root = defaultdict(list)
    for nets in by_signature.values():
        for net in nets:
            by_root[start_root(net)].append(net)
    start_prover = Prover(start_model, patched_model, source_key, held_literal, {}, start_root)
    start_prover.limit = options.cone_limit
    tie_nets = {0: [], 1: []}
    for net, driver in start.driver.items():
        if driver[0] not in ("port", "const"):
            master = start.cells[driver[0]][0]
            if master.startswith("TIEHI"):
                tie_nets[1].append(net)
            elif master.startswith("TIELO"):
                tie_nets[0].append(net)

    # Where start cells stand, to pick the nearest of equal nets
    places = read_places(options.placement) if options.placement else {}
    if places:
        unknown = [name for name in start.cells if not name.startswith("assign ") and name not in places]
        if unknown:
            raise Refusal(f"start cell {unknown[0]} is not in {options.placement} ({len(unknown)} in all)")

    def place_of_net(net):
        driver = start.driver.get(net)
        if driver and driver[0] in places:
            return places[driver[0]]
        return None

    def nearest(nets, near):
        if near is None or len(nets) < 2:
            return nets[0]
        return min(nets, key=lambda net: distance(place_of_net(net), near))

    def candidates(value, near):
        found = by_signature.get(value, [])
        if near is not None and len(found) > 1:
            found = sorted(found, key=lambda net: distance(place_of_net(net), near))
        return found[:options.candidates]

    # Cone walk in the patched netlist
    edits = Edits(options.prefix, options.buffer)
    resolved = {}
    copies = {}
    reused = set()
    inverters = 0

    def copy_cost(net, depth=0, seen=None):
        """Cells a copy of the net's cone would take, down to nets that
        have an equal start net (by signature alone)."""
        seen = set() if seen is None else seen
        if net in seen or depth > 40:
            return 0
        seen.add(net)
        driver = patched.driver[net]
        if driver[0] in ("port", "const") or patched_model.signature[net] in by_signature:
            return 0
        master, pins = patched.cells[driver[0]]
        if patched_model.cell_kind(master) == "source":
            return 0
        if (mask ^ patched_model.signature[net]) in by_signature:
            return 1
        return 1 + sum(copy_cost(pins[pin], depth + 1, seen) for pin in pins if not patched_model.is_output(master, pin))

    def reuse(net, start_net):
        resolved[net] = start_net
        reused.add(start_net)
        return start_net

    def proved_same(net, candidate, invert=False):
        return start_prover.same(net, candidate, options.budget, invert=invert, cuts=False)

    def resolve(net, near):
        """A start net, or a new one, that carries the patched net's
        function."""
        nonlocal inverters
        if net in resolved:
            return resolved[net]
        driver = patched.driver.get(net)
        if driver is None:
            raise Refusal(f"patched net {net} has no driver")
        if driver[0] == "const":
            resolved[net] = tie(driver[1], near)
            return resolved[net]
        if driver[0] == "port":
            # The start's input buffer output serves rather than the port net
            buffered = [candidate for candidate in by_root.get(start_root(net), []) if candidate != net]
            return reuse(net, nearest(buffered, near) if buffered else net)
        master, pins = patched.cells[driver[0]]
        if patched_model.cell_kind(master) == "source":
            start_cell = pairs["patched"][driver[0]]
            start_net = start.cells[start_cell][1].get(driver[1])
            if start_net is None:
                raise Refusal(f"{start_cell} has no net on {driver[1]}, which the patched netlist reads")
            resolved[net] = start_net
            return start_net
        value = patched_model.signature[net]
        if value in (0, mask):
            if start_prover.same(net, "1'b1" if value else "1'b0", options.budget, cuts=False):
                resolved[net] = tie(1 if value else 0, near)
                return resolved[net]
        else:
            for candidate in candidates(value, near):
                if proved_same(net, candidate):
                    return reuse(net, candidate)
        tree = patched_model.function(master, driver[1])
        if tree[0] == "pin":
            resolved[net] = resolve(pins[tree[1]], near)
            return resolved[net]
        if value not in (0, mask) and copy_cost(net) > 1:
            for candidate in candidates(mask ^ value, near):
                if proved_same(net, candidate, invert=True):
                    inverters += 1
                    reused.add(candidate)
                    resolved[net] = edits.add_cell(options.inverter, {"A": candidate}, "Y")
                    return resolved[net]
        # Copy the gate. Its other outputs, if any, are made as needed.
        if driver[0] not in copies:
            copies[driver[0]] = edits.add_cell(master, {}, None, source=driver[0])
        copy = copies[driver[0]]
        out = edits.output(copy, driver[1])
        resolved[net] = out
        for pin, input_net in pins.items():
            if not patched_model.is_output(master, pin):
                edits.connect(copy, pin, resolve(input_net, near))
        return out

    tie_made = {}

    def tie(value, near):
        nets = tie_nets[value]
        if nets:
            return nearest(nets, near)
        if value not in tie_made:
            tie_made[value] = edits.add_cell(options.tie_high if value else options.tie_low, {}, "H" if value else "L")
        return tie_made[value]

    sys.setrecursionlimit(100000)
    for start_name, pin, start_net, base_net, patched_net in changed:
        near = places.get(start_name) if start_name != "port" else None
        target = resolve(patched_net, near)
        if start_name == "port":
            edits.port(start, pin, target)
        elif target != start_net:
            edits.reconnect(start_name, pin, start_net, target)
    say(f"walked: {len(edits.cells)} cells to add ({inverters} inverters), {len(reused)} start nets reused, "
        f"{start_prover.calls} SAT calls, {time.time() - started:.1f} s")

    # A register whose cell kind changed in synthesis takes the new name,
    # so that checks against the new netlist pair it by name
    renamed = [(start_name, name) for name, start_name in pairs["patched"].items() if name != start_name]
    dead = edits.sweep(start, start_model)
    edits.write(options.output, dead, renamed)
    changed_cells = sorted({entry[0] if entry[0] != "port" else entry[1] for entry in changed})
    for line in summarize(changed_cells):
        say(f"changed {line}")
    say(f"cones: {len(compared)} pins compared, {len(changed)} changed on {len(changed_cells)} cells, "
        f"{len(edits.cells)} cells added ({inverters} inverters), {len(edits.nets)} nets added, "
        f"{len(edits.reconnects)} pins reconnected, {len(reused)} start nets reused, {len(dead)} cells removed, "
        f"{len(renamed)} registers renamed, "
        f"{base_prover.calls + start_prover.calls} SAT calls, {time.time() - started:.0f} s")


def distance(first, second):
    if first is None or second is None:
        return math.inf
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def taint(netlist, model, held, ports):
    """Nets reached through logic from the given ports."""
    found = set(ports)
    queue = list(ports)
    while queue:
        net = queue.pop()
        for cell, pin in netlist.loads.get(net, []):
            if cell == "port":
                continue
            master, pins = netlist.cells[cell]
            if model.cell_kind(master) != "logic":
                continue
            for out_pin, out_net in pins.items():
                if model.is_output(master, out_pin) and out_net not in found:
                    found.add(out_net)
                    queue.append(out_net)
    return found


def clock_network(netlist, model):
    """Nets of the clock tree: from the clock ports and the clock gates'
    outputs through buffers and inverters, and the clock pins they reach."""
    roots = [net for net in netlist.inputs if net.split("[")[0].endswith("clk")]
    for name, (master, pins) in netlist.cells.items():
        if master.startswith("ICG"):
            roots.extend(net for pin, net in pins.items() if pin == "GCLK")
    found = set(roots)
    queue = list(roots)
    while queue:
        net = queue.pop()
        for cell, pin in netlist.loads.get(net, []):
            if cell == "port":
                continue
            master, pins = netlist.cells[cell]
            if not master.startswith(("BUF", "INV", "CKINV", "HB")):
                continue
            for out_pin, out_net in pins.items():
                if model.is_output(master, out_pin) and out_net not in found:
                    found.add(out_net)
                    queue.append(out_net)
    return found


def read_places(path):
    places = {}
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = component.match(line)
                if match:
                    places[match.group(1)] = (int(match.group(3)), int(match.group(4)))
    return places


class Edits:
    def __init__(self, prefix, buffer):
        self.prefix = prefix
        self.buffer = buffer
        self.cells = {}
        self.nets = []
        self.reconnects = []
        self.sources = {}

    def new_net(self):
        name = f"{self.prefix}_net_{len(self.nets) + 1}"
        self.nets.append(name)
        return name

    def add_cell(self, master, inputs, output, source=None):
        name = f"{self.prefix}_cell_{len(self.cells) + 1}"
        self.cells[name] = [master, dict(inputs)]
        if source:
            self.sources[name] = source
        if output is None:
            return name
        return self.output(name, output)

    def output(self, cell, pin):
        connections = self.cells[cell][1]
        if pin not in connections:
            connections[pin] = self.new_net()
        return connections[pin]

    def connect(self, cell, pin, net):
        self.cells[cell][1][pin] = net

    def reconnect(self, cell, pin, old, new):
        self.reconnects.append((cell, pin, old, new))

    def port(self, netlist, port, net):
        """An output port takes a new function: the start's loads of the
        port net keep the old one on a net of their own, and a buffer from
        the new function drives the port."""
        keep = self.new_net()
        master, pins = netlist.cells[netlist.driver[port][0]] if netlist.driver[port][0] not in ("port", "const") else (None, None)
        if master is None:
            raise Refusal(f"output port {port} is driven by a port or a constant in the start netlist")
        self.reconnect(netlist.driver[port][0], netlist.driver[port][1], port, keep)
        for cell, pin in netlist.loads.get(port, []):
            if cell != "port":
                self.reconnect(cell, pin, port, keep)
        self.add_cell(self.buffer, {"A": net, "Y": port}, None)

    def sweep(self, netlist, model):
        """Start cells that drive nothing once the pins are reconnected,
        and that drove something before."""
        loads = {net: len(found) for net, found in netlist.loads.items()}
        moved = {}
        for cell, pin, old, new in self.reconnects:
            moved[(cell, pin)] = new
            if not (cell in netlist.cells and model.is_output(netlist.cells[cell][0], pin)):
                loads[old] = loads.get(old, 0) - 1
                loads[new] = loads.get(new, 0) + 1
        for cell, (master, connections) in self.cells.items():
            for pin, net in connections.items():
                if pin in model.types[master].inputs:
                    loads[net] = loads.get(net, 0) + 1
        logic = [name for name, (master, pins) in netlist.cells.items()
                 if model.cell_kind(master) == "logic" and not name.startswith("assign ")]

        def outputs(name, after):
            master, pins = netlist.cells[name]
            return [moved.get((name, pin), net) if after else net
                    for pin, net in pins.items() if model.is_output(master, pin)]

        before = {name for name in logic if all(not netlist.loads.get(net) for net in outputs(name, False))}
        dead = []
        removed = set()
        queue = list(logic)
        while queue:
            name = queue.pop()
            if name in removed or name in before:
                continue
            if any(loads.get(net, 0) > 0 for net in outputs(name, True)):
                continue
            removed.add(name)
            dead.append(name)
            master, pins = netlist.cells[name]
            for pin, net in pins.items():
                if model.is_output(master, pin):
                    continue
                net = moved.get((name, pin), net)
                loads[net] = loads.get(net, 0) - 1
                driver = netlist.driver.get(net)
                if loads[net] == 0 and driver and driver[0] not in ("port", "const"):
                    queue.append(driver[0])
        return sorted(dead)

    def write(self, path, dead, renamed):
        with open(path, "w") as out:
            out.write("# ECO edits, generated by scripts/eco_cones.py\n")
            for net in self.nets:
                out.write(f"net {net}\n")
            for cell, (master, connections) in self.cells.items():
                pairs = " ".join(f"{pin} {net}" for pin, net in sorted(connections.items()))
                out.write(f"cell {cell} {master} {pairs}\n")
            for cell, pin, old, new in self.reconnects:
                out.write(f"reconnect {cell} {pin} {old} {new}\n")
            for cell in dead:
                out.write(f"remove {cell}\n")
            for old, new in renamed:
                out.write(f"rename {old} {new}\n")


def summarize(names):
    """Names grouped by pattern, with bus indices as *."""
    groups = defaultdict(int)
    for name in names:
        groups[re.sub(r"\\\[\d+\\\]|\[\d+\]|_\d+$", "*", name)] += 1
    return [f"{count:6d}  {pattern}" for pattern, count in sorted(groups.items(), key=lambda item: (-item[1], item[0]))]


def say(text):
    print(text, flush=True)


# Report


def read_def(path):
    cells = {}
    nets = {}
    section = None
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*)")
    place = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    current = None
    text = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "components":
                match = component.match(line)
                if match:
                    found = place.search(match.group(3))
                    cells[match.group(1)] = (match.group(2), found.groups() if found else None)
            elif section == "nets":
                stripped = line.strip()
                if stripped.startswith("- ") and current is None:
                    current = stripped.split()[1]
                    text = [stripped]
                elif current is not None:
                    text.append(stripped)
                if current is not None and stripped.endswith(";"):
                    whole = " ".join(text)
                    split = whole.find("+ ROUTED")
                    connections = frozenset(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", whole[:whole.find("+")] if "+" in whole else whole))
                    nets[current] = (connections, whole[split:] if split >= 0 else "")
                    current = None
    return cells, nets


def report(options):
    start_cells, start_nets = read_def(options.start)
    final_cells, final_nets = read_def(options.final)
    fill = lambda master: master.startswith("FILLER")
    lines = ["# ECO changes against the start, generated by scripts/eco_cones.py report",
             f"# start {options.start}", f"# final {options.final}"]
    groups = {}
    for kind, test in (("cells", lambda master: not fill(master)), ("fill", fill)):
        added = sorted(name for name, (master, _) in final_cells.items() if test(master) and name not in start_cells)
        removed = sorted(name for name, (master, _) in start_cells.items() if test(master) and name not in final_cells)
        resized = sorted(name for name, (master, _) in final_cells.items()
                         if test(master) and name in start_cells and start_cells[name][0] != master)
        moved = sorted(name for name, (master, where) in final_cells.items()
                       if test(master) and name in start_cells and start_cells[name][1] != where)
        groups[kind] = (added, removed, resized, moved)
    added, removed, resized, moved = groups["cells"]
    # A register of the same master in the same place under another name
    # was renamed. It stays among the cells added and removed, as the
    # sign-off counts it.
    vacated = {start_cells[name]: name for name in removed if start_cells[name][0].startswith(("SDF", "DFF"))}
    renamed = [(vacated[final_cells[name]], name) for name in added if final_cells[name] in vacated]
    rewired = sorted(name for name, (connections, route) in final_nets.items()
                     if name in start_nets and start_nets[name][1] != route)
    reconnected = sorted(name for name, (connections, route) in final_nets.items()
                         if name in start_nets and start_nets[name][0] != connections)
    new_nets = sorted(set(final_nets) - set(start_nets))
    gone_nets = sorted(set(start_nets) - set(final_nets))
    rerouted = rewired + [name for name in new_nets if final_nets[name][1]] + [name for name in gone_nets if start_nets[name][1]]
    fill_added, fill_removed, fill_resized, fill_moved = groups["fill"]
    lines += [
        f"cells_added {len(added)}",
        f"cells_removed {len(removed)}",
        f"cells_resized {len(resized)}",
        f"cells_moved {len(moved)}",
        f"cells_renamed {len(renamed)} (among those added and removed)",
        f"nets_rerouted {len(rerouted)} (other wiring {len(rewired)}, with those added and removed)",
        f"nets_added {len(new_nets)}",
        f"nets_removed {len(gone_nets)}",
        f"nets_reconnected {len(reconnected)}",
        f"fill_added {len(fill_added)}",
        f"fill_removed {len(fill_removed)}",
        f"fill_moved {len(fill_moved) + len(fill_resized)}",
    ]
    for title, names, cells in (("added", added, final_cells), ("resized", resized, final_cells),
                                ("removed", removed, start_cells), ("moved", moved, final_cells)):
        lines.append(f"{title} by name pattern:")
        patterns = defaultdict(lambda: defaultdict(int))
        for name in names:
            pattern = re.sub(r"\d+", "N", re.sub(r"\\\[\d+\\\]", "[*]", name))
            patterns[pattern][cells[name][0]] += 1
        for pattern, masters in sorted(patterns.items(), key=lambda item: -sum(item[1].values())):
            detail = ", ".join(f"{master} {count}" for master, count in sorted(masters.items(), key=lambda item: -item[1]))
            lines.append(f"  {sum(masters.values()):6d}  {pattern}  ({detail})")
    lines += [f"renamed: {old} -> {new}" for old, new in renamed]
    if resized:
        lines.append("resized cells:")
        lines += [f"  {name} {start_cells[name][0]} -> {final_cells[name][0]}" for name in resized]
    with open(options.output, "w") as out:
        out.write("\n".join(lines) + "\n")


def fixed_hash_seed():
    """Runs the script again under a fixed hash seed, unless it already
    runs under one. The seed fixes the order of Python's sets of names, and
    so the choice among equal nets: with random seeds, two runs on the same
    inputs added 1,333 and 1,353 cells."""
    if os.environ.get("PYTHONHASHSEED") != "0":
        environment = dict(os.environ, PYTHONHASHSEED="0")
        os.execve(sys.executable, [sys.executable] + sys.argv, environment)


def main():
    fixed_hash_seed()
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    commands = parser.add_subparsers(dest="command", required=True)
    cones = commands.add_parser("transplant")
    cones.add_argument("--top", required=True)
    cones.add_argument("--start", required=True, help="routed start netlist")
    cones.add_argument("--base", required=True, help="synthesized netlist of the start")
    cones.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    cones.add_argument("--placement", help="DEF of the start, to pick the nearest of equal nets")
    cones.add_argument("--lib", action="append", required=True)
    cones.add_argument("--macro", action="append", default=[])
    cones.add_argument("--hold", action="append", default=[], help="PORT=VALUE held in functional mode")
    cones.add_argument("--skip-port", action="append", default=[], help="output ports left out (glob)")
    cones.add_argument("--prefix", default="eco")
    cones.add_argument("--patterns", type=int, default=2048)
    cones.add_argument("--seed", type=int, default=1)
    cones.add_argument("--budget", type=int, default=20000, help="SAT conflicts a proof")
    cones.add_argument("--sweep-budget", type=int, default=0, help="SAT conflicts a proof in the sweep")
    cones.add_argument("--cone-limit", type=int, default=50000, help="gates a SAT query may hold")
    cones.add_argument("--candidates", type=int, default=4, help="equal start nets tried a patched net")
    cones.add_argument("--inverter", default="INVx1_ASAP7_75t_R")
    cones.add_argument("--buffer", default="BUFx2_ASAP7_75t_R")
    cones.add_argument("--tie-high", default="TIEHIx1_ASAP7_75t_R")
    cones.add_argument("--tie-low", default="TIELOx1_ASAP7_75t_R")
    cones.add_argument("-o", "--output", required=True)
    counts = commands.add_parser("report")
    counts.add_argument("--start", required=True, help="DEF of the start")
    counts.add_argument("--final", required=True, help="final DEF of the ECO")
    counts.add_argument("-o", "--output", required=True)
    options = parser.parse_args()
    try:
        if options.command == "transplant":
            transplant(options)
        else:
            report(options)
    except Refusal as refusal:
        print(f"eco_cones: refused: {refusal}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
