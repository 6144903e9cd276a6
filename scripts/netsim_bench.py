#!/usr/bin/env python3
"""Writes the scan shift and reset benches of a routed netlist."""
import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_chains import ParseError, bit_names, read_netlist  # noqa: E402

# Shift pattern: 0011 eight times, then a lone 1 that fixes the alignment
PATTERN = "0011" * 8 + "0001000"
SHIFT_PERIOD = 10.0
FUNCTIONAL_PERIOD = 1.176

# The interface asks for a reset of at least 8 cycles (section Reset).
# Release takes two synchronizer edges and one register stage at each level.
RESET_CYCLES = 8
RELEASE_LATENCY = 4
CHECK_MARGIN = 4
# The scrub ends 256 cycles after release and the readies must rise within
# 280, so the watch runs past both.
WATCH_CYCLES = 320


def ports(path, module_name):
    modules = read_netlist(path)
    if module_name not in modules:
        raise ParseError(f"{path}: no module {module_name}")
    module = modules[module_name]
    result = []
    for name in module.port_order:
        width = len(bit_names(module, name)) if name in module.ranges else 0
        result.append((name, module.directions[name], width))
    return result


def declare(name, width, kind="logic"):
    return f"    {kind} {f'[{width - 1}:0] ' if width else ''}{name};"


def connections(port_list):
    lines = [f"        .{name}({name})" for name, _, _ in port_list]
    return ",\n".join(lines)


def idle_value(name, width, mode):
    """Input value while nothing is offered: valids and credits low,
    readies high, data unknown."""
    if name == "rst_n":
        return "1'b0" if mode == "reset" else "1'b1"
    if name in ("scan_en", "test_mode"):
        return "1'b1" if mode == "shift" else "1'b0"
    if name.endswith("_ready"):
        return "'1"
    if name.endswith("_data"):
        return "'x"
    return "'0"


def bench_head(module, port_list, mode, period):
    lines = ["`timescale 1ns/1ps", f"module netsim_{mode};", "",
             f"    localparam real PERIOD = {period};", ""]
    inputs = [(n, w) for n, d, w in port_list if d == "input"]
    outputs = [(n, w) for n, d, w in port_list if d != "input"]
    for name, width in inputs:
        lines.append(declare(name, width))
    for name, width in outputs:
        lines.append(declare(name, width, "wire"))
    lines += ["", f"    {module} dut (", connections(port_list), "    );", "",
              "    initial core_clk = 1'b0;",
              "    always #(PERIOD / 2) core_clk = ~core_clk;", ""]
    return lines


def idle_inputs(port_list, mode):
    return [f"        {name} = {idle_value(name, width, mode)};"
            for name, direction, width in port_list if direction == "input" and name != "core_clk"]


def shift_bench(table, port_list):
    chains = table["chains"]
    count = len(chains)
    lengths = ", ".join(str(chain["flops"]) for chain in chains)
    inverts = ", ".join(str(chain["inversions"] % 2) for chain in chains)
    cycles = max(chain["flops"] for chain in chains) + len(PATTERN) + 2
    lines = bench_head(table["module"], port_list, "shift", SHIFT_PERIOD)
    lines += [
        f"    localparam int CHAINS = {count};",
        f"    localparam int CYCLES = {cycles};",
        f"    localparam int LENGTH [CHAINS] = '{{{lengths}}};",
        f"    localparam bit INVERT [CHAINS] = '{{{inverts}}};",
        f"    localparam string PATTERN = \"{PATTERN}\";",
        "",
        "    function automatic logic pattern_bit(int edge_index);",
        "        if (edge_index < 0 || edge_index >= PATTERN.len()) return 1'b0;",
        "        return PATTERN[edge_index] == \"1\";",
        "    endfunction",
        "",
        "    int errors [CHAINS];",
        "",
        "    // The bit offered before edge t leaves the last flop after edge",
        "    // t + length - 1, so it is read at the falling edge after that",
        "    initial begin",
        "        int failed;",
        "        int offset;",
        "        logic expected;",
        *idle_inputs(port_list, "shift"),
        f"        $display(\"shift %0d chains of {table['module']} at %0.1f ns for %0d cycles\", CHAINS, PERIOD, CYCLES);",
        "        for (int t = 0; t < CYCLES; t++) begin",
        "            for (int c = 0; c < CHAINS; c++) scan_in[c] = pattern_bit(t);",
        "            @(posedge core_clk);",
        "            @(negedge core_clk);",
        "            for (int c = 0; c < CHAINS; c++) begin",
        "                offset = t - LENGTH[c] + 1;",
        "                if (offset < 0 || offset >= PATTERN.len()) continue;",
        "                expected = pattern_bit(offset) ^ INVERT[c];",
        "                if (scan_out[c] !== expected) begin",
        "                    if (errors[c] < 3)",
        "                        $display(\"ERROR chain %0d: bit %0d of the pattern read as %b, expected %b (edge %0d)\",",
        "                                 c, offset, scan_out[c], expected, t);",
        "                    errors[c]++;",
        "                end",
        "            end",
        "        end",
        "        failed = 0;",
        "        for (int c = 0; c < CHAINS; c++) begin",
        "            $display(\"chain %0d: %0d flops, %s, %0d errors\", c, LENGTH[c],",
        "                     INVERT[c] ? \"inverting\" : \"not inverting\", errors[c]);",
        "            if (errors[c] != 0) begin",
        "                $display(\"ERROR chain %0d fails the shift\", c);",
        "                failed++;",
        "            end",
        "        end",
        "        if (failed != 0) begin",
        f"            $display(\"FAIL {table['module']}: %0d of %0d chains\", failed, CHAINS);",
        "            $fatal(1);",
        "        end",
        f"        $display(\"PASS {table['module']}: %0d chains shifted\", CHAINS);",
        "        $finish;",
        "    end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def reset_bench(module, port_list):
    watched = [(n, w) for n, d, w in port_list
               if d != "input" and n != "scan_out" and not n.endswith("_data")]
    data = [(n, w) for n, d, w in port_list if d != "input" and n.endswith("_data")]
    if not watched:
        raise ParseError(f"{module}: no control outputs")
    check_from = RELEASE_LATENCY + CHECK_MARGIN
    lines = bench_head(module, port_list, "reset", FUNCTIONAL_PERIOD)
    lines += [
        f"    localparam int RESET_CYCLES = {RESET_CYCLES};",
        f"    localparam int CHECK_FROM = {check_from};",
        f"    localparam int WATCH_CYCLES = {WATCH_CYCLES};",
        "",
        "    int first_x [string];",
        "    int first_high [string];",
        "    int last_x_in_reset;",
        "",
        "    task automatic look(string name, logic value, int cycle, bit released);",
        "        if (released && value === 1'b1 && !first_high.exists(name)) first_high[name] = cycle;",
        "        if (!$isunknown(value)) return;",
        "        if (!released) begin",
        "            last_x_in_reset = cycle;",
        "        end else if (cycle >= CHECK_FROM && !first_x.exists(name)) begin",
        "            first_x[name] = cycle;",
        "            $display(\"ERROR %s is X %0d cycles after release\", name, cycle);",
        "        end",
        "    endtask",
        "",
        "    task automatic look_all(int cycle, bit released);",
    ]
    for name, width in watched:
        if width:
            lines.append(f"        for (int b = 0; b < {width}; b++) look($sformatf(\"{name}[%0d]\", b), {name}[b], cycle, released);")
        else:
            lines.append(f"        look(\"{name}\", {name}, cycle, released);")
    lines += [
        "    endtask",
        "",
        "    initial begin",
        "        int unknown;",
        *idle_inputs(port_list, "reset"),
        "        last_x_in_reset = -1;",
        f"        $display(\"reset of {module}: %0d cycles low, outputs watched from %0d to %0d cycles after release\",",
        "                 RESET_CYCLES, CHECK_FROM, WATCH_CYCLES);",
        "        for (int cycle = 1; cycle <= RESET_CYCLES; cycle++) begin",
        "            @(posedge core_clk);",
        "            #(PERIOD / 4) look_all(cycle, 0);",
        "        end",
        "        @(negedge core_clk);",
        "        rst_n = 1'b1;",
        "        for (int cycle = 1; cycle <= WATCH_CYCLES; cycle++) begin",
        "            @(posedge core_clk);",
        "            #(PERIOD / 4) look_all(cycle, 1);",
        "        end",
        "        if (last_x_in_reset < 0)",
        "            $display(\"control outputs known from the first edge of reset\");",
        "        else if (last_x_in_reset == RESET_CYCLES)",
        "            $display(\"a control output is still X at the last edge of reset\");",
        "        else",
        "            $display(\"control outputs known from edge %0d of reset\", last_x_in_reset + 1);",
    ]
    for name, width in watched:
        if width:
            lines.append(f"        $display(\"  {name:<12} %b at the end\", {name});")
            continue
        lines.append(f"        $display(\"  {name:<12} %b at the end, first high %0s\", {name}, "
                     f"first_high.exists(\"{name}\") ? $sformatf(\"%0d cycles after release\", first_high[\"{name}\"]) : \"never\");")
    for name, width in data:
        lines += [f"        unknown = 0;",
                  f"        for (int b = 0; b < {max(width, 1)}; b++) unknown += $isunknown({name}[b]);",
                  f"        $display(\"  {name:<12} %0d of {max(width, 1)} bits X (not checked)\", unknown);"]
    lines += [
        "        if (first_x.num() != 0) begin",
        f"            $display(\"FAIL {module}: %0d control outputs X after release\", first_x.num());",
        "            $fatal(1);",
        "        end",
        f"        $display(\"PASS {module}: {len(watched)} control outputs known\");",
        "        $finish;",
        "    end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mode", choices=("shift", "reset"))
    parser.add_argument("netlist")
    parser.add_argument("--module", required=True)
    parser.add_argument("--chains", help="chain table from scripts/scan_chains.py (shift)")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    if args.mode == "shift" and not args.chains:
        parser.error("the shift bench needs --chains")

    try:
        port_list = ports(args.netlist, args.module)
        if args.mode == "shift":
            with open(args.chains) as text:
                table = json.load(text)
            if table["module"] != args.module:
                raise ParseError(f"{args.chains} is the chain table of {table['module']}")
            if table["failed"] or not table["chains"]:
                raise ParseError(f"{args.chains}: the chain report failed, so there is no shift to check")
            bench = shift_bench(table, port_list)
        else:
            bench = reset_bench(args.module, port_list)
    except (OSError, KeyError, ValueError, ParseError) as problem:
        print(f"ERROR {problem}")
        return 2
    with open(args.output, "w") as out:
        out.write(bench)
    return 0


if __name__ == "__main__":
    sys.exit(main())
