#!/usr/bin/env python3
"""Prints the top's [power] sources: supply bumps on a square array, VDD and
VSS on alternate rows and staggered by half a pitch, each bump a 16 um pad
fed at five points along every strap of its own net that lies under it.

Usage: scripts/bump_points.py TOP.def [PITCH_UM]
Exits 1 when the DEF has no M9 straps of both nets, or a pad meets none.
"""
import re
import sys

PAD = 16.0
STRAP = 2.0
STRIPE = re.compile(r"(?:NEW|ROUTED) M9 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")


def read(path):
    """M9 strap x positions by net, and the die's size, in microns."""
    straps, net, scale, inside, die = {"VDD": [], "VSS": []}, None, 1000.0, False, None
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2] / scale, numbers[3] / scale)
            elif line.startswith("SPECIALNETS"):
                inside = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif inside:
                if match := re.match(r"\s*- (\S+)", line):
                    net = match.group(1)
                for found in STRIPE.finditer(line):
                    if net in straps and found.group(2) == found.group(4):
                        straps[net].append(int(found.group(2)) / scale)
    return straps, die


def main(path, pitch=43.2):
    straps, die = read(path)
    if not die or not straps["VDD"] or not straps["VSS"]:
        print(f"bump points: {path} has no die or no M9 straps of both nets", file=sys.stderr)
        return 1
    points = {"VDD": [], "VSS": []}
    row = 0
    y = pitch / 2
    while y < die[1]:
        net = "VDD" if row % 2 == 0 else "VSS"
        x = pitch / 2 if net == "VDD" else pitch
        while x < die[0]:
            covered = [strap for strap in straps[net] if abs(strap - x) <= PAD / 2 - STRAP / 2]
            if not covered:
                print(f"bump points: the {net} pad at {x:.1f} {y:.1f} um meets no strap", file=sys.stderr)
                return 1
            for strap in sorted(covered):
                points[net] += [(strap, y + offset) for offset in (-6, -3, 0, 3, 6)]
            x += pitch
        y += pitch
        row += 1
    for net in ("VDD", "VSS"):
        entries = [f'["M9", {x:.3f}, {y:.3f}]' for x, y in points[net]]
        print(f"sources.{net} = [")
        for start in range(0, len(entries), 5):
            print("    " + ", ".join(entries[start:start + 5]) + ",")
        print("]")
    return 0


if __name__ == "__main__":
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: bump_points.py TOP.def [PITCH_UM]")
    sys.exit(main(sys.argv[1], *map(float, sys.argv[2:])))
