#!/usr/bin/env python3
"""Prints the shard's [power] sources: where the top's M7 straps land on the
shard's M6 straps, in shard coordinates.

Usage: scripts/landing_points.py TOP_GRID.def SHARD.def
Exits 1 when the four shards do not see the straps at the same places.
"""
import re
import sys

STRIPE = re.compile(r"(?:NEW|ROUTED) (M\d) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")


def stripes(path, layer):
    """Yield (net, x1, y1, x2, y2) in microns for the supply stripes on a layer."""
    net, scale = None, 1000.0
    inside = False
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("SPECIALNETS"):
                inside = True
            elif line.startswith("END SPECIALNETS"):
                return
            elif inside:
                if match := re.match(r"\s*- (\S+)", line):
                    net = match.group(1)
                for found in STRIPE.finditer(line):
                    if found.group(1) == layer:
                        x1, y1, x2, y2 = (int(value) / scale for value in found.groups()[2:])
                        yield net, x1, y1, x2, y2


def shard_origins(path):
    with open(path) as text:
        found = re.findall(r"- (u_shard\d) flow_shard \+ FIXED \( (\d+) (\d+) \)", text.read())
    return {name: (int(x) / 1000.0, int(y) / 1000.0) for name, x, y in found}


def main(top_def, shard_def):
    width = max((x2 for _, _, _, x2, _ in stripes(shard_def, "M6")), default=0)
    if not width:
        print(f"landing points: {shard_def} has no M6 straps", file=sys.stderr)
        return 1
    columns = {}
    for name, (origin, _) in shard_origins(top_def).items():
        columns[name] = sorted((net, round(x1 - origin, 3)) for net, x1, _, x2, _ in stripes(top_def, "M7")
                               if x1 == x2 and origin < x1 < origin + width)
    if not columns or len({tuple(each) for each in columns.values()}) != 1:
        print("landing points: the shards see the M7 straps at different places", file=sys.stderr)
        return 1
    rows = sorted((net, y1) for net, _, y1, _, y2 in stripes(shard_def, "M6") if y1 == y2)
    for net in ("VDD", "VSS"):
        points = [f'["M6", {x:.3f}, {y:.3f}]' for column_net, x in next(iter(columns.values())) if column_net == net
                  for row_net, y in rows if row_net == net]
        print(f"sources.{net} = [")
        for start in range(0, len(points), 4):
            print("    " + ", ".join(points[start:start + 4]) + ",")
        print("]")
    return 0


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:]) if len(sys.argv) == 3 else "usage: landing_points.py TOP_GRID.def SHARD.def")
