#!/usr/bin/env python3
"""Formal proof of the flow shard's mutant 107 at the chain table's ports
(tests/proofs/m107/chain_m107.sv), in two parts, the first of its two slot
conditions at the shard (tests/proofs/m107/slots_shard.sv), the second slot
condition at the shard under the interface's write-back rule, and mutant 107
against the design at the shard's ports under that rule
(tests/proofs/m107/release_shard.sv), with the copies that must fail. Runs
open formal tools on copies in --out: Yosys with its SystemVerilog frontend
builds the netlist, this script turns each clock gate into the enables of
its flip-flops, SymbiYosys runs the solvers (z3 for k-induction, yices for
bounded runs), and ABC proves part 2 by signal correspondence. The runs on
release_shard's induction are split by source line (split_checks) and run
only when named. Exit 0 when each run ends as expected."""
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

MUTANT_LINE = ".enable      (park_now[k] | popped | ~reset_n),"
MUTANT_107 = ".enable      (park_now[k] | popped | ((k == 14) ? reset_n : ~reset_n)),"

RUNS = {
    "unique": {
        "what": "part 1: at most one valid entry of the design's table with any one flow index, from the first clock edge",
        "enable": MUTANT_107,
        "defines": {"MUTATED": "14", "PART_UNIQUE": "1"},
        "mode": "prove",
        "depth": 1,
        "engine": "smtbmc z3",
        "expect": "PASS",
    },
    "unique_bad": {
        "what": "part 1 on a design copy whose slot 1 allocates without looking for its index, so two entries can share one",
        "enable": MUTANT_107,
        "design_edit": ("assign alloc1       = search1 & ~(|hit1);", "assign alloc1       = search1;"),
        "defines": {"MUTATED": "14", "PART_UNIQUE": "1"},
        "mode": "bmc",
        "depth": 12,
        "engine": "smtbmc yices",
        "expect": "FAIL",
    },
    "ports": {
        "what": "part 2: with part 1 taken for the slots' indexes, mutant 107 against the design at the ports",
        "enable": MUTANT_107,
        "defines": {"MUTATED": "14", "PART_PORTS": "1"},
        "mode": "prove",
        "depth": 1,
        "engine": "scorr",
        "expect": "PASS",
    },
    "ports_raw": {
        "what": "part 2 with the same mutation in entry 0, the first taken after a reset, and the tails compared in every cycle",
        "enable": ".enable      (park_now[k] | popped | ((k == 0) ? reset_n : ~reset_n)),",
        "defines": {"MUTATED": "0", "PART_PORTS": "1", "COMPARE_RAW": "1"},
        "mode": "prove",
        "depth": 1,
        "engine": "scorr",
        "expect": "FAIL",
    },
    "ports_stuck": {
        "what": "part 2 with entry 0's list clock gate open only in reset, so that its lists are never written",
        "enable": ".enable      ((k == 0) ? ~reset_n : (park_now[k] | popped | ~reset_n)),",
        "defines": {"MUTATED": "0", "PART_PORTS": "1"},
        "mode": "prove",
        "depth": 1,
        "engine": "scorr",
        "expect": "FAIL",
    },
}

# The first slot condition at the shard, on the frozen RTL and with ECO 1
SHARD_RUNS = {
    "slots": {
        "what": "condition 1 at the shard: the two slots of S0 and of S1 never both valid in one bank",
        "mode": "prove",
        "depth": 1,
        "engine": "smtbmc z3",
        "expect": "PASS",
    },
    "slots_bad": {
        "what": "condition 1 on a copy whose reset sets both S1 slots valid, with their words unknown",
        "design_edit": ("rtl/shard/flow_shard.v", "s1_valid <= 2'b00;", "s1_valid <= 2'b11;"),
        "mode": "bmc",
        "depth": 12,
        "engine": "smtbmc yices",
        "expect": "FAIL",
    },
    "release": {
        "what": "condition 2 at the shard: a released record names a valid entry holding its index, under the write-back rule",
        "harness": "release_shard",
        "mode": "prove",
        "depth": 1,
        "engine": "split",
        "expect": "PASS",
        "named_only": True,
    },
    "shard_rule": {
        "what": "mutant 107 against the design at the shard's ports from reset, under the write-back rule",
        "harness": "release_shard",
        "defines": {"MITER": "1"},
        "mutant": True,
        "mode": "prove",
        "depth": 1,
        "engine": "split",
        "expect": "PASS",
        "named_only": True,
    },
    "shard_rule_stuck": {
        "what": "the same at the ports, with entry 0's list clock gate open only in reset, on a copy whose scrub ends after six rows",
        "harness": "release_shard",
        "defines": {"MITER": "1", "CONDITION_ONLY": "1"},
        "mutant": True,
        "lemmas": False,
        "enable": ".enable      ((k == 0) ? ~reset_n : (park_now[k] | popped | ~reset_n)),",
        "design_edit": ("rtl/shard/shard_scrub.v", "row  <= 8'd0;", "row  <= 8'd250;"),
        "mode": "bmc",
        "depth": 40,
        "engine": "smtbmc yices",
        "expect": "FAIL",
        "named_only": True,
    },
    "release_cover": {
        "what": "a release reaches S2 under the write-back rule, on a copy whose scrub ends after six rows",
        "harness": "release_shard",
        "defines": {"CONDITION_ONLY": "1", "COVER_RELEASE": "1"},
        "design_edit": ("rtl/shard/shard_scrub.v", "row  <= 8'd0;", "row  <= 8'd250;"),
        "mode": "cover",
        "depth": 40,
        "engine": "smtbmc yices",
        "expect": "PASS",
    },
    "release_bad": {
        "what": "condition 2 without the write-back rule, on a copy whose scrub ends after six rows",
        "harness": "release_shard",
        "defines": {"BAD_RULE": "1", "CONDITION_ONLY": "1"},
        "design_edit": ("rtl/shard/shard_scrub.v", "row  <= 8'd0;", "row  <= 8'd250;"),
        "mode": "bmc",
        "depth": 40,
        "engine": "smtbmc yices",
        "expect": "FAIL",
    },
}

SHARD_FILES = ["rtl/shard/flow_shard.v", "rtl/shard/bank_sched.v", "rtl/shard/chain_table.v",
               "rtl/shard/ctx_update.v", "rtl/shard/fwd_select.v", "rtl/shard/issue_ctrl.v", "rtl/shard/lk_in.v",
               "rtl/shard/park_store.v", "rtl/shard/rs_out.v", "rtl/shard/shard_scrub.v", "rtl/shard/shard_stats.v",
               "rtl/shard/wb_merge.v", "rtl/common/clock_gate.v", "rtl/common/ctx_bank.v",
               "rtl/common/park_bank.v"]
MACROS = ["sim/fakeram_256x128.v", "sim/fakeram_256x64.v", "sim/fakeregfile_64x64.v"]

FILES = ["tests/proofs/m107/chain_m107.sv", "tests/proofs/m107/icg_box.v",
         "rtl/shard/chain_table.v", "rtl/common/clock_gate.v"]


def gates_to_enables(source, target, top_name="chain_m107", cut=()):
    """Turns every clock gate of the flattened netlist into the enable of the
    flip-flops that it clocks: a flip-flop on GCLK becomes one on the gate's
    CLK that loads only when ENA | SE. The gate's latch is open while CLK is
    low, and every enable here comes from flip-flops of CLK, so the gated
    flip-flop loads at a rising edge exactly when ENA | SE is high there."""
    design = json.load(open(source))
    module = design["modules"][top_name]
    cells = module["cells"]
    top = max(bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int))
    gates = {}
    for name, cell in list(cells.items()):
        if cell["type"] == "ICGx1_ASAP7_75t_R":
            pins = cell["connections"]
            gates[pins["GCLK"][0]] = (pins["CLK"][0], pins["ENA"][0], pins["SE"][0])
            del cells[name]
    if not gates:
        sys.exit("m107_proof: no clock gate found in the netlist")
    # Macros cut out: their outputs are left undriven, which the solver takes
    # as free in every step
    for name, cell in list(cells.items()):
        if any(cell["type"].startswith(prefix) for prefix in cut):
            del cells[name]
    design["modules"] = {name: body for name, body in design["modules"].items()
                         if name != "ICGx1_ASAP7_75t_R" and not any(name.startswith(prefix) for prefix in cut)}
    others = sorted({cell["type"] for cell in cells.values()
                     if cell["type"].startswith("$") and ("dff" in cell["type"] or "dlatch" in cell["type"])
                     and cell["type"] != "$dff"})
    if others:
        sys.exit(f"m107_proof: flip-flops other than $dff in the netlist: {others}")
    for gclk in gates:
        if gates[gclk][0] in gates:
            sys.exit("m107_proof: a clock gate behind another one")
    turned = 0
    for name, cell in list(cells.items()):
        if cell["type"] != "$dff" or cell["connections"]["CLK"][0] not in gates:
            continue
        clock, enable, test = gates[cell["connections"]["CLK"][0]]
        top += 1
        cells[name + "$enable"] = {
            "hide_name": 1, "type": "$or", "attributes": {},
            "parameters": {"A_SIGNED": "0", "B_SIGNED": "0", "A_WIDTH": "1", "B_WIDTH": "1", "Y_WIDTH": "1"},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": [enable], "B": [test], "Y": [top]},
        }
        cell["type"] = "$dffe"
        cell["parameters"]["EN_POLARITY"] = "1"
        cell["port_directions"]["EN"] = "input"
        cell["connections"]["CLK"] = [clock]
        cell["connections"]["EN"] = [top]
        turned += 1
    for cell in cells.values():
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) == "input" and any(bit in gates for bit in bits):
                sys.exit(f"m107_proof: a gated clock drives {cell['type']} pin {pin}, not a flip-flop's clock")
    json.dump(design, open(target, "w"))
    return len(gates), turned


def prepare(name, run, root, work):
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    for path in FILES:
        source = os.path.join(root, path) if path.split("/")[0] in ("rtl", "sim") else path
        shutil.copyfile(source, os.path.join(work, os.path.basename(path)))
    text = open(os.path.join(work, "chain_table.v")).read()
    if "design_edit" in run:
        find, replace = run["design_edit"]
        if text.count(find) != 1:
            sys.exit(f"m107_proof: '{find}' found {text.count(find)} times in chain_table.v, not once")
        text = text.replace(find, replace)
        open(os.path.join(work, "chain_table.v"), "w").write(text)
    for find in ("module chain_table #(", MUTANT_LINE):
        if text.count(find) != 1:
            sys.exit(f"m107_proof: '{find}' found {text.count(find)} times in chain_table.v, not once")
    text = text.replace("module chain_table #(", "module chain_table_m107 #(").replace(MUTANT_LINE, run["enable"])
    open(os.path.join(work, "chain_table_m107.v"), "w").write(text)
    defines = " ".join(f"-D {key}={value}" for key, value in run["defines"].items())
    open(os.path.join(work, "netlist.ys"), "w").write(f"""read_verilog -lib icg_box.v
read_slang --extern-modules {defines} chain_m107.sv chain_table.v chain_table_m107.v clock_gate.v --top chain_m107
hierarchy -top chain_m107
proc
flatten
opt_clean
write_json gated.json
""")
    lowered = subprocess.run(["yosys", "-q", "-l", "netlist.log", "-s", "netlist.ys"], cwd=work,
                             stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    if lowered.returncode != 0:
        sys.exit(f"m107_proof: the netlist of {name} did not build (see {work}/netlist.log)")
    gates, turned = gates_to_enables(os.path.join(work, "gated.json"), os.path.join(work, "enables.json"))
    engine, options = run["engine"], ""
    if engine == "scorr":
        # For the solver's model: its engine is stopped after two minutes,
        # and the correspondence runs on the model (correspond())
        engine, options = "abc pdr", "timeout 120\n"
    open(os.path.join(work, "run.sby"), "w").write(f"""[options]
mode {run['mode']}
depth {run['depth']}
{options}
[engines]
{engine}

[script]
read_json enables.json
prep -top chain_m107

[files]
enables.json
""")
    return f"{gates} clock gates, {turned} flip-flops turned into enables"


def prepare_shard(name, run, root, work):
    """The shard with every input free and its macros cut out, for the
    first slot condition"""
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    local = []
    harness = run.get("harness", "slots_shard")
    for path in SHARD_FILES + MACROS + [f"tests/proofs/m107/{harness}.sv", "tests/proofs/m107/icg_box.v"]:
        source = os.path.join(root, path) if path.split("/")[0] in ("rtl", "sim") else path
        target = os.path.join(work, path.replace("/", "_"))
        shutil.copyfile(source, target)
        local.append(os.path.basename(target))
    if "design_edit" in run:
        path, find, replace = run["design_edit"]
        target = os.path.join(work, path.replace("/", "_"))
        text = open(target).read()
        if text.count(find) != 1:
            sys.exit(f"m107_proof: '{find}' found {text.count(find)} times in {path}, not once")
        open(target, "w").write(text.replace(find, replace))
    if run.get("mutant"):
        for path, renames in (("rtl/shard/chain_table.v", (("module chain_table #(", "module chain_table_m107 #("),
                                                           (MUTANT_LINE, run.get("enable", MUTANT_107)))),
                              ("rtl/shard/flow_shard.v", (("module flow_shard #(", "module flow_shard_m107 #("),
                                                          ("    chain_table #(", "    chain_table_m107 #(")))):
            text = open(os.path.join(work, path.replace("/", "_"))).read()
            for find, replace in renames:
                if text.count(find) != 1:
                    sys.exit(f"m107_proof: '{find}' found {text.count(find)} times in {path}, not once")
                text = text.replace(find, replace)
            target = path.replace("/", "_").replace(".v", "_m107.v")
            open(os.path.join(work, target), "w").write(text)
            local.insert(len(SHARD_FILES), target)
    count = len(SHARD_FILES) + (2 if run.get("mutant") else 0)
    rtl = " ".join(local[:count])
    macros = " ".join(local[count:count + len(MACROS)])
    defines = " ".join(f"-D {key}={value}" for key, value in run.get("defines", {}).items())
    open(os.path.join(work, "netlist.ys"), "w").write(f"""read_verilog -lib tests_proofs_m107_icg_box.v
read_verilog -lib {macros}
read_slang {defines} tests_proofs_m107_{harness}.sv {rtl} --top {harness}
hierarchy -top {harness}
proc
flatten
opt_clean
write_json gated.json
""")
    lowered = subprocess.run(["yosys", "-q", "-l", "netlist.log", "-s", "netlist.ys"], cwd=work,
                             stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    if lowered.returncode != 0:
        sys.exit(f"m107_proof: the netlist of {name} did not build (see {work}/netlist.log)")
    gates, turned = gates_to_enables(os.path.join(work, "gated.json"), os.path.join(work, "enables.json"),
                                     harness, ("fakeram", "fakeregfile"))
    paired = pair_copies(os.path.join(work, "enables.json"), harness, run.get("lemmas", True)) \
        if run.get("mutant") else ""
    open(os.path.join(work, "run.sby"), "w").write(f"""[options]
mode {run['mode']}
depth {run['depth']}

[engines]
{run['engine']}

[script]
read_json enables.json
prep -top {harness}

[files]
enables.json
""")
    note = f"{gates} clock gates, {turned} flip-flops turned into enables, macros cut"
    return note + ("; " + paired if paired else "")


def pair_copies(path, top_name, lemmas=True):
    """For the proof of mutant 107 at the shard's ports: ties each cut macro
    output of the mutant's copy to the design's (the macros take the same
    inputs in both while the registers are alike, so they give the same
    words), and adds, for each unit of the shard, the lemma that its
    registers are alike in both copies from the first reset on, but entry
    14's head and tail, with the assumption that they power up alike"""
    design = json.load(open(path))
    module = design["modules"][top_name]
    cells = module["cells"]
    names = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        for offset, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                names.setdefault(bit, []).append((name, offset))
    driven = {bit for port in module["ports"].values() if port["direction"] == "input"
              for bit in port["bits"] if isinstance(bit, int)}
    used = set()
    for cell in cells.values():
        for pin, bits in cell["connections"].items():
            target = driven if cell["port_directions"].get(pin) == "output" else used
            target.update(bit for bit in bits if isinstance(bit, int))

    def twin(bit, source, target):
        for name, offset in names.get(bit, []):
            if name.startswith(source):
                other = module["netnames"].get(target + name[len(source):])
                if other:
                    return other["bits"][offset]
        return None

    tie = {}
    for bit in used - driven:
        if any(name.startswith("u_mutant.") for name, _ in names.get(bit, [])):
            tie[bit] = twin(bit, "u_mutant.", "u_shard.")
            if tie[bit] is None:
                sys.exit(f"m107_proof: free bit {names[bit][0]} of the mutant has no twin in the design")
    if not tie:
        sys.exit("m107_proof: no macro output of the mutant found to tie")
    for cell in cells.values():
        for pin, bits in cell["connections"].items():
            cell["connections"][pin] = [tie.get(bit, bit) if isinstance(bit, int) else bit for bit in bits]
    flops = [cell for cell in cells.values() if cell["type"] in ("$dff", "$dffe")]
    mutant_q = {bit for cell in flops for bit in cell["connections"]["Q"]
                if any(name.startswith("u_mutant.") for name, _ in names.get(bit, []))}
    groups, paired, skipped = {}, set(), 0
    for cell in flops:
        for bit in cell["connections"]["Q"]:
            shard = [(name, offset) for name, offset in names.get(bit, []) if name.startswith("u_shard.")]
            if not shard:
                continue
            other = twin(bit, "u_shard.", "u_mutant.")
            if other is None or other not in mutant_q:
                continue
            if any(".u_chain.g_entry[14].head" in name or ".u_chain.g_entry[14].tail" in name
                   for name, _ in shard):
                # Alike until the first reset only
                groups.setdefault("entry14_list_before_reset", []).append((bit, other))
                paired.add(other)
                skipped += 1
                continue
            unit = shard[0][0].split(".")[1]
            groups.setdefault(unit, []).append((bit, other))
            paired.add(other)
    if mutant_q - paired:
        left = sorted(names[bit][0][0] for bit in list(mutant_q - paired)[:5])
        sys.exit(f"m107_proof: {len(mutant_q - paired)} register bits of the mutant not paired, such as {left}")
    cleared = module["netnames"]["cleared"]["bits"][0]
    clock = module["netnames"]["clk"]["bits"][0]
    template = next(cell for cell in cells.values()
                    if cell["type"] == "$check" and cell["parameters"]["FLAVOR"] == "assert")
    top = max([bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int)]
              + [bit for cell in cells.values() for bits in cell["connections"].values()
                 for bit in bits if isinstance(bit, int)])
    # High in the first cycle only
    top += 1
    first = top
    module["netnames"]["first"] = {"hide_name": 0, "bits": [first], "attributes": {"init": "1"}}
    cells["$first"] = {"hide_name": 1, "type": "$dff", "attributes": {},
                       "parameters": {"CLK_POLARITY": 1, "WIDTH": 1},
                       "port_directions": {"CLK": "input", "D": "input", "Q": "output"},
                       "connections": {"CLK": [clock], "D": ["0"], "Q": [first]}}
    top += 1
    before = top
    cells["$before_reset"] = {"hide_name": 1, "type": "$not", "attributes": {},
                              "parameters": {"A_SIGNED": 0, "A_WIDTH": 1, "Y_WIDTH": 1},
                              "port_directions": {"A": "input", "Y": "output"},
                              "connections": {"A": [cleared], "Y": [before]}}
    for number, (unit, pairs) in enumerate(sorted(groups.items())):
        top += 1
        cells[f"$alike_{unit}"] = {
            "hide_name": 1, "type": "$eq", "attributes": {},
            "parameters": {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": len(pairs), "B_WIDTH": len(pairs),
                           "Y_WIDTH": 1},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": [a for a, _ in pairs], "B": [b for _, b in pairs], "Y": [top]},
        }
        # Every register alike in every cycle, but entry 14's list, alike
        # only before the first reset; all alike at power-up
        always = "1" if unit != "entry14_list_before_reset" else before
        for flavor, enable in (("assert", always), ("assume", first)) if lemmas else (("assume", first),):
            check = json.loads(json.dumps(template))
            check["parameters"]["FLAVOR"] = flavor
            check["attributes"] = {"src": f"registers_alike_{unit}:{9000 + number}.1-{9000 + number}.2"}
            check["connections"]["A"] = [top]
            check["connections"]["EN"] = [enable]
            cells[f"$alike_{unit}_{flavor}"] = check
    json.dump(design, open(path, "w"))
    return (f"{len(tie)} macro output bits of the mutant tied to the design's, "
            f"{sum(len(pairs) for pairs in groups.values())} register bits paired in {len(groups)} groups"
            + (f", entry 14's head and tail ({skipped} bits) alike only before the first reset" if lemmas
               else ", alike at power-up only"))


def split_checks(work, top_name, jobs, seconds, only=()):
    """1-induction split by assertion: one solver run for each source line
    of the harness that holds assertions, each asserting that line's checks
    only and assuming, through a register, that every assertion of the
    harness held in the cycle before. If every run passes, the conjunction
    of all assertions is inductive (each is proved from all of them one
    cycle earlier), and the base case is the first cycle, in which every
    assertion is off. Returns PASS, FAIL or no answer, and notes."""
    design = json.load(open(os.path.join(work, "enables.json")))
    module = design["modules"][top_name]
    cells = module["cells"]
    checks = {name: cell for name, cell in cells.items()
              if cell["type"] == "$check" and cell["parameters"]["FLAVOR"] == "assert"}
    if not checks:
        sys.exit("m107_proof: no assertion in the netlist")
    clock = module["netnames"]["clk"]["bits"][0]
    top = max([bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int)]
              + [bit for cell in cells.values() for bits in cell["connections"].values()
                 for bit in bits if isinstance(bit, int)])
    oks = []

    def add(name, kind, parameters, connections, directions):
        cells[name] = {"hide_name": 1, "type": kind, "attributes": {}, "parameters": parameters,
                       "port_directions": directions, "connections": connections}

    one = {"A_SIGNED": "0", "A_WIDTH": "1", "Y_WIDTH": "1"}
    two = {"A_SIGNED": "0", "B_SIGNED": "0", "A_WIDTH": "1", "B_WIDTH": "1", "Y_WIDTH": "1"}
    for name, cell in checks.items():
        top += 2
        add(name + "$off", "$not", one, {"A": cell["connections"]["EN"], "Y": [top - 1]},
            {"A": "input", "Y": "output"})
        add(name + "$ok", "$or", two, {"A": [top - 1], "B": cell["connections"]["A"], "Y": [top]},
            {"A": "input", "B": "input", "Y": "output"})
        oks.append(top)
    every, before = top + 1, top + 2
    add("$every_ok", "$reduce_and", {"A_SIGNED": 0, "A_WIDTH": len(oks), "Y_WIDTH": 1},
        {"A": oks, "Y": [every]}, {"A": "input", "Y": "output"})
    add("$every_ok_before", "$dff", {"CLK_POLARITY": "1", "WIDTH": "1"},
        {"CLK": [clock], "D": [every], "Q": [before]}, {"CLK": "input", "D": "input", "Q": "output"})
    assume = dict(next(iter(checks.values())))
    assume = json.loads(json.dumps(assume))
    assume["parameters"]["FLAVOR"] = "assume"
    assume["attributes"] = {}
    assume["connections"]["A"] = [before]
    assume["connections"]["EN"] = ["1"]
    cells["$every_ok_assumed"] = assume
    lines = {}
    for name, cell in checks.items():
        line = cell["attributes"].get("src", "?").split(":")[1].split(".")[0]
        lines.setdefault(line, []).append(name)
    for line, names in lines.items():
        folder = os.path.join(work, "line" + line)
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(folder)
        own = json.loads(json.dumps(design))
        own_cells = own["modules"][top_name]["cells"]
        for name in checks:
            if name not in names:
                del own_cells[name]
        json.dump(own, open(os.path.join(folder, "enables.json"), "w"))
        open(os.path.join(folder, "run.sby"), "w").write(f"""[options]
mode prove
depth 1

[engines]
smtbmc z3

[script]
read_json enables.json
prep -top {top_name}

[files]
enables.json
""")
    waiting = sorted(lines, key=int)
    if only:
        waiting = [line for line in waiting if line in only]
        for line in set(lines) - set(waiting):
            del lines[line]
    running, results = {}, {}
    started = time.time()
    while waiting or running:
        while waiting and len(running) < jobs:
            line = waiting.pop(0)
            running[line] = subprocess.Popen(["sby", "-f", "run.sby"], cwd=os.path.join(work, "line" + line),
                                             stdout=open(os.path.join(work, "line" + line, "sby.out"), "w"),
                                             stderr=subprocess.STDOUT, start_new_session=True)
        time.sleep(5)
        for line, process in list(running.items()):
            if process.poll() is not None:
                text = open(os.path.join(work, "line" + line, "sby.out")).read()
                done = [row for row in text.splitlines() if " DONE (" in row]
                results[line] = done[-1].split(" DONE (")[1].split(",")[0] if done else "no answer"
                del running[line]
                print(f"        line {line}: {len(lines[line])} checks, {results[line]}", flush=True)
            elif time.time() - started > seconds:
                # The solver runs in the run's own process group
                os.killpg(process.pid, 9)
                results[line] = "no answer"
                del running[line]
                print(f"        line {line}: stopped at the time limit", flush=True)
    if waiting:
        for line in waiting:
            results[line] = "no answer"
    failed = sorted((line for line in results if results[line] != "PASS"), key=int)
    note = f"{len(checks)} assertions on {len(lines)} source lines, each line proved in a run of its own"
    if not failed:
        return "PASS", note
    kinds = {results[line] for line in failed}
    seen = "FAIL" if kinds == {"FAIL"} or "FAIL" in kinds else "no answer"
    return seen, note + "; not proved on lines " + ", ".join(f"{line} ({results[line]})" for line in failed)


def correspond(work, seconds):
    """Proves the model's assertions by signal correspondence in ABC: the
    assumptions folded into the property, the mutant table's power-up values
    tied to the design's (the harness assumes them alike in its first step),
    then scorr, which proves by induction that registers and gates of the
    two tables are equal and, where it succeeds, that the property's output
    is constant 0. Returns PASS, FAIL (a counterexample from bmc3 when the
    output stays) or no answer."""
    model = os.path.join(work, "run", "model")
    aig = os.path.join(model, "design_aiger.aig")
    if not os.path.exists(aig):
        return "no answer", "no model was built"
    abc = lambda commands, log: subprocess.run(["yosys-abc", "-c", commands], cwd=work, timeout=seconds,
                                               stdout=open(os.path.join(work, log), "w"), stderr=subprocess.STDOUT)
    abc("read_aiger run/model/design_aiger.aig; fold; orpos; write_blif folded.blif", "fold.log")
    design, mutant = {}, {}
    for line in open(os.path.join(model, "design_aiger.aim")):
        fields = line.split()
        if fields[0] == "init" and fields[3].startswith("u_design."):
            design[(fields[3][len("u_design."):], fields[2])] = int(fields[1])
        elif fields[0] == "init" and fields[3].startswith("u_mutant."):
            mutant[(fields[3][len("u_mutant."):], fields[2])] = int(fields[1])
    missing = [key for key in mutant if key not in design]
    if missing or not mutant:
        return "no answer", f"power-up values not paired: {len(missing)} of {len(mutant)}"
    tie = {f"pi{number:04d}": f"pi{design[key]:04d}" for key, number in mutant.items()}
    folded = open(os.path.join(work, "folded.blif")).read()
    head, body = folded.split(".names", 1)
    body = re.sub(r"\bpi\d{4}\b", lambda match: tie.get(match.group(0), match.group(0)), body)
    open(os.path.join(work, "tied.blif"), "w").write(head + ".names" + body)
    abc("read_blif tied.blif; strash; print_stats; scorr -v; print_stats; write_blif corresponded.blif", "scorr.log")
    result = open(os.path.join(work, "corresponded.blif")).read() if os.path.exists(
        os.path.join(work, "corresponded.blif")) else ""
    note = f"{len(tie)} power-up values tied"
    if re.search(r"\.names miter\n 0\n", result):
        return "PASS", note + "; the property's output is constant 0 after signal correspondence"
    abc("read_blif tied.blif; strash; bmc3 -F 60", "bmc.log")
    found = [line for line in open(os.path.join(work, "bmc.log")) if "was asserted in frame" in line]
    if found:
        return "FAIL", note + "; " + found[0].strip()
    return "no answer", note + "; the output stays after signal correspondence, and bmc3 found no counterexample"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/proofs/m107")
    parser.add_argument("--root", default=".", help="folder that holds the rtl/ tree")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool run")
    parser.add_argument("--jobs", type=int, default=4, help="solver runs side by side in a split proof")
    parser.add_argument("--lines", default="", help="source lines of a split proof to run, for a look at a few")
    parser.add_argument("names", nargs="*")
    arguments = parser.parse_args()

    failed = 0
    every = dict(RUNS, **SHARD_RUNS)
    for name in arguments.names or [name for name in every if not every[name].get("named_only")]:
        run = every[name]
        work = os.path.abspath(os.path.join(arguments.out, name))
        if name in SHARD_RUNS:
            notes = [prepare_shard(name, run, arguments.root, work)]
        else:
            notes = [prepare(name, run, arguments.root, work)]
        try:
            if run["engine"] == "split":
                log = ""
            else:
                result = subprocess.run(["sby", "-f", "run.sby"], cwd=work, capture_output=True, text=True,
                                        timeout=arguments.timeout)
                log = result.stdout
            if run["engine"] == "scorr":
                seen, note = correspond(work, arguments.timeout)
                notes.append(note)
            elif run["engine"] == "split":
                seen, note = split_checks(work, run["harness"], arguments.jobs, arguments.timeout,
                                          arguments.lines.split(",") if arguments.lines else ())
                notes.append(note)
            else:
                done = [line for line in log.splitlines() if " DONE (" in line]
                seen = done[-1].split(" DONE (")[1].split(",")[0] if done else "no answer"
                notes += [line.split("summary:", 1)[1].strip() for line in log.splitlines()
                          if "summary:" in line and ("failed assertion" in line or "successful proof" in line
                                                                or "reached cover" in line)]
        except subprocess.TimeoutExpired:
            log, seen = "", "no answer"
            notes.append(f"no answer within {arguments.timeout} s")
        open(os.path.join(work, "sby.log"), "w").write(log)
        if seen not in ("PASS", "FAIL"):
            seen = "no answer"
        status = "pass" if seen == run["expect"] else "FAIL"
        failed += status != "pass"
        print(f"m107 {name:11s} {status:5s} expected {run['expect']}, found {seen} "
              f"({run['mode']}, {run['engine']}); {run['what']}")
        for note in notes:
            print("        " + note)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
