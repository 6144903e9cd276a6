#!/usr/bin/env python3
"""Write a copy of a level's design file whose bench leaves out the e1 run.

Coverage, mutants and gate-level runs need every bench run to pass, and the
e1 run fails on the frozen design by intent (erratum E1). Their figures for
the frozen design come from this copy; the design file itself keeps e1.
"""
import json
import sys

source, target = sys.argv[1], sys.argv[2]
design = json.load(open(source))
runs = design["bench"]["plusargs"]
kept = [run for run in runs if "+test=e1" not in run.split()]
if len(kept) != len(runs) - 1:
    sys.exit("expected exactly one e1 run in " + source)
design["bench"]["plusargs"] = kept
with open(target, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
