#!/usr/bin/env python3
"""Placed picture of a level with its main units in colour, drawn by KLayout.

Usage: scripts/unit_picture.py --lef FILES [--width PIXELS] [--first LABEL:COLOUR:PATTERN] LEVEL.def OUT.png

--first puts a unit of one's own ahead of the level's, which takes cells by
name alone (for example the cells that an ECO added,
'--first "ECO 1 cells:0x000000:^eco1_"').
"""
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_growth import (FLOP, GATE, ReadError, Netlist, box_of, is_cell, read_def, read_lefs)

# Units by instance name, first match wins: label, colour, pattern
UNITS = {
    "flow_shard": [
        ("bank 0", 0x102a83, r"^g_bank\[0\]\."),
        ("bank 1", 0x3f7fff, r"^g_bank\[1\]\."),
        ("bank 2", 0x00a0a0, r"^g_bank\[2\]\."),
        ("bank 3", 0xa0c8ff, r"^g_bank\[3\]\."),
        ("forwarding and update", 0xe0201b, r"^(s1_|u_s1_gate|u_fwd_select|u_update)"),
        ("chain table", 0x2ca02c, r"^u_chain\."),
        ("park store", 0xff8c00, r"^u_park\."),
        ("write-back merge", 0xc23bc2, r"^u_wb_merge"),
        ("result FIFO", 0xd4b000, r"^u_rs_out\."),
        ("lookup FIFOs", 0x8c564b, r"^u_lk_in"),
    ],
    "bianca_disp": [
        ("ingress and CRC", 0xe0201b, r"^(u_ing_port|u_crc32_key)"),
        ("spine buses", 0x1f4fd1, r"^(u_steer\d\.(head_word|spare_word)|u_wb_route\d\.(bus_word|spare_word))"),
        ("steer", 0xff8c00, r"^u_steer"),
        ("result collector", 0x2ca02c, r"^u_result_collect"),
        ("program tables", 0x8c564b, r"^u_prog_table"),
        ("tail-call and write-back inputs", 0xc23bc2,
         r"^(u_wb_route|u_dispatch_lane\d\.(tail_word|tail_valid|tc_ready|u_tail_gate))"),
        ("dispatch", 0x00a6c8, r"^(u_dispatch_lane|u_engine_credit)"),
    ],
}
# Units that own the logic fed by their registers
FEEDING = {"flow_shard": {"forwarding and update"}, "bianca_disp": {"ingress and CRC"}}
REST = ("rest", 0xb4b4b4)
CLOCK = ("clock tree", 0x6e6e6e)
# Names that layout gives to the cells it adds; these carry no RTL name
ADDED = re.compile(r"^(_\d+_|hold\d+|rebuffer\d+|load_slew\d+|split\d+|remap\d+|input\d+|output\d+|max_length\d+)$")
CLOCK_TREE = re.compile(r"^(clkbuf_|clock_)")


def unit_by_name(name, units):
    for label, _, pattern in units:
        if re.search(pattern, name):
            return label
    return REST[0]


def outputs(netlist, inst):
    return [index for pin, index in netlist.design.terms.get(inst, {}).items()
            if netlist.direction(inst, pin) == "OUTPUT"]


# Registers, clock gates and macros keep their RTL names and take their unit
# from them. Every other cell (synthesized logic, repair, hold and port
# buffers, ties) takes the unit that most of its loads belong to, so a hold
# buffer in front of a chain-table flop is drawn as chain table. A cell that
# drives only ports or shard pins goes with what feeds it. Logic fed mainly
# by a unit in FEEDING takes that unit instead, because the S1 registers and
# the ingress registers feed whole stages of logic (the context update, the
# CRC) whose registers belong to other units.
def assign_units(netlist, units, feeding, by_name_only=()):
    """by_name_only: labels that take cells by name alone, never by a vote"""
    unit = {}
    voting = []
    for name, (master, x, y, orient) in netlist.cells.items():
        if netlist.is_shard(name):
            continue
        if CLOCK_TREE.match(name):
            unit[name] = CLOCK[0]
        elif not is_cell(master) or (FLOP.match(master) or GATE.match(master)) and not ADDED.match(name):
            unit[name] = unit_by_name(name, units)
        elif not ADDED.match(name) and unit_by_name(name, units) != REST[0]:
            unit[name] = unit_by_name(name, units)
        else:
            voting.append(name)
    voters = set(voting)

    # Order of the voting cells from the drivers down (cycles, if any, last)
    loads = {}
    fanin = collections.Counter()
    for name in voting:
        targets = set()
        for index in outputs(netlist, name):
            for load, _ in netlist.loads(index):
                if load in voters:
                    targets.add(load)
        loads[name] = targets
        for target in targets:
            fanin[target] += 1
    order = []
    queue = [name for name in voting if fanin[name] == 0]
    while queue:
        name = queue.pop()
        order.append(name)
        for target in loads[name]:
            fanin[target] -= 1
            if fanin[target] == 0:
                queue.append(target)
    placed = set(order)
    order += [name for name in voting if name not in placed]

    # Fan-in vote, from the drivers down
    feeder = {}
    for name in order:
        votes = collections.Counter()
        for pin, index in netlist.design.terms.get(name, {}).items():
            if netlist.direction(name, pin) == "OUTPUT":
                continue
            driver = netlist.driver(index)
            if driver is None or driver[0] == "PIN":
                continue
            source = feeder.get(driver[0]) if driver[0] in voters else unit.get(driver[0])
            if source and source not in (CLOCK[0], REST[0]) and source not in by_name_only:
                votes[source] += 1
        feeder[name] = votes.most_common(1)[0][0] if votes else None

    # Fan-out vote, from the loads up
    driven = {}
    for name in reversed(order):
        votes = collections.Counter()
        for index in outputs(netlist, name):
            for load, _ in netlist.loads(index):
                if load == "PIN" or netlist.is_shard(load):
                    continue
                target = driven.get(load) if load in voters else unit.get(load)
                if target and target != CLOCK[0] and target not in by_name_only:
                    votes[target] += 1
        # A cell that drives only ports or shard pins goes with what feeds it
        driven[name] = votes.most_common(1)[0][0] if votes else (feeder[name] or REST[0])
    how = collections.Counter()
    for name in unit:
        how[("by name", unit[name])] += 1
    for name in voting:
        if feeder[name] in feeding:
            unit[name] = feeder[name]
            how[("by what feeds them", unit[name])] += 1
        else:
            unit[name] = driven[name]
            how[("by what they drive", unit[name])] += 1
    return unit, how


def draw(design, lefs, unit, units, png, width):
    import klayout.db as db
    import klayout.lay as lay

    dbu = 1.0 / design.dbu
    layout = db.Layout()
    layout.dbu = dbu
    top = layout.create_cell(design.name)
    colours = dict((label, colour) for label, colour, _ in units)
    colours[REST[0]] = REST[1]
    colours[CLOCK[0]] = CLOCK[1]
    labels = [label for label, _, _ in units] + [REST[0], CLOCK[0]]
    cell_layers = {label: layout.layer(number + 1, 0) for number, label in enumerate(labels)}
    macro_layers = {label: layout.layer(number + 1, 1) for number, label in enumerate(labels)}
    outline_layer = layout.layer(100, 0)
    text_layer = layout.layer(101, 0)

    counts = collections.Counter()
    x1, y1, x2, y2 = design.die
    top.shapes(outline_layer).insert(db.Box(x1, y1, x2, y2))
    for name, (master, x, y, orient) in design.components.items():
        if x is None:
            continue
        w, h = lefs[master]["size"]
        box = db.Box(*box_of(x, y, orient, round(w * design.dbu), round(h * design.dbu)))
        if master == "flow_shard":
            top.shapes(outline_layer).insert(box)
            continue
        label = unit[name]
        if is_cell(master):
            top.shapes(cell_layers[label]).insert(box)
            counts[label] += 1
        else:
            top.shapes(macro_layers[label]).insert(box)
            counts[("macro", label)] += 1

    # Legend under the die, in as many columns as fit
    generator = db.TextGenerator.default_generator()
    die_width = (x2 - x1) * dbu
    size = die_width / 100
    line = 1.9 * size
    magnification = size / (generator.height() * generator.dbu())
    entries = []
    for label in labels:
        macros = counts[("macro", label)]
        text = f"{label}: {counts[label]:,} cells" + (f", {macros} macro{'s' if macros > 1 else ''}" if macros else "")
        entries.append((label, generator.text(text, dbu, magnification)))
    column_width = max(region.bbox().width() * dbu for _, region in entries) + 3.5 * size
    columns = max(1, min(3, int(die_width // column_width)))
    rows = -(-len(labels) // columns)
    heading = f"{design.name}: cells by unit, logic and buffers assigned by connection, clock tree in grey"
    if design.name == "bianca_disp":
        heading += ", shards as outlines"
    title_y = y1 * dbu - 2.0 * line
    title = generator.text(heading, dbu, magnification)
    top.shapes(text_layer).insert(title.moved(x1, round(title_y / dbu)))
    for number, (label, region) in enumerate(entries):
        left = x1 * dbu + (number // rows) * column_width
        y = title_y - (number % rows + 1.2) * line
        swatch = db.DBox(left, y, left + size, y + size)
        top.shapes(cell_layers[label]).insert(db.Box.from_dbox(swatch.transformed(db.DCplxTrans(1 / dbu))))
        top.shapes(text_layer).insert(region.moved(round((left + 1.6 * size) / dbu), round(y / dbu)))
    legend_bottom = title_y - (rows + 1.5) * line

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.create_layout(False)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = top.name

    def add_layer(layer, colour, pattern, frame=None):
        node = lay.LayerPropertiesNode()
        info = layout.get_info(layer)
        node.source = f"{info.layer}/{info.datatype}@{index + 1}"
        node.fill_color = colour
        node.frame_color = colour if frame is None else frame
        node.dither_pattern = pattern
        node.width = 1
        view.insert_layer(view.end_layers(), node)
    for label in labels:
        add_layer(macro_layers[label], colours[label], 4, frame=0x303030)
    # The first unit is drawn last, on top
    for label in reversed(labels):
        add_layer(cell_layers[label], colours[label], 0)
    add_layer(outline_layer, 0x000000, 1)
    add_layer(text_layer, 0x000000, 0)

    margin = 0.01 * die_width
    extent = db.DBox(x1 * dbu - margin, legend_bottom, x2 * dbu + margin, y2 * dbu + margin)
    height = round(width * extent.height() / extent.width())
    view.zoom_box(extent)
    view.max_hier()
    view.save_image(png, width, height)
    return counts, labels


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", metavar="LEVEL.def")
    parser.add_argument("png", metavar="OUT.png")
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF files of the cells, macros and the shard abstract, several in quotes")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--first", action="append", default=[], metavar="LABEL:COLOUR:PATTERN",
                        help="a unit ahead of the level's own, colour in hex")
    args = parser.parse_args()
    try:
        lefs = read_lefs([path for value in args.lef for path in value.split()])
        design = read_def(args.def_file)
        if design.name not in UNITS:
            raise ReadError(f"no units are defined for {design.name}")
        netlist = Netlist(design, lefs)
        units = list(UNITS[design.name])
        for spec in reversed(args.first):
            fields = spec.split(":", 2)
            if len(fields) != 3:
                raise ReadError(f"--first {spec}: give LABEL:COLOUR:PATTERN")
            units.insert(0, (fields[0], int(fields[1], 16), fields[2]))
        first = {spec.split(":", 1)[0] for spec in args.first}
        unit, how = assign_units(netlist, units, FEEDING[design.name], first)
        if os.path.exists(args.png):
            os.remove(args.png)
        counts, labels = draw(design, lefs, unit, units, args.png, args.width)
        if not os.path.isfile(args.png) or os.path.getsize(args.png) == 0:
            raise ReadError(f"no picture written to {args.png}")
    except ReadError as error:
        print(f"FAIL  {error}")
        return 1
    print(f"{design.name}: {args.png}")
    ways = ["by name", "by what they drive", "by what feeds them"]
    print(f"{'unit':<34}{'cells':>8}{'macros':>8}" + "".join(f"{way:>20}" for way in ways))
    for label in labels:
        print(f"{label:<34}{counts[label]:>8}{counts[('macro', label)]:>8}"
              + "".join(f"{how[(way, label)]:>20}" for way in ways))
    print(f"{'total':<34}{sum(counts[label] for label in labels):>8}")
    print("(the columns by name and by vote also count the macros)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
