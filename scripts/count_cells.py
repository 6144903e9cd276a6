#!/usr/bin/env python3
"""Counts cells, flops and the SLVT share of each placed level from its DEF.

Usage: scripts/count_cells.py LEVEL.def...  Exits 1 when SLVT passes 32% of
the cells at any level.
"""
import re
import sys

SLVT_LIMIT = 32.0
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLOP = re.compile(r"^(SDFH|SDFL|DFF|ICG)")


def components(path):
    """Yield (instance, master) for each component of a DEF file."""
    inside = False
    with open(path) as text:
        for line in text:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    yield match.group(1), match.group(2)


def main(paths):
    failed = False
    print(f"{'level':<14}{'cells':>9}{'flops':>9}{'gates':>7}{'macros':>8}{'SLVT':>8}{'share':>8}")
    for path in paths:
        design = None
        with open(path) as text:
            for line in text:
                if line.startswith("DESIGN "):
                    design = line.split()[1]
                    break
        cells = flops = gates = macros = slvt = 0
        for _, master in components(path):
            if PHYSICAL.match(master):
                continue
            if not master.endswith(("_R", "_L", "_SL", "_SRAM")):
                macros += 1
                continue
            cells += 1
            if master.startswith("ICG"):
                gates += 1
            elif FLOP.match(master):
                flops += 1
            if master.endswith("_SL"):
                slvt += 1
        share = 100.0 * slvt / cells if cells else 0.0
        print(f"{design:<14}{cells:>9}{flops:>9}{gates:>7}{macros:>8}{slvt:>8}{share:>7.1f}%")
        if share > SLVT_LIMIT:
            print(f"FAIL  {design}: SLVT is {share:.1f}% of the cells, over {SLVT_LIMIT:.0f}%")
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    sys.exit(main(sys.argv[1:]))
