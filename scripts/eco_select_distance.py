#!/usr/bin/env python3
"""Distance from each S1 context register to the cell that drives its D pin,
in a routed shard (final.v and final.def), for the ECO 1 review (F3).

Prints one summary line: how many drivers are new ECO cells, and the
median, 90th percentile and largest Manhattan distance between cell
origins in um. Fails when a register or its driver is not found.
"""

import argparse
import re
import sys


def components(path):
    places = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    places[match.group(1).replace("\\", "")] = (int(match.group(3)), int(match.group(4)))
    return places


def instances(path):
    """Cell name to {pin: net} from a flat gate-level netlist."""
    text = open(path).read()
    found = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[\w\[\]]+)\s*\)", body))
        found[name.strip().lstrip("\\")] = (master, {pin: net.strip() for pin, net in pins.items()})
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("def_file")
    parser.add_argument("--registers", default=r"s1_context[01]\[\d+\]")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--dbu", type=int, default=1000)
    options = parser.parse_args()
    cells = instances(options.netlist)
    places = components(options.def_file)
    outputs = {"Y", "QN", "Q", "CON", "SN"}
    driver = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in outputs:
                driver[net] = name
    distances = []
    new = 0
    for name, (master, pins) in cells.items():
        if not re.match(options.registers, name):
            continue
        net = pins.get("D")
        source = driver.get(net)
        if source is None or source not in places or name not in places:
            sys.exit(f"eco_select_distance: no driver or place for {name} (net {net})")
        if source.startswith(options.prefix):
            new += 1
        (x1, y1), (x2, y2) = places[name], places[source]
        distances.append((abs(x1 - x2) + abs(y1 - y2)) / options.dbu)
    if not distances:
        sys.exit("eco_select_distance: no register matches " + options.registers)
    distances.sort()
    pick = lambda share: distances[min(len(distances) - 1, int(share * len(distances)))]
    print(f"select distance: {len(distances)} registers, {new} driven by new cells, "
          f"median {pick(0.5):.2f} um, 90% {pick(0.9):.2f} um, largest {distances[-1]:.2f} um")


if __name__ == "__main__":
    main()
