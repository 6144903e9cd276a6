#!/usr/bin/env python3
# Mutated RTL copies proved equal to the design at the ports, or seen to differ
import argparse
import os
import shutil
import subprocess
import sys

SHARD_FILES = [
    "rtl/common/clock_gate.v", "rtl/common/ctx_bank.v", "rtl/common/park_bank.v",
    "rtl/shard/bank_sched.v", "rtl/shard/chain_table.v", "rtl/shard/ctx_update.v",
    "rtl/shard/flow_shard.v", "rtl/shard/fwd_select.v", "rtl/shard/issue_ctrl.v",
    "rtl/shard/lk_in.v", "rtl/shard/park_store.v", "rtl/shard/rs_out.v",
    "rtl/shard/shard_scrub.v", "rtl/shard/shard_stats.v", "rtl/shard/wb_merge.v",
]

# Each mutant is one line of one file rewritten, exactly as the sign-off's
# mutants report gives it. Files under rtl/ and sim/ come from the source
# root, so that the ECO's patched copy can stand in for the frozen RTL.
# Probe ports of the chain table's copies in the proofs: each entry's flow
# index and valid flag, for the views that keep the slots to what S2 gives
CHAIN_PROBES = [
    ("rtl/shard/chain_table.v",
     "    output reg  [5:0]            cand_record\n",
     "    output reg  [5:0]            cand_record,\n"
     "    output wire [MID_CHAIN*10-1:0] probe_indexes,\n"
     "    output wire [MID_CHAIN-1:0]  probe_valid\n"),
    ("rtl/shard/chain_table.v",
     "            assign copies[k*100 +: 100]  = copy;\n",
     "            assign copies[k*100 +: 100]  = copy;\n"
     "            assign probe_indexes[k*10 +: 10] = index;\n"),
    ("rtl/shard/chain_table.v",
     "    assign entry_ge1 = ",
     "    assign probe_valid = valid;\n    assign entry_ge1 = "),
]

PROOFS = {
    "top_m8_lane": {
        "mutant": "bianca_disp 8, lane side: lane 1 reads no table word outside the cycle after its read",
        "top": "lane_view",
        "files": ["tests/proofs/lane_view.v", "rtl/top/dispatch_lane.v", "rtl/top/engine_credit.v",
                  "rtl/common/clock_gate.v"],
        "file": "tests/proofs/lane_view.v",
        "find": "parameter MASKED = 0",
        "replace": "parameter MASKED = 1",
        "clock": "clk",
        "reset": "rst_n",
        "expect": "equivalent",
    },
    "top_m8_lane_wrong": {
        "mutant": "bianca_disp 8, lane side, with the word kept only after a read of the other bank",
        "top": "lane_view",
        "files": ["tests/proofs/lane_view.v", "rtl/top/dispatch_lane.v", "rtl/top/engine_credit.v",
                  "rtl/common/clock_gate.v"],
        "file": "tests/proofs/lane_view.v",
        "find": "(MASKED == 0 || (was_read && table_bank == index_bank))",
        "replace": "(was_read && table_bank != index_bank)",
        "clock": "clk",
        "reset": "rst_n",
        "expect": "different",
    },
    "top_m8_table": {
        "mutant": "bianca_disp 8, table side: u_prog_table1.read stuck at 1 in 'read & selected' of banks[1]",
        "top": "table_view",
        "files": ["tests/proofs/table_view.v", "rtl/top/prog_table.v", "rtl/common/table_bank.v",
                  "sim/fakeram_256x64.v"],
        "file": "rtl/top/prog_table.v",
        "find": ".enable     (write_bank[bank] | (read & selected)),",
        "replace": ".enable     (write_bank[bank] | (((bank == 1) ? 1'b1 : read) & selected)),",
        "clock": "clk",
        "reset": "rst_n",
        "expect": "equivalent",
        "coupled": True,
    },
    "top_m8_table_unread": {
        "mutant": "bianca_disp 8, table side, with bank 1 never read, which must show",
        "top": "table_view",
        "files": ["tests/proofs/table_view.v", "rtl/top/prog_table.v", "rtl/common/table_bank.v",
                  "sim/fakeram_256x64.v"],
        "file": "rtl/top/prog_table.v",
        "find": ".enable     (write_bank[bank] | (read & selected)),",
        "replace": ".enable     (write_bank[bank] | (((bank == 1) ? 1'b0 : read) & selected)),",
        "clock": "clk",
        "reset": "rst_n",
        "expect": "different",
        "coupled": True,
    },
    "top_m19": {
        "mutant": "bianca_disp 19: u_dispatch_lane1.u_dispatch_gate.enable stuck at 1",
        "top": "lane_ports",
        "files": ["tests/proofs/lane_ports.v", "rtl/top/dispatch_lane.v", "rtl/common/clock_gate.v"],
        "file": "rtl/top/dispatch_lane.v",
        "find": ".enable      (go | !rst_n),",
        "replace": ".enable      (1'b1),",
        "clock": "clk",
        "reset": "rst_n",
        "expect": "equivalent",
    },
    "top_m19_raw": {
        "mutant": "bianca_disp 19, with dsp_data compared while dsp_valid is low",
        "top": "lane_ports_raw",
        "files": ["tests/proofs/lane_ports.v", "rtl/top/dispatch_lane.v", "rtl/common/clock_gate.v"],
        "file": "rtl/top/dispatch_lane.v",
        "find": ".enable      (go | !rst_n),",
        "replace": ".enable      (1'b1),",
        "clock": "clk",
        "reset": "rst_n",
        "expect": "different",
    },
    "shard_m107_chain": {
        "mutant": "flow_shard 107, chain side with free slots, each tail as the park store reads it, "
                  "which must show: two entries can then hold one flow index",
        "top": "chain_view",
        "files": ["tests/proofs/chain_view.v", "rtl/shard/chain_table.v", "rtl/common/clock_gate.v"],
        "file": "rtl/shard/chain_table.v",
        "find": ".enable      (park_now[k] | popped | ~reset_n),",
        "replace": ".enable      (park_now[k] | popped | ((k == 14) ? reset_n : ~reset_n)),",
        "clock": "clk",
        "reset": "reset_n",
        "expect": "different",
        "coupled": True,
    },
    "shard_m107_kept": {
        "mutant": "flow_shard 107, chain side with the slots the shard gives: the chain table's ports, each tail as the park store reads it",
        "top": "chain_kept",
        "named": True,
        "files": ["tests/proofs/chain_kept.v", "rtl/shard/chain_table.v", "rtl/common/clock_gate.v"],
        "probes": CHAIN_PROBES,
        "file": "rtl/shard/chain_table.v",
        "find": ".enable      (park_now[k] | popped | ~reset_n),",
        "replace": ".enable      (park_now[k] | popped | ((k == 14) ? reset_n : ~reset_n)),",
        "clock": "clk",
        "reset": "reset_n",
        "expect": "equivalent",
        "coupled": True,
    },
    "shard_m107_kept_raw": {
        "mutant": "flow_shard 107, chain side with the slots the shard gives, with the tails compared in every cycle, which must show",
        "top": "chain_kept_raw",
        "named": True,
        "files": ["tests/proofs/chain_kept.v", "rtl/shard/chain_table.v", "rtl/common/clock_gate.v"],
        "probes": CHAIN_PROBES,
        "file": "rtl/shard/chain_table.v",
        "find": ".enable      (park_now[k] | popped | ~reset_n),",
        "replace": ".enable      (park_now[k] | popped | ((k == 14) ? reset_n : ~reset_n)),",
        "clock": "clk",
        "reset": "reset_n",
        "expect": "different",
        "coupled": True,
    },
    "shard_m107_park": {
        "mutant": "flow_shard 107, park side: the park store reads no tail outside a park that appends",
        "top": "park_view",
        "files": ["tests/proofs/park_view.v", "rtl/shard/park_store.v", "rtl/common/park_bank.v",
                  "rtl/common/clock_gate.v"],
        "file": "tests/proofs/park_view.v",
        "find": "parameter MASKED = 0",
        "replace": "parameter MASKED = 1",
        "clock": "clk",
        "reset": "reset_n",
        "expect": "equivalent",
        "boxes": ["fakeregfile_64x64"],
        "coupled": True,
    },
    "shard_m107_park_zero": {
        "mutant": "flow_shard 107, park side, with both tails zero in every cycle, which must show",
        "top": "park_view",
        "files": ["tests/proofs/park_view.v", "rtl/shard/park_store.v", "rtl/common/park_bank.v",
                  "rtl/common/clock_gate.v"],
        "file": "tests/proofs/park_view.v",
        "find": "assign read = (MASKED == 0) ? 2'b11 : (park & append);",
        "replace": "assign read = 2'b00;",
        "clock": "clk",
        "reset": "reset_n",
        "expect": "different",
        "boxes": ["fakeregfile_64x64"],
        "coupled": True,
    },
    "shard_m107": {
        "mutant": "flow_shard 107: '~reset_n' inverted in the list clock-gate enable of u_chain.g_entry[14]",
        "top": "flow_shard",
        "files": SHARD_FILES,
        "file": "rtl/shard/chain_table.v",
        "find": ".enable      (park_now[k] | popped | ~reset_n),",
        "replace": ".enable      (park_now[k] | popped | ((k == 14) ? reset_n : ~reset_n)),",
        "clock": "core_clk",
        "reset": "rst_n",
        "expect": "equivalent",
        "boxes": ["fakeram_256x128", "fakeregfile_64x64"],
        "coupled": True,
    },
}

LOWER = """read_liberty -lib {cells}
{macros}
read_verilog -sv {files}
hierarchy -top {top}
proc
flatten
memory_collect
setundef -zero
memory_nordff
memory_map
techmap
setundef -zero
opt_clean -purge
write_verilog -noattr -noexpr {output}
"""


def mutate(proof, root, folder, mutant=True):
    """Copies the proof's files, adds the proof's probe ports (output ports
    that show registers and change nothing else) and rewrites the mutant's
    line in the copy."""
    paths = []
    for path in proof["files"]:
        source = os.path.join(root, path) if path.split("/")[0] in ("rtl", "sim") else path
        target = os.path.join(folder, path)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(source, target)
        paths.append(target)
    for path, find, replace in proof.get("probes", []):
        target = os.path.join(folder, path)
        text = open(target).read()
        if text.count(find) != 1:
            sys.exit(f"mutant_proofs: probe '{find}' found {text.count(find)} times in {target}, not once")
        open(target, "w").write(text.replace(find, replace))
    if not mutant:
        return paths, 0
    target = os.path.join(folder, proof["file"])
    lines = open(target).read().split("\n")
    hits = [index for index, line in enumerate(lines) if proof["find"] in line]
    if len(hits) != 1:
        sys.exit(f"mutant_proofs: '{proof['find']}' found {len(hits)} times in {target}, not once")
    lines[hits[0]] = lines[hits[0]].replace(proof["find"], proof["replace"])
    open(target, "w").write("\n".join(lines))
    # The line as the unprobed file numbers it
    path = proof["file"]
    source = os.path.join(root, path) if path.split("/")[0] in ("rtl", "sim") else path
    original = [index for index, line in enumerate(open(source).read().split("\n")) if proof["find"] in line]
    return paths, original[0] + 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/proofs")
    parser.add_argument("--root", default=".", help="folder that holds the rtl/ and sim/ trees")
    parser.add_argument("--seq-lib", required=True, help="Liberty file with the clock gate cell")
    parser.add_argument("--macro-dir", required=True, help="folder of the macros' Liberty files")
    parser.add_argument("names", nargs="*")
    arguments = parser.parse_args()

    failed = 0
    for name in arguments.names or [name for name in PROOFS if not PROOFS[name].get("named")]:
        proof = PROOFS[name]
        work = os.path.join(arguments.out, name)
        shutil.rmtree(work, ignore_errors=True)
        os.makedirs(work)
        mutant_files, line = mutate(proof, arguments.root, os.path.join(work, "mutant"))
        design_files = [os.path.join(arguments.root, path) if path.split("/")[0] in ("rtl", "sim") else path
                        for path in proof["files"]]
        if proof.get("probes"):
            design_files, _ = mutate(proof, arguments.root, os.path.join(work, "design"), mutant=False)
            design_files = [os.path.realpath(path) for path in design_files]

        # Mutant as generic gates, its unknowns taken as zero before any
        # optimization can read them as free
        gates = os.path.join(work, "mutant_gates.v")
        boxes = [os.path.join(arguments.macro_dir, f"{box}.lib") for box in proof.get("boxes", [])]
        script = LOWER.format(cells=arguments.seq_lib,
                              macros="\n".join(f"read_liberty -lib {lib}" for lib in boxes),
                              files=" ".join(mutant_files), top=proof["top"], output=gates)
        open(os.path.join(work, "lower.ys"), "w").write(script)
        lowered = subprocess.run(["yosys", "-q", "-l", os.path.join(work, "lower.log"),
                                  "-s", os.path.join(work, "lower.ys")],
                                 stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
        if lowered.returncode != 0:
            print(f"{name:18s} FAIL  the mutant copy did not lower (see {work}/lower.log)")
            failed += 1
            continue

        # Macros without a model in the files stand as boxes, compared at their pins
        environment = dict(os.environ, MACRO_LIBS=" ".join(boxes),
                           PROOF_COUPLED="1" if proof.get("coupled") else "0")
        result = subprocess.run(["tools/mutant_proof.sh", os.path.join(work, "check"), proof["top"],
                                 proof["clock"], proof["reset"], gates] + design_files,
                                capture_output=True, text=True, env=environment)
        verdict = result.stdout.strip().split("\n")[-1] if result.stdout.strip() else "no verdict"
        seen = {0: "equivalent", 1: "different"}.get(result.returncode, "no answer")
        status = "pass" if seen == proof["expect"] else "FAIL"
        failed += status != "pass"
        print(f"{name:18s} {status:5s} expected {proof['expect']}, found {seen} "
              f"({proof['file']}:{line} in {arguments.root}); {proof['mutant']}")
        print(f"                   {verdict}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
