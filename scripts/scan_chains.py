#!/usr/bin/env python3
"""Traces and checks the scan chains of a routed netlist."""
import argparse
import json
import re
import sys

TOKEN = re.compile(r"""
    (?P<skip>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|`[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.#=])
""", re.X | re.S)
PLAIN_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")

BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF[HL]")
PLAIN_FLOP = re.compile(r"^(DFF|ASYNC_DFF|DHL|DLL)")
CELL_OUTPUTS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN"}
INVERTING_OUTPUTS = {"QN"}
# The specification (Scan and clock gating) keeps the reset synchronizer
# off the chains, and its flops are the only ones allowed there
UNSCANNED = r"(^|[./])u_reset_sync\."
SYNCHRONIZER = r"reset_sync"
CHAIN_LIMIT = 1500


class ParseError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []


def tokens(text, path):
    position = 0
    result = []
    for match in TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        kind = match.lastgroup
        if kind != "skip":
            result.append((kind, match.group(kind), match.start()))
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise ParseError(f"{path}:{line}: cannot read {text[position:position + 40]!r}")
    return result


class Parser:
    def __init__(self, text, path):
        self.text = text
        self.path = path
        self.items = tokens(text, path)
        self.index = 0

    def fail(self, message):
        position = self.items[min(self.index, len(self.items) - 1)][2] if self.items else 0
        line = self.text.count("\n", 0, position) + 1
        raise ParseError(f"{self.path}:{line}: {message}")

    def peek(self):
        return self.items[self.index][1] if self.index < len(self.items) else None

    def take(self, expected=None):
        if self.index >= len(self.items):
            self.fail("unexpected end of file")
        kind, value, _ = self.items[self.index]
        if expected is not None and value != expected:
            self.fail(f"expected {expected!r}, found {value!r}")
        self.index += 1
        return value

    def identifier(self):
        if self.index >= len(self.items):
            self.fail("unexpected end of file")
        kind, value, _ = self.items[self.index]
        if kind == "name":
            self.index += 1
            return value
        if kind == "escaped":
            self.index += 1
            return value[1:] if PLAIN_NAME.match(value[1:]) else value
        self.fail(f"expected a name, found {value!r}")

    def integer(self):
        value = self.take()
        if not value.isdigit():
            self.fail(f"expected a number, found {value!r}")
        return int(value)

    def skip_balanced(self):
        depth = 0
        while True:
            value = self.take()
            if value == "(":
                depth += 1
            elif value == ")":
                depth -= 1
                if depth == 0:
                    return

    def modules(self):
        result = {}
        while self.peek() is not None:
            if self.take() != "module":
                self.fail("expected module")
            module = self.module()
            result[module.name] = module
        return result

    def module(self):
        module = Module(self.identifier())
        if self.peek() == "#":
            self.take()
            self.skip_balanced()
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                if self.peek() in ("input", "output", "inout"):
                    self.declaration(module, self.take(), header=True)
                else:
                    module.port_order.append(self.identifier())
                if self.peek() == ",":
                    self.take()
            self.take(")")
        self.take(";")
        while True:
            word = self.peek()
            if word == "endmodule":
                self.take()
                return module
            if word in ("input", "output", "inout"):
                self.take()
                self.declaration(module, word)
            elif word in ("wire", "tri", "supply0", "supply1"):
                self.take()
                self.declaration(module, None)
            elif word == "assign":
                self.take()
                self.assignments(module)
            else:
                self.instance(module)

    def optional_range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = self.integer()
        self.take(":")
        low = self.integer()
        self.take("]")
        return (high, low)

    def declaration(self, module, direction, header=False):
        if self.peek() in ("wire", "reg"):
            self.take()
        bits = self.optional_range()
        while True:
            name = self.identifier()
            if bits is not None:
                module.ranges[name] = bits
            if direction is not None:
                module.directions[name] = direction
                if header:
                    module.port_order.append(name)
            if header or self.peek() != ",":
                break
            self.take(",")
        if not header:
            self.take(";")

    def assignments(self, module):
        while True:
            target = self.expression(module)
            self.take("=")
            source = self.expression(module)
            if len(target) != len(source):
                self.fail("assignment of unequal widths")
            module.assigns.extend(zip(target, source))
            if self.peek() == ";":
                self.take()
                return
            self.take(",")

    def instance(self, module):
        master = self.identifier()
        if self.peek() == "#":
            self.take()
            self.skip_balanced()
        name = self.identifier()
        if name in module.instances:
            self.fail(f"instance {name} defined twice")
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() != ".":
                self.fail(f"instance {name}: connection by order is not read")
            self.take(".")
            pin = self.identifier()
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances[name] = (master, pins)

    def expression(self, module):
        """Bits of an expression, most significant first."""
        if self.peek() == "{":
            self.take()
            if self.items[self.index][0] == "number" and self.items[self.index + 1][1] == "{":
                count = self.integer()
                inner = self.expression(module)
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek() == "}":
                    self.take()
                    return bits
                self.take(",")
        kind = self.items[self.index][0] if self.index < len(self.items) else None
        if kind == "number":
            return constant_bits(self.take())
        name = self.identifier()
        if self.peek() == "[":
            self.take()
            high = self.integer()
            if self.peek() == ":":
                self.take()
                low = self.integer()
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        if name in module.ranges:
            high, low = module.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]


def constant_bits(text):
    if "'" not in text:
        return [f"1'b{bit}" for bit in format(int(text), "032b")]
    width, rest = text.split("'")
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].replace("_", "").strip()
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if per_digit is None:
        bits = format(int(digits), "b")
    else:
        bits = "".join(d * per_digit if d.lower() in "xz?" else format(int(d, 16), f"0{per_digit}b")
                       for d in digits)
    size = int(width) if width else len(bits)
    bits = bits.rjust(size, "0")[-size:]
    return [f"1'b{bit.lower()}" for bit in bits]


def read_netlist(path):
    with open(path) as text:
        return Parser(text.read(), path).modules()


def bit_names(module, port):
    if port in module.ranges:
        high, low = module.ranges[port]
        step = -1 if high >= low else 1
        return [f"{port}[{bit}]" for bit in range(high, low + step, step)]
    return [port]


def display(name):
    return name[1:] if name.startswith("\\") else name


class Level:
    """Connectivity of one module, with the chains of its blocks."""

    def __init__(self, module, blocks):
        self.module = module
        self.blocks = blocks
        self.problems = []
        self.driver = {}
        self.pins = {}
        for port, direction in module.directions.items():
            if direction == "input":
                for bit in bit_names(module, port):
                    self.drive(bit, ("port", bit))
        for target, source in module.assigns:
            self.drive(target, ("assign", source))
        for name, (master, pins) in module.instances.items():
            connected = {}
            block = blocks.get(master)
            for pin, bits in pins.items():
                if block is not None:
                    names = bit_names(block.module, pin)
                    if len(names) != len(bits):
                        self.problems.append(f"{name}.{pin}: {len(bits)} bits on a port of {len(names)}")
                        continue
                    outgoing = block.module.directions.get(pin) == "output"
                else:
                    names = [pin] if len(bits) == 1 else [f"{pin}[{i}]" for i in range(len(bits) - 1, -1, -1)]
                    outgoing = pin in CELL_OUTPUTS or "out" in pin.lower()
                for pin_bit, net in zip(names, bits):
                    connected[pin_bit] = net
                    if outgoing and not net.startswith("1'b"):
                        self.drive(net, ("cell", name, pin_bit))
            self.pins[name] = connected

    def drive(self, net, source):
        if net in self.driver:
            self.problems.append(f"net {display(net)} has two drivers")
        self.driver[net] = source

    def master(self, name):
        return self.module.instances[name][0]

    def is_scan_flop(self, name):
        pins = self.pins[name]
        master = self.master(name)
        return master not in self.blocks and (bool(SCAN_FLOP.match(master)) or ("SI" in pins and "SE" in pins))

    def is_clock_gate(self, name):
        pins = self.pins[name]
        return self.master(name) not in self.blocks and "GCLK" in pins and "SE" in pins

    def input_of(self, name, pin):
        """The net on an input pin, or a problem where there is none."""
        net = self.pins[name].get(pin, "")
        if net == "":
            return None, f"broken at {display(name)}.{pin}, which is open"
        if net.startswith("1'b"):
            return None, f"broken at {display(name)}.{pin}, which is tied to {net}"
        return net, None

    def to_port(self, net, port):
        """Follows buffers and inverters back from a net to an input port;
        returns the inversions, or None where something else drives it."""
        inversions = 0
        for _ in range(10000):
            source = self.driver.get(net)
            if source is None:
                return None
            if source[0] == "port":
                return inversions if source[1] == port else None
            if source[0] == "assign":
                net = source[1]
                continue
            _, name, _ = source
            master = self.master(name)
            if BUFFER.match(master):
                net = self.pins[name].get("A", "")
            elif INVERTER.match(master):
                inversions += 1
                net = self.pins[name].get("A", "")
            else:
                return None
        return None

    def trace(self, index):
        """One chain, from scan_out[index] back to its scan input."""
        net = f"scan_out[{index}]"
        flops = []
        inversions = 0
        seen = set()
        for _ in range(1000000):
            source = self.driver.get(net)
            if source is None:
                return flops, inversions, None, f"broken at net {display(net)}, which has no driver"
            if source[0] == "port":
                return flops, inversions, source[1], None
            if source[0] == "assign":
                net = source[1]
                continue
            _, name, pin = source
            master = self.master(name)
            stage = (name, pin) if master in self.blocks else name
            if stage in seen:
                return flops, inversions, None, f"loops back to {display(name)}"
            seen.add(stage)
            next_pin = "A"
            if BUFFER.match(master):
                pass
            elif INVERTER.match(master):
                inversions += 1
            elif master in self.blocks:
                found = re.match(r"scan_out\[(\d+)\]$", pin)
                block = self.blocks[master]
                if not found or int(found.group(1)) not in block.chains:
                    return flops, inversions, None, f"broken at {display(name)}.{pin}, which is no chain of {master}"
                chain = block.chains[int(found.group(1))]
                if chain["broken"]:
                    return flops, inversions, None, f"passes {display(name)}.{pin}, a broken chain of {master}"
                flops.extend(f"{display(name)}/{flop}" for flop in reversed(chain["flop_names"]))
                inversions += chain["inversions"]
                next_pin = f"scan_in[{chain['index']}]"
            elif self.is_scan_flop(name) and pin in ("Q", "QN"):
                flops.append(display(name))
                inversions += pin in INVERTING_OUTPUTS
                next_pin = "SI"
            elif re.search(SYNCHRONIZER, name):
                where = "ends" if not flops else "is broken"
                return flops, inversions, None, f"{where} at the reset synchronizer flop {display(name)}"
            else:
                return flops, inversions, None, f"broken at {display(name)}.{pin} ({master})"
            net, problem = self.input_of(name, next_pin)
            if problem is not None:
                return flops, inversions, None, problem
        return flops, inversions, None, "longer than a million stages"


def analyse(path, blocks, expected, limit, inherited=()):
    modules = read_netlist(path)
    tops = [m for m in modules.values() if not any(
        master == m.name for other in modules.values() for master, _ in other.instances.values())]
    if len(tops) != 1:
        raise ParseError(f"{path}: {len(modules)} modules and no single top")
    module = tops[0]
    label = module.name
    level = Level(module, blocks)
    errors = list(inherited) + level.problems

    outputs = bit_names(module, "scan_out") if "scan_out" in module.directions else []
    inputs = bit_names(module, "scan_in") if "scan_in" in module.directions else []
    count = len(outputs)
    if expected is not None and count != expected:
        errors.append(f"{count} scan outputs, {expected} expected")
    if len(inputs) != count:
        errors.append(f"{len(inputs)} scan inputs for {count} scan outputs")

    chains = {}
    owner = {}
    starts = {}
    for index in range(count):
        flops, inversions, start, problem = level.trace(index)
        flops.reverse()
        if problem is None and start != f"scan_in[{index}]":
            problem = f"starts at {start}"
        if start is not None:
            starts.setdefault(start, []).append(index)
        if flops and re.search(SYNCHRONIZER, flops[-1]):
            errors.append(f"chain {index} ends at the reset synchronizer flop {flops[-1]}")
        if problem is not None:
            errors.append(f"chain {index} {problem}"
                          + (f", {len(flops)} flops from scan_out[{index}]" if flops else ""))
        for flop in flops:
            if flop in owner:
                errors.append(f"chains {owner[flop]} and {index} share {flop}")
                break
            owner[flop] = index
        if len(flops) > limit:
            errors.append(f"chain {index} has {len(flops)} flops, over {limit}")
        chains[index] = {
            "index": index,
            "flops": len(flops),
            "inversions": inversions,
            "first": flops[0] if flops and problem is None else "(broken)",
            "last": flops[-1] if flops else "",
            "broken": problem is not None,
            "flop_names": flops,
        }
    for start, indices in starts.items():
        if len(indices) > 1:
            errors.append(f"chains {', '.join(map(str, indices))} start at the same input {start}")

    # Flops off every chain
    loose = []
    unscanned = []
    for name, (master, _) in module.instances.items():
        if level.is_scan_flop(name):
            if display(name) not in owner:
                loose.append(display(name))
        elif master not in blocks and PLAIN_FLOP.match(master):
            (unscanned if re.search(UNSCANNED, display(name)) else loose).append(display(name))
    if loose:
        errors.append(f"{len(loose)} flops on no chain: " + ", ".join(sorted(loose)[:20])
                      + (" ..." if len(loose) > 20 else ""))

    # Scan enable of every flop and clock gate, test mode of every block
    enables = []
    for name, (master, _) in module.instances.items():
        checks = []
        if level.is_scan_flop(name) or level.is_clock_gate(name):
            checks = [("SE", "scan_en")]
        elif master in blocks:
            checks = [("scan_en", "scan_en"), ("test_mode", "test_mode")]
        for pin, port in checks:
            inversions = level.to_port(level.pins[name].get(pin, ""), port)
            if inversions is None or inversions % 2:
                enables.append(f"{display(name)}.{pin}")
    if enables:
        errors.append(f"{len(enables)} pins that scan_en or test_mode must drive are driven otherwise: "
                      + ", ".join(sorted(enables)[:20]) + (" ..." if len(enables) > 20 else ""))

    print(f"{label}, {path}")
    print(f"{'chain':>5} {'flops':>6} {'inversions':>10}  {'first flop':<48} last flop")
    for index in range(count):
        chain = chains[index]
        print(f"{index:>5} {chain['flops']:>6} {chain['inversions']:>10}  {chain['first']:<48} {chain['last']}")
    total = sum(chain["flops"] for chain in chains.values())
    longest = max((chain["flops"] for chain in chains.values()), default=0)
    if unscanned:
        print(f"off the chains by design (reset synchronizer): {', '.join(sorted(unscanned))}")
    for error in errors:
        print(f"ERROR {label}: {error}")
    verdict = "FAIL" if errors else "PASS"
    print(f"{verdict} {label}: {count} chains, {total} flops, longest {longest}")
    level.chains = chains
    return level, errors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--block", action="append", default=[],
                        help="netlist of a partition that the level instantiates")
    parser.add_argument("--chains", type=int, help="number of chains expected")
    parser.add_argument("--block-chains", type=int, help="number of chains expected in each block")
    parser.add_argument("--limit", type=int, default=CHAIN_LIMIT)
    parser.add_argument("--json", help="chain table for the shift bench")
    args = parser.parse_args()

    try:
        blocks = {}
        inherited = []
        for path in args.block:
            block, errors = analyse(path, {}, args.block_chains, args.limit)
            if errors:
                inherited.append(f"block {block.module.name} fails its own check")
            blocks[block.module.name] = block
            print()
        level, errors = analyse(args.netlist, blocks, args.chains, args.limit, inherited)
        failed = bool(errors)
    except (OSError, ParseError) as problem:
        print(f"ERROR {problem}")
        return 2

    if args.json:
        table = {
            "module": level.module.name,
            "netlist": args.netlist,
            "failed": failed,
            "chains": [{key: value for key, value in chain.items() if key != "flop_names"}
                       for chain in level.chains.values()],
        }
        with open(args.json, "w") as out:
            json.dump(table, out, indent=1)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
