#!/usr/bin/env python3
"""Cells that layout adds to a level, by kind, region and purpose.

Usage: scripts/cell_growth.py --lef FILES [--no-stages] LEVEL_DIR...
"""
import argparse
import collections
import os
import re
import sys

# Cells as scripts/count_cells.py counts them
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CELL_SUFFIXES = ("_R", "_L", "_SL", "_SRAM")
FLOP = re.compile(r"^(SDFH|SDFL|DFF)")
GATE = re.compile(r"^ICG")
REPEATER = re.compile(r"^(BUF|INV|HB|CKINV)")
TIE = re.compile(r"^TIE")

STAGES = ["2_scan", "3_pdn", "4_place", "5_repair", "6_dplace", "7_cts", "8_groute", "9_droute", "final"]
STAGE_NAMES = {
    "2_scan": "scan", "3_pdn": "grid", "4_place": "place", "5_repair": "repair", "6_dplace": "dplace",
    "7_cts": "cts", "8_groute": "groute", "9_droute": "droute", "final": "final",
}

# Kinds of added cells, by instance name (ties and clock gates by master).
# The first match wins.
KINDS = [
    ("clock tree buffers (clkbuf_*)", lambda name, master: name.startswith("clkbuf_")),
    ("clock trunk, delay, macro (clock_*)", lambda name, master: name.startswith("clock_")),
    ("clock gates", lambda name, master: GATE.match(master)),
    ("port buffers (input*, output*)", lambda name, master: re.match(r"(input|output)\d+$", name)),
    ("rebuffer*", lambda name, master: name.startswith("rebuffer")),
    ("split*", lambda name, master: name.startswith("split")),
    ("load_slew*", lambda name, master: name.startswith("load_slew")),
    ("max_length*", lambda name, master: name.startswith("max_length")),
    ("rebuilt logic (remap*)", lambda name, master: name.startswith("remap")),
    ("hold*", lambda name, master: name.startswith("hold")),
    ("ties", lambda name, master: TIE.match(master)),
    ("other", lambda name, master: True),
]


class ReadError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def is_cell(master):
    return not PHYSICAL.match(master) and master.endswith(CELL_SUFFIXES)


# LEF: sizes, classes and pin directions

def read_lefs(paths):
    macros = {}
    for path in paths:
        if not os.path.isfile(path):
            raise ReadError(f"no LEF {path}")
        current = None
        pin = None
        definitions = False
        with open(path) as text:
            for number, line in enumerate(text, 1):
                words = line.split()
                if not words:
                    continue
                if words[0] == "PROPERTYDEFINITIONS":
                    definitions = True
                elif words[:2] == ["END", "PROPERTYDEFINITIONS"]:
                    definitions = False
                elif definitions:
                    continue
                elif words[0] == "MACRO" and len(words) > 1:
                    current = {"size": None, "class": "", "pins": {}}
                    macros[words[1]] = current
                    pin = None
                elif current is None:
                    continue
                elif words[0] == "CLASS" and pin is None and len(words) > 1:
                    current["class"] = words[1]
                elif words[0] == "SIZE":
                    match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                    if not match:
                        raise ReadError(f"{path}:{number}: cannot read SIZE")
                    current["size"] = (float(match.group(1)), float(match.group(2)))
                elif words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                    current["pins"][pin] = "INPUT"
                elif words[0] == "DIRECTION" and pin is not None:
                    current["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if pin is not None and words[1] == pin:
                        pin = None
                    elif words[1] in macros and macros[words[1]] is current:
                        current = None
    for name, macro in macros.items():
        if macro["size"] is None:
            raise ReadError(f"LEF macro {name} has no SIZE")
    return macros


# DEF: components, pins and nets with their routed length

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class Design:
    def __init__(self):
        self.name = None
        self.dbu = None
        self.die = None
        self.components = {}
        self.physical = 0
        self.pins = {}
        self.nets = []
        self.terms = collections.defaultdict(dict)


def clipped_length(x1, y1, x2, y2, boxes):
    total = 0
    for bx1, by1, bx2, by2 in boxes:
        if x1 == x2:
            if bx1 <= x1 <= bx2:
                low, high = max(min(y1, y2), by1), min(max(y1, y2), by2)
                total += max(0, high - low)
        else:
            if by1 <= y1 <= by2:
                low, high = max(min(x1, x2), bx1), min(max(x1, x2), bx2)
                total += max(0, high - low)
    return total


def read_def(path, components_only=False, over_boxes=None):
    """Reads a DEF. over_boxes, in DEF units, asks for the wire length of each
    net that runs over them."""
    if not os.path.isfile(path):
        raise ReadError(f"no DEF {path}")
    design = Design()
    declared = {}
    section = None
    statement = []
    net = None
    net_header = False
    boxes = over_boxes or []
    with open(path) as text:
        for number, line in enumerate(text, 1):
            stripped = line.strip()
            if section is None:
                if stripped.startswith("DESIGN "):
                    design.name = stripped.split()[1]
                elif stripped.startswith("UNITS DISTANCE MICRONS"):
                    design.dbu = int(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    values = [int(value) for value in re.findall(r"-?\d+", stripped)]
                    if len(values) != 4:
                        raise ReadError(f"{path}:{number}: DIEAREA is not a rectangle")
                    design.die = tuple(values)
                else:
                    match = re.match(r"(COMPONENTS|PINS|NETS|SPECIALNETS)\s+(\d+)\s*;", stripped)
                    if match:
                        section = match.group(1)
                        declared[section] = int(match.group(2))
                        if section == "NETS" and components_only:
                            break
                continue
            if stripped.startswith("END " + section):
                if statement:
                    raise ReadError(f"{path}:{number}: statement left open in {section}")
                if section == "COMPONENTS" and components_only:
                    section = None
                    break
                section = None
                continue
            if section == "SPECIALNETS":
                continue
            if section in ("COMPONENTS", "PINS"):
                statement.append(stripped)
                if not stripped.endswith(";"):
                    continue
                whole = " ".join(statement)
                statement = []
                if section == "COMPONENTS":
                    match = re.match(r"-\s+(\S+)\s+([A-Za-z_]\w*)\s*((?:\+.*)?);$", whole)
                    if not match:
                        raise ReadError(f"{path}:{number}: cannot read component: {whole[:80]}")
                    name, master, rest = unescape(match.group(1)), match.group(2), match.group(3)
                    place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
                    if not place and re.search(r"\b(PLACED|FIXED|COVER)\b", rest):
                        raise ReadError(f"{path}:{number}: cannot read the placement of {name}")
                    if PHYSICAL.match(master):
                        design.physical += 1
                        continue
                    if place:
                        design.components[name] = (master, int(place.group(2)), int(place.group(3)), place.group(4))
                    else:
                        design.components[name] = (master, None, None, None)
                else:
                    match = re.match(r"-\s+(\S+)", whole)
                    if not match:
                        raise ReadError(f"{path}:{number}: cannot read pin: {whole[:80]}")
                    direction = re.search(r"\+\s+DIRECTION\s+(\w+)", whole)
                    place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", whole)
                    design.pins[unescape(match.group(1))] = (
                        direction.group(1) if direction else "INPUT",
                        int(place.group(1)) if place else None,
                        int(place.group(2)) if place else None)
                continue
            # NETS
            if stripped.startswith("- "):
                if net is not None:
                    raise ReadError(f"{path}:{number}: net {net['name']} has no closing ;")
                words = stripped.split(None, 2)
                if len(words) < 2:
                    raise ReadError(f"{path}:{number}: cannot read net")
                net = {"name": unescape(words[1]), "terms": [], "length": 0, "over": 0}
                net_header = True
                body = words[2] if len(words) > 2 else ""
            elif net is None:
                raise ReadError(f"{path}:{number}: line outside a net: {stripped[:80]}")
            else:
                body = stripped
            if net_header:
                head, plus, tail = body.partition("+")
                for inst, pin in CONNECTION.findall(head):
                    net["terms"].append((unescape(inst), unescape(pin)))
                if plus:
                    net_header = False
                    body = plus + tail
                elif head.rstrip().endswith(";"):
                    net_header = False
                    body = ";"
                else:
                    continue
            routing = re.match(r"(?:\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)|NEW)\s+(\w+)\s*(.*)", body)
            if routing:
                rest = routing.group(2)
                rest = re.sub(r"RECT\s*\([^)]*\)", "", rest)
                for token in POINT.sub(" ", rest).split():
                    if not re.match(r"[A-Za-z_]\w*$|\d+$|;$", token):
                        raise ReadError(f"{path}:{number}: cannot read route: {stripped[:80]}")
                last = None
                for x, y in POINT.findall(rest):
                    if last is None:
                        if x == "*" or y == "*":
                            raise ReadError(f"{path}:{number}: route starts with *")
                        point = (int(x), int(y))
                    else:
                        point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                        step = abs(point[0] - last[0]) + abs(point[1] - last[1])
                        net["length"] += step
                        if boxes and step:
                            net["over"] += clipped_length(last[0], last[1], point[0], point[1], boxes)
                    last = point
            elif body and not body.startswith(("+", ";")):
                raise ReadError(f"{path}:{number}: cannot read net line: {stripped[:80]}")
            if stripped.endswith(";"):
                index = len(design.nets)
                design.nets.append(net)
                for inst, pin in net["terms"]:
                    design.terms[inst][pin] = index
                net = None
    if design.name is None or design.dbu is None or design.die is None:
        raise ReadError(f"{path}: no DESIGN, UNITS or DIEAREA")
    if "COMPONENTS" not in declared:
        raise ReadError(f"{path}: no COMPONENTS section")
    found = len(design.components) + design.physical
    if found != declared["COMPONENTS"]:
        raise ReadError(f"{path}: {found} components read, {declared['COMPONENTS']} declared")
    if not components_only:
        if section is not None or net is not None:
            raise ReadError(f"{path}: ends inside {section}")
        if "NETS" not in declared or len(design.nets) != declared["NETS"]:
            raise ReadError(f"{path}: {len(design.nets)} nets read, {declared.get('NETS')} declared")
        if len(design.pins) != declared.get("PINS", 0):
            raise ReadError(f"{path}: {len(design.pins)} pins read, {declared.get('PINS')} declared")
    return design


def read_verilog_cells(path):
    """Instance name and master of each cell of a flat netlist."""
    if not os.path.isfile(path):
        raise ReadError(f"no netlist {path}")
    cells = {}
    instance = re.compile(r"^\s+([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    with open(path) as text:
        for line in text:
            match = instance.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign", "inout"):
                name = match.group(2)
                cells[name[1:] if name.startswith("\\") else name] = match.group(1)
    return cells


# Connectivity

class Netlist:
    def __init__(self, design, lefs):
        self.design = design
        self.lefs = lefs
        self.cells = {name: entry for name, entry in design.components.items()}
        missing = sorted({entry[0] for entry in self.cells.values() if entry[0] not in lefs})
        if missing:
            raise ReadError(f"{design.name}: no LEF for {', '.join(missing[:5])}")

    def master(self, inst):
        if inst not in self.cells:
            raise ReadError(f"{self.design.name}: a net names {inst}, which is no component")
        return self.cells[inst][0]

    def direction(self, inst, pin):
        if inst == "PIN":
            port = self.design.pins.get(pin)
            if port is None:
                raise ReadError(f"{self.design.name}: net names unknown port {pin}")
            # An input port drives its net inside the level
            return "OUTPUT" if port[0] == "INPUT" else "INPUT"
        pins = self.lefs[self.master(inst)]["pins"]
        if pin not in pins:
            base = re.sub(r"\[\d+\]$", "", pin)
            for name, direction in pins.items():
                if re.sub(r"\[\d+\]$", "", name) == base:
                    return direction
            raise ReadError(f"{self.design.name}: {self.master(inst)} has no pin {pin}")
        return pins[pin]

    def driver(self, index):
        for inst, pin in self.design.nets[index]["terms"]:
            if self.direction(inst, pin) == "OUTPUT":
                return inst, pin
        return None

    def loads(self, index):
        return [(inst, pin) for inst, pin in self.design.nets[index]["terms"]
                if self.direction(inst, pin) != "OUTPUT"]

    def net_of(self, inst, pin):
        return self.design.terms.get(inst, {}).get(pin)

    def output_net(self, inst):
        for pin, index in self.design.terms.get(inst, {}).items():
            if self.direction(inst, pin) == "OUTPUT":
                return index
        return None

    def input_nets(self, inst):
        return [index for pin, index in self.design.terms.get(inst, {}).items()
                if self.direction(inst, pin) != "OUTPUT"]

    def is_repeater(self, inst):
        return inst != "PIN" and REPEATER.match(self.master(inst)) is not None

    def is_block(self, inst):
        return inst != "PIN" and self.lefs[self.master(inst)]["class"] == "BLOCK"

    def is_shard(self, inst):
        return inst != "PIN" and self.master(inst) == "flow_shard"

    def end_kind(self, inst, pin, driving):
        """What a path starts or ends at: port, shard pin, macro, flop pin,
        clock gate, tie or logic."""
        if inst == "PIN":
            return "input port" if driving else "output port"
        master = self.master(inst)
        if self.is_shard(inst):
            return "shard pin"
        if self.is_block(inst):
            return "macro"
        if FLOP.match(master):
            return "flop" if driving else f"flop {pin}"
        if GATE.match(master):
            return "clock gate" if driving else f"clock gate {pin}"
        if TIE.match(master):
            return "tie"
        return "logic"

    def source(self, inst):
        """The driver behind a cell's input, through repeaters."""
        seen = set()
        while True:
            inputs = self.input_nets(inst)
            if len(inputs) != 1:
                return None
            driver = self.driver(inputs[0])
            if driver is None:
                return None
            if not self.is_repeater(driver[0]) or driver[0] in seen:
                return driver
            seen.add(driver[0])
            inst = driver[0]

    def sinks(self, inst):
        """The loads after a cell's output, through repeaters."""
        found = []
        queue = [inst]
        seen = {inst}
        while queue:
            current = queue.pop()
            index = self.output_net(current)
            if index is None:
                continue
            for load, pin in self.loads(index):
                if self.is_repeater(load) and load not in seen:
                    seen.add(load)
                    queue.append(load)
                elif not self.is_repeater(load):
                    found.append((load, pin))
        return found, seen

    def tree(self, inst):
        """Every net from the source of a repeater chain down to its ends,
        through repeaters."""
        source = self.source(inst)
        if source is None:
            return None, [], []
        start = self.net_of(*source) if source[0] != "PIN" else self.net_of("PIN", source[1])
        nets = []
        ends = []
        queue = [start]
        seen = set()
        while queue:
            index = queue.pop()
            if index is None or index in seen:
                continue
            seen.add(index)
            nets.append(index)
            for load, pin in self.loads(index):
                if self.is_repeater(load):
                    queue.append(self.output_net(load))
                else:
                    ends.append((load, pin))
        return source, nets, ends


# Regions

def box_of(x, y, orient, width, height):
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def top_regions(design, lefs):
    """West strip, spine, east strip and channels, from the shard placements."""
    dbu = design.dbu
    shards = []
    for name, (master, x, y, orient) in design.components.items():
        if master == "flow_shard":
            width, height = lefs[master]["size"]
            shards.append((name, box_of(x, y, orient, round(width * dbu), round(height * dbu))))
    if len(shards) != 4:
        raise ReadError(f"{design.name}: {len(shards)} shards placed, not 4")
    west = min(box[0] for _, box in shards)
    east = max(box[2] for _, box in shards)
    south_top = min(box[3] for _, box in shards if box[1] == min(b[1] for _, b in shards))
    north_bottom = max(box[1] for _, box in shards)
    channel_west = min(box[2] for _, box in shards)
    channel_east = max(box[0] for _, box in shards)

    def region(x, y):
        if x < west:
            return "west strip"
        if x >= east:
            return "east strip"
        if south_top <= y < north_bottom:
            return "spine"
        if channel_west <= x < channel_east:
            return "channels"
        return "over a shard"
    limits = [
        ("west strip", f"x < {west / dbu:.2f}"),
        ("spine", f"{south_top / dbu:.2f} <= y < {north_bottom / dbu:.2f}"),
        ("channels", f"{channel_west / dbu:.2f} <= x < {channel_east / dbu:.2f}, off the spine"),
        ("east strip", f"x >= {east / dbu:.2f}"),
    ]
    return region, ["west strip", "spine", "channels", "east strip", "over a shard"], limits, [box for _, box in shards]


def shard_regions(design, lefs):
    """Columns of the shard, from the bank placements."""
    dbu = design.dbu
    banks = []
    for name, (master, x, y, orient) in design.components.items():
        if master == "fakeram_256x128":
            width, height = lefs[master]["size"]
            banks.append(box_of(x, y, orient, round(width * dbu), round(height * dbu)))
    if len(banks) != 4:
        raise ReadError(f"{design.name}: {len(banks)} banks placed, not 4")
    banks.sort()
    west_pair_end = banks[1][2]
    east_pair_start = banks[2][0]
    east_pair_end = banks[3][2]
    bank_bottom = min(box[1] for box in banks)

    def region(x, y):
        if x >= east_pair_end:
            return "east logic column"
        if y < bank_bottom:
            return "input strip"
        if x < west_pair_end:
            return "bank pair west"
        if x < east_pair_start:
            return "forwarding column"
        return "bank pair east"
    limits = [
        ("bank pair west", f"x < {west_pair_end / dbu:.2f}, y >= {bank_bottom / dbu:.2f}"),
        ("forwarding column", f"{west_pair_end / dbu:.2f} <= x < {east_pair_start / dbu:.2f}, y >= {bank_bottom / dbu:.2f}"),
        ("bank pair east", f"{east_pair_start / dbu:.2f} <= x < {east_pair_end / dbu:.2f}, y >= {bank_bottom / dbu:.2f}"),
        ("east logic column", f"x >= {east_pair_end / dbu:.2f}"),
        ("input strip", f"x < {east_pair_end / dbu:.2f}, y < {bank_bottom / dbu:.2f}"),
    ]
    return region, ["bank pair west", "forwarding column", "bank pair east", "east logic column", "input strip"], limits, []


# Tables

def table(title, rows, columns, cells, total=True):
    print(f"\n{title}")
    width = max([len(str(row)) for row in rows] + [12])
    column_width = max([len(str(column)) for column in columns] + [6]) + 2
    print(f"{'':<{width}}" + "".join(f"{column:>{column_width}}" for column in columns)
          + (f"{'total':>{column_width}}" if total else ""))
    sums = collections.Counter()
    for row in rows:
        values = [cells.get((row, column), 0) for column in columns]
        for column, value in zip(columns, values):
            sums[column] += value
        print(f"{row:<{width}}" + "".join(f"{value:>{column_width}}" for value in values)
              + (f"{sum(values):>{column_width}}" if total else ""))
    if total:
        print(f"{'total':<{width}}" + "".join(f"{sums[column]:>{column_width}}" for column in columns)
              + f"{sum(sums.values()):>{column_width}}")


def kind_of(name, master):
    for kind, test in KINDS:
        if test(name, master):
            return kind
    return "other"


def clock_net_of(netlist, inst):
    return netlist.net_of(inst, "CLK")


def clock_gate_of(netlist, index, cache):
    """The clock gate above a leaf clock net, through repeaters, or None."""
    if index in cache:
        return cache[index]
    start = index
    gate = None
    for _ in range(64):
        driver = netlist.driver(index) if index is not None else None
        if driver is None or driver[0] == "PIN":
            break
        if GATE.match(netlist.master(driver[0])):
            gate = driver[0]
            break
        inputs = netlist.input_nets(driver[0])
        if len(inputs) != 1:
            break
        index = inputs[0]
    cache[start] = gate
    return gate


def link_clocks(netlist, source, sink, cache):
    source_net = clock_net_of(netlist, source)
    sink_net = clock_net_of(netlist, sink)
    if source_net == sink_net:
        return "same leaf net"
    source_gate = clock_gate_of(netlist, source_net, cache)
    sink_gate = clock_gate_of(netlist, sink_net, cache)
    if source_gate == sink_gate:
        return "across leaf nets, same gate" if source_gate else "across leaf nets, both ungated"
    if source_gate and sink_gate:
        return "across leaf nets, two gates"
    return "across leaf nets, gated and ungated"


def report_scan_links(netlist, holds):
    """Every scan link of the level, by its two leaf clock nets, with and
    without hold buffers."""
    cache = {}
    counts = collections.Counter()
    buffers = collections.Counter()
    distance = collections.defaultdict(list)
    dbu = netlist.design.dbu
    for inst, (master, x, y, _) in netlist.cells.items():
        if not FLOP.match(master) or netlist.net_of(inst, "SI") is None:
            continue
        index = netlist.net_of(inst, "SI")
        padding = []
        driver = netlist.driver(index)
        while driver is not None and netlist.is_repeater(driver[0]) and len(padding) < 64:
            padding.append(driver[0])
            inputs = netlist.input_nets(driver[0])
            driver = netlist.driver(inputs[0]) if len(inputs) == 1 else None
        if driver is None or driver[0] == "PIN" or not FLOP.match(netlist.master(driver[0])):
            continue
        kind = link_clocks(netlist, driver[0], inst, cache)
        held = sum(1 for name in padding if name in holds)
        counts[(kind, "with hold buffers" if held else "without")] += 1
        buffers[kind] += held
        _, source_x, source_y, _ = netlist.cells[driver[0]]
        distance[kind].append((abs(source_x - x) + abs(source_y - y)) / dbu)
    kinds = sorted({kind for kind, _ in counts})
    print("\nScan links (a flop's output to the next flop's SI), by the leaf clock nets of their two flops")
    print(f"{'link':<40}{'links':>8}{'padded':>8}{'share':>8}{'buffers':>9}{'median um':>11}")
    for kind in kinds:
        total = counts[(kind, "with hold buffers")] + counts[(kind, "without")]
        padded = counts[(kind, "with hold buffers")]
        spans = sorted(distance[kind])
        print(f"{kind:<40}{total:>8}{padded:>8}{100.0 * padded / total:>7.1f}%{buffers[kind]:>9}"
              f"{spans[len(spans) // 2]:>11.1f}")


# Hold buffers

HOLD_CLASSES = [
    "scan link, same leaf net",
    "scan link, across leaf nets",
    "from an input port",
    "from a shard pin",
    "to a shard pin",
    "into a macro",
    "to a flop D",
    "to a clock gate enable",
    "to an output port",
    "other",
]


def hold_class(netlist, source, sinks):
    source_kind = netlist.end_kind(*source, driving=True) if source else "none"
    sink_kinds = {netlist.end_kind(inst, pin, driving=False) for inst, pin in sinks}
    if source_kind == "flop" and sink_kinds == {"flop SI"}:
        source_clock = clock_net_of(netlist, source[0])
        same = all(clock_net_of(netlist, inst) == source_clock for inst, _ in sinks)
        return ("scan link, same leaf net" if same else "scan link, across leaf nets"), source_kind, sink_kinds
    if source_kind == "input port":
        return "from an input port", source_kind, sink_kinds
    if source_kind == "shard pin":
        return "from a shard pin", source_kind, sink_kinds
    if "shard pin" in sink_kinds:
        return "to a shard pin", source_kind, sink_kinds
    if "macro" in sink_kinds:
        return "into a macro", source_kind, sink_kinds
    if sink_kinds == {"flop D"}:
        return "to a flop D", source_kind, sink_kinds
    if sink_kinds and all(kind.startswith("clock gate") for kind in sink_kinds):
        return "to a clock gate enable", source_kind, sink_kinds
    if sink_kinds == {"output port"}:
        return "to an output port", source_kind, sink_kinds
    return "other", source_kind, sink_kinds


def report_hold(netlist, added):
    holds = [name for name, kind in added.items() if kind == "hold*"]
    classes = collections.Counter()
    pairs = collections.Counter()
    links = collections.defaultdict(set)
    macro_pins = collections.Counter()
    for name in holds:
        source = netlist.source(name)
        sinks, _ = netlist.sinks(name)
        kind, source_kind, sink_kinds = hold_class(netlist, source, sinks)
        classes[kind] += 1
        pairs[(source_kind, " + ".join(sorted(sink_kinds)) or "none")] += 1
        links[kind].add((source, tuple(sorted(sinks))))
        for inst, pin in sinks:
            if kind == "into a macro" and netlist.is_block(inst) and not netlist.is_shard(inst):
                macro_pins[(netlist.master(inst), re.sub(r"\[\d+\]$", "", pin))] += 1
    print(f"\nHold buffers by what they protect ({len(holds)} buffers)")
    print(f"{'class':<32}{'buffers':>9}{'paths':>8}{'per path':>10}")
    for kind in HOLD_CLASSES:
        shown = "shard" not in kind or netlist.design.name == "bianca_disp"
        if classes[kind] or kind.startswith("scan link") or "shard" in kind and shown:
            ratio = f"{classes[kind] / len(links[kind]):.2f}" if links[kind] else "-"
            print(f"{kind:<32}{classes[kind]:>9}{len(links[kind]):>8}{ratio:>10}")
    print(f"{'total':<32}{sum(classes.values()):>9}{sum(len(value) for value in links.values()):>8}")
    if macro_pins:
        print("Macro pins behind them: " + ", ".join(f"{master}/{pin} {count}" for (master, pin), count in macro_pins.most_common()))
    print("\nHold buffers by source and sink (through repeaters)")
    print(f"{'source':<14}{'sinks':<44}{'buffers':>9}")
    for (source_kind, sink_kinds), count in pairs.most_common():
        print(f"{source_kind:<14}{sink_kinds:<44}{count:>9}")
    report_scan_links(netlist, set(holds))
    return classes


# load_slew buffers

LENGTH_BINS = [(0, 50), (50, 150), (150, 300), (300, None)]


def length_bin(length):
    for low, high in LENGTH_BINS:
        if high is None or length < high:
            return f"{low}+ um" if high is None else f"{low}-{high} um"


def net_ends(netlist, source, tree_ends):
    source_kind = netlist.end_kind(*source, driving=True) if source else "none"
    sink_kinds = {netlist.end_kind(inst, pin, driving=False) for inst, pin in tree_ends}
    adders = [inst for inst, _ in tree_ends + ([source] if source else [])
              if inst != "PIN" and netlist.master(inst).startswith("FA")]
    if adders and source_kind != "shard pin" and "shard pin" not in sink_kinds:
        return "full adder pins"
    if source_kind == "shard pin":
        return "shard output"
    if "shard pin" in sink_kinds:
        return "into shard inputs"
    if source_kind == "input port" and sink_kinds <= {"flop SE", "clock gate SE"}:
        return "scan enable"
    if source_kind == "input port" or "output port" in sink_kinds:
        return "other port net"
    if "macro" in sink_kinds:
        return "into a macro"
    return "flop or logic to cells"


def report_load_slew(netlist, added, stage_of, dbu, region_of):
    buffers = [name for name, kind in added.items() if kind == "load_slew*"]
    if not buffers:
        print("\nload_slew buffers: none")
        return
    trees = {}
    by_net = collections.Counter()
    stages = collections.Counter()
    regions = collections.Counter()
    fanout = collections.Counter()
    spacing = []
    columns = [length_bin(low) for low, _ in LENGTH_BINS]
    for name in buffers:
        source, nets, tree_ends = netlist.tree(name)
        key = nets[0] if nets else name
        if key not in trees:
            length = sum(netlist.design.nets[index]["length"] for index in nets) / dbu
            over = sum(netlist.design.nets[index]["over"] for index in nets) / dbu
            trees[key] = (source, nets, tree_ends, length, over, net_ends(netlist, source, tree_ends))
        source, nets, tree_ends, length, over, ends = trees[key]
        by_net[(ends, length_bin(length))] += 1
        if len(tree_ends) >= 32:
            fanout[ends] += 1
        stages[stage_of.get(name, "?")] += 1
        _, x, y, _ = netlist.cells[name]
        regions[region_of(x, y)] += 1
        spacing.append(netlist.design.nets[netlist.net_of(name, "A")]["length"] / dbu)
    rows = ["shard output", "into shard inputs", "scan enable", "other port net", "into a macro",
            "full adder pins", "flop or logic to cells"]
    rows = [row for row in rows if any(by_net[(row, column)] for column in columns)]
    table(f"load_slew buffers ({len(buffers)}) by the net they sit on and the routed length of that whole net "
          "with all its repeaters", rows, columns, by_net)
    if fanout:
        print("of which on nets of 32 or more ends: " + ", ".join(f"{row} {count}" for row, count in fanout.most_common()))
    spacing.sort()
    lengths = sorted(entry[3] for entry in trees.values())
    ends_count = sorted(len(entry[2]) for entry in trees.values())
    print(f"Original nets: {len(trees)}; ends per net, median {ends_count[len(ends_count) // 2]}, "
          f"largest {ends_count[-1]}; whole routed length, median {lengths[len(lengths) // 2]:.0f} um, "
          f"largest {lengths[-1]:.0f} um")
    print(f"Wire into each load_slew buffer: median {spacing[len(spacing) // 2]:.1f} um, "
          f"a quarter under {spacing[len(spacing) // 4]:.1f} um, a quarter over {spacing[3 * len(spacing) // 4]:.1f} um")
    print("Stage that added them: " + ", ".join(f"{stage} {count}" for stage, count in stages.most_common()))
    print("Region: " + ", ".join(f"{region} {count}" for region, count in regions.most_common()))
    over_nets = [entry for entry in trees.values() if entry[4] > 0]
    print(f"Wire over a shard outline: {sum(entry[4] for entry in trees.values()):.1f} um on "
          f"{len(over_nets)} of {len(trees)} nets, at most {max([entry[4] for entry in trees.values()] + [0]):.2f} um on one net")


# One level

def level_report(folder, lefs, stages_wanted):
    final_path = os.path.join(folder, "final.def")
    floorplan_path = os.path.join(folder, "1_floorplan.def")
    synth_path = os.path.join(folder, "synth", "netlist.v")
    header = read_def(final_path, components_only=True)
    over = []
    if header.name == "bianca_disp":
        _, _, _, over = top_regions(header, lefs)
    design = read_def(final_path, over_boxes=over)
    netlist = Netlist(design, lefs)
    floorplan = read_def(floorplan_path, components_only=True)
    synthesized = read_verilog_cells(synth_path)

    final_cells = {name: entry[0] for name, entry in design.components.items() if is_cell(entry[0])}
    base_cells = {name: entry[0] for name, entry in floorplan.components.items() if is_cell(entry[0])}
    synth_cells = {name: master for name, master in synthesized.items() if is_cell(master)}

    print(f"\n==== {design.name} ({folder})")
    common = len(set(synth_cells) & set(base_cells))
    print("Cells as count_cells.py counts them: every component whose master ends in _R, _L, _SL or _SRAM,")
    print("less TAPCELL*, FILLER* and DECAP*. Macros and shards are not cells.")
    print(f"synthesized netlist {synth_path}: {len(synth_cells)} cells")
    print(f"floorplan {floorplan_path}: {len(base_cells)} cells, {common} names in common with the netlist")
    if common != len(base_cells) or len(synth_cells) != len(base_cells):
        print(f"WARNING: {synth_path} is not the netlist this layout started from, "
              f"so the floorplan DEF stands for the synthesized netlist below")
    print(f"routed {final_path}: {len(final_cells)} cells")

    added_names = set(final_cells) - set(base_cells)
    removed_names = set(base_cells) - set(final_cells)
    kept = set(final_cells) & set(base_cells)
    remastered = sum(1 for name in kept if final_cells[name] != base_cells[name])
    if len(base_cells) - len(removed_names) + len(added_names) != len(final_cells):
        raise ReadError("added and removed cells do not add up")
    print(f"kept {len(kept)} ({remastered} of them resized, swapped in threshold or to a scan flop), "
          f"removed {len(removed_names)}, added {len(added_names)}: "
          f"{len(base_cells)} - {len(removed_names)} + {len(added_names)} = {len(final_cells)}")

    added = {name: kind_of(name, final_cells[name]) for name in added_names}

    # Stages: where each added cell first stays, and where removed cells last stood
    stage_of = {}
    last_place = {}
    present = {}
    if stages_wanted:
        for stage in STAGES:
            path = os.path.join(folder, stage + ".def")
            if not os.path.isfile(path):
                raise ReadError(f"no stage DEF {path} (--no-stages leaves the stage table out)")
            stage_design = design if stage == "final" else read_def(path, components_only=True)
            present[stage] = {name for name, entry in stage_design.components.items() if is_cell(entry[0])}
            for name in removed_names:
                entry = stage_design.components.get(name)
                if entry is not None and entry[1] is not None:
                    last_place[name] = (entry[1], entry[2], STAGE_NAMES[stage])
        for name in added_names:
            stage_of[name] = STAGE_NAMES[STAGES[0]]
            for stage in reversed(STAGES):
                if name not in present[stage]:
                    stage_of[name] = STAGE_NAMES[STAGES[STAGES.index(stage) + 1]]
                    break

    if design.name == "bianca_disp":
        region_of, regions, limits, _ = top_regions(design, lefs)
    else:
        region_of, regions, limits, _ = shard_regions(design, lefs)
    print("Regions (um, by cell origin): " + "; ".join(f"{name} {limit}" for name, limit in limits))

    kinds = [kind for kind, _ in KINDS]
    removed_row = "removed from synthesis"
    by_region = collections.Counter()
    for name, kind in added.items():
        _, x, y, _ = design.components[name]
        by_region[(kind, region_of(x, y))] += 1
    for name in removed_names:
        if name in last_place:
            x, y, _ = last_place[name]
            by_region[(removed_row, region_of(x, y))] -= 1
        else:
            by_region[(removed_row, "never placed")] -= 1
    for name in kept:
        _, x, y, _ = design.components[name]
        by_region[("kept from synthesis", region_of(x, y))] += 1
    columns = regions + ["never placed"]
    shown = [kind for kind in kinds if any(by_region[(kind, region)] for region in columns)]
    used = [region for region in columns if any(by_region[(kind, region)] for kind in shown + [removed_row])]
    table(f"Added cells by kind and region ({design.name})", shown + [removed_row], used, by_region)
    routed = collections.Counter()
    for region in used:
        routed[("kept from synthesis", region)] = by_region[("kept from synthesis", region)]
        routed[("added", region)] = sum(by_region[(kind, region)] for kind in shown)
        routed[("routed cells", region)] = routed[("kept from synthesis", region)] + routed[("added", region)]
    table(f"Routed cells by region ({design.name})", ["kept from synthesis", "added", "routed cells"],
          used, routed, total=False)
    print(f"{'routed total':<20}{len(final_cells):>8}")

    if stages_wanted:
        by_stage = collections.Counter((kind, stage_of[name]) for name, kind in added.items())
        for name in removed_names:
            removed_at = next(stage for stage in STAGES if name not in present[stage])
            by_stage[(removed_row, STAGE_NAMES[removed_at])] -= 1
        columns = [STAGE_NAMES[stage] for stage in STAGES
                   if any(by_stage[(kind, STAGE_NAMES[stage])] for kind in kinds + [removed_row])]
        rows = [kind for kind in kinds if any(by_stage[(kind, column)] for column in columns)]
        table(f"Added cells by kind and the stage whose DEF first holds them ({design.name})",
              rows + [removed_row], columns, by_stage)

    masters = collections.Counter()
    for name, kind in added.items():
        if kind == "other":
            masters[(name.rstrip("0123456789_"), final_cells[name])] += 1
    if masters:
        print("\nOther added cells: " + ", ".join(f"{name}* {master} {count}" for (name, master), count in masters.most_common(10)))
    ties = collections.Counter()
    for name, kind in added.items():
        if kind == "ties":
            loads = [inst for inst, pin in netlist.loads(netlist.output_net(name))] if netlist.output_net(name) is not None else []
            what = {("shard" if netlist.is_shard(load) else "macro" if netlist.is_block(load)
                     else "PIN" if load == "PIN" else "cell") for load in loads} or {"nothing"}
            ties[(final_cells[name].split("_")[0], " + ".join(sorted(what)))] += 1
    if ties:
        print("Added ties by what they hold: " + ", ".join(f"{master} to {what} {count}" for (master, what), count in ties.most_common()))

    report_hold(netlist, added)
    if design.name == "bianca_disp":
        report_load_slew(netlist, added, stage_of, design.dbu, region_of)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folders", nargs="+", metavar="LEVEL_DIR",
                        help="a layout folder with 1_floorplan.def, final.def, synth/netlist.v and the stage DEFs")
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF files of the cells, macros and the shard abstract, several in quotes")
    parser.add_argument("--no-stages", action="store_true", help="leave out the table by stage")
    args = parser.parse_args()
    lef_paths = [path for value in args.lef for path in value.split()]
    try:
        lefs = read_lefs(lef_paths)
        for folder in args.folders:
            level_report(folder, lefs, not args.no_stages)
    except ReadError as error:
        print(f"FAIL  {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
