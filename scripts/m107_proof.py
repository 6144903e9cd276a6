#!/usr/bin/env python3
"""Formal proof of the flow shard's mutant 107 at the chain table's ports
(tests/proofs/m107/chain_m107.sv), in two parts, the first of its two slot
conditions at the shard (tests/proofs/m107/slots_shard.sv), and the copies
that must fail. Runs open formal tools on copies in --out: Yosys with its
SystemVerilog frontend builds the netlist, this script turns each clock gate
into the enables of its flip-flops, SymbiYosys runs the solvers (z3 for
k-induction, yices for bounded runs), and ABC proves part 2 by signal
correspondence. Exit 0 when each run ends as expected."""
import argparse
import json
import os
import re
import shutil
import subprocess
import sys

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
    for path in SHARD_FILES + MACROS + ["tests/proofs/m107/slots_shard.sv", "tests/proofs/m107/icg_box.v"]:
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
    rtl = " ".join(local[:len(SHARD_FILES)])
    macros = " ".join(local[len(SHARD_FILES):len(SHARD_FILES) + len(MACROS)])
    open(os.path.join(work, "netlist.ys"), "w").write(f"""read_verilog -lib tests_proofs_m107_icg_box.v
read_verilog -lib {macros}
read_slang tests_proofs_m107_slots_shard.sv {rtl} --top slots_shard
hierarchy -top slots_shard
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
                                     "slots_shard", ("fakeram", "fakeregfile"))
    open(os.path.join(work, "run.sby"), "w").write(f"""[options]
mode {run['mode']}
depth {run['depth']}

[engines]
{run['engine']}

[script]
read_json enables.json
prep -top slots_shard

[files]
enables.json
""")
    return f"{gates} clock gates, {turned} flip-flops turned into enables, macros cut"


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
    parser.add_argument("names", nargs="*")
    arguments = parser.parse_args()

    failed = 0
    every = dict(RUNS, **SHARD_RUNS)
    for name in arguments.names or list(every):
        run = every[name]
        work = os.path.abspath(os.path.join(arguments.out, name))
        if name in SHARD_RUNS:
            notes = [prepare_shard(name, run, arguments.root, work)]
        else:
            notes = [prepare(name, run, arguments.root, work)]
        try:
            result = subprocess.run(["sby", "-f", "run.sby"], cwd=work, capture_output=True, text=True,
                                    timeout=arguments.timeout)
            log = result.stdout
            if run["engine"] == "scorr":
                seen, note = correspond(work, arguments.timeout)
                notes.append(note)
            else:
                done = [line for line in log.splitlines() if " DONE (" in line]
                seen = done[-1].split(" DONE (")[1].split(",")[0] if done else "no answer"
                notes += [line.split("summary:", 1)[1].strip() for line in log.splitlines()
                          if "summary:" in line and ("failed assertion" in line or "successful proof" in line)]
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
