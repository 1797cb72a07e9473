#!/usr/bin/env python3

import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(
    r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S",
    re.S,
)
DIRECTIONS = ("input", "output", "inout")
DECLARATION_WORDS = {"wire", "reg", "logic", "signed", "tri", "supply0", "supply1"}

# ASAP7 cell families that pass a scan path or a clock unchanged or inverted
INVERTER = re.compile(r"^(INV|CKINV)")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
AND_GATE = re.compile(r"^AND2x")


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group()
        if not token.startswith(("//", "/*")):
            yield token


# CELL MODELS
def read_models(paths):
    """Pin directions of every module in the given model files."""
    models = {}
    for path in paths:
        stream = list(tokens(open(path).read()))
        index = 0
        while index < len(stream):
            if stream[index] != "module":
                index += 1
                continue
            name = stream[index + 1]
            pins = {}
            direction = None
            depth = 0
            index += 2
            while index < len(stream) and stream[index] != "endmodule":
                token = stream[index]
                if token == "[":
                    depth += 1
                elif token == "]":
                    depth -= 1
                elif token in DIRECTIONS:
                    direction = token
                elif token == ";":
                    direction = None
                elif direction and depth == 0 and token not in DECLARATION_WORDS and re.match(r"[A-Za-z_\\]", token):
                    pins[token] = direction
                index += 1
            models[name] = pins
    return models


# NETLIST
class Netlist:
    def __init__(self, path, top):
        self.ports = {}
        self.ranges = {}
        self.cells = {}
        self.pins = defaultdict(dict)
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        self.assigns = []
        self.read(path, top)

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def expression(self, stream, index):
        """Bits of one connection, most significant first, and the index after it."""
        token = stream[index]
        if token == "{":
            bits = []
            index += 1
            while stream[index] != "}":
                if stream[index] == ",":
                    index += 1
                    continue
                part, index = self.expression(stream, index)
                bits += part
            return bits, index + 1
        if "'" in token:
            width, _, value = token.partition("'")
            base = {"b": 2, "o": 8, "d": 10, "h": 16}[value.lstrip("sS")[0].lower()]
            digits = value.lstrip("sS")[1:].replace("_", "")
            count = int(width) if width else 32
            if re.search(r"[xXzZ?]", digits):
                return [f"const_{digits}"] * count, index + 1
            number = int(digits, base)
            return [f"const_{(number >> bit) & 1}" for bit in range(count - 1, -1, -1)], index + 1
        if stream[index + 1] == "[":
            first = int(stream[index + 2])
            if stream[index + 3] == ":":
                last = int(stream[index + 4])
                step = -1 if first >= last else 1
                return [f"{token}[{bit}]" for bit in range(first, last + step, step)], index + 6
            return [f"{token}[{first}]"], index + 4
        return self.bits(token), index + 1

    def read(self, path, top):
        stream = list(tokens(open(path).read()))
        try:
            start = next(i for i in range(len(stream) - 1) if stream[i] == "module" and stream[i + 1] == top)
        except StopIteration:
            sys.exit(f"scan_chains: no module {top} in {path}")
        index = stream.index(";", start) + 1
        while stream[index] != "endmodule":
            token = stream[index]
            end = stream.index(";", index)
            if token in DIRECTIONS or token in DECLARATION_WORDS:
                words = [word for word in stream[index + 1:end] if word not in DECLARATION_WORDS]
                span = None
                if words and words[0] == "[":
                    span = (int(words[1]), int(words[3]))
                    words = words[5:]
                for name in words:
                    if name == ",":
                        continue
                    if span:
                        self.ranges[name] = span
                    if token in DIRECTIONS:
                        for bit in self.bits(name):
                            self.ports[bit] = token
                            if token == "input":
                                self.drivers[bit].append(("port", bit))
                            else:
                                self.loads[bit].append(("port", bit))
            elif token == "assign":
                equals = stream.index("=", index)
                left, _ = self.expression(stream, index + 1)
                right, _ = self.expression(stream, equals + 1)
                for target, source in zip(left, right):
                    self.assigns.append((target, source))
                    self.drivers[target].append(("assign", source))
                    self.loads[source].append(("assign", target))
            else:
                cell, name = token, stream[index + 1]
                self.cells[name] = cell
                position = index + 3
                while position < end:
                    if stream[position] == ".":
                        pin = stream[position + 1]
                        if stream[position + 3] == ")":
                            position += 4
                            continue
                        bits, position = self.expression(stream, position + 3)
                        for offset, bit in enumerate(bits):
                            key = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - offset}]"
                            self.pins[name][key] = bit
                    position += 1
            index = end + 1

    def connect(self, models):
        """Fills drivers and loads from pin directions. Returns cells without a model."""
        unknown = set()
        for name, cell in self.cells.items():
            directions = models.get(cell)
            if directions is None:
                unknown.add(cell)
                continue
            for pin, net in self.pins[name].items():
                direction = directions.get(pin.split("[")[0])
                if direction == "output":
                    self.drivers[net].append((name, pin))
                elif direction:
                    self.loads[net].append((name, pin))
        return unknown


# TRACING
class Tracer:
    def __init__(self, netlist, models):
        self.netlist = netlist
        scan_cells = {cell for cell, pins in models.items() if {"SI", "SE", "QN"} <= set(pins)}
        self.flops = {name for name, cell in netlist.cells.items() if cell in scan_cells}
        self.scan_outputs = set(netlist.bits("scan_out"))

    def root(self, net, through_gates=False):
        """Input port behind a net through buffers and inverters, and the inversion on the way."""
        inverted = 0
        for _ in range(64):
            drivers = self.netlist.drivers.get(net, [])
            if len(drivers) != 1:
                return None, inverted
            kind, value = drivers[0]
            if kind == "port":
                return value, inverted
            if kind == "assign":
                net = value
                continue
            cell = self.netlist.cells[kind]
            pins = self.netlist.pins[kind]
            if INVERTER.match(cell) and "A" in pins:
                inverted ^= 1
                net = pins["A"]
            elif BUFFER.match(cell) and "A" in pins:
                net = pins["A"]
            elif through_gates and value == "GCLK" and "CLK" in pins:
                net = pins["CLK"]
            else:
                return None, inverted
        return None, inverted

    def successors(self, net, inverted=0, depth=0):
        """Scan inputs and output ports reached from a net through buffers, inverters and the test mode gate."""
        found = []
        if depth > 32:
            return found
        for kind, pin in self.netlist.loads.get(net, []):
            if kind == "port":
                if pin in self.scan_outputs:
                    found.append(("port", pin, inverted))
                continue
            if kind == "assign":
                found += self.successors(pin, inverted, depth + 1)
                continue
            cell = self.netlist.cells[kind]
            pins = self.netlist.pins[kind]
            output = pins.get("Y")
            if kind in self.flops and pin == "SI":
                found.append(("flop", kind, inverted))
            elif pin == "A" and output and INVERTER.match(cell):
                found += self.successors(output, inverted ^ 1, depth + 1)
            elif pin == "A" and output and BUFFER.match(cell):
                found += self.successors(output, inverted, depth + 1)
            elif pin in ("A", "B") and output and AND_GATE.match(cell):
                other = pins.get("B" if pin == "A" else "A")
                if self.root(other) == ("test_mode", 0):
                    found += self.successors(output, inverted, depth + 1)
        return found

    def trace(self, chain):
        """Registers of one chain in shift order, its inversion and its problems."""
        start = f"scan_in[{chain}]"
        end = f"scan_out[{chain}]"
        order = []
        seen = set()
        inverted = 0
        net = start
        while True:
            following = self.successors(net)
            if not following:
                last = order[-1] if order else start
                return order, inverted, [f"chain {chain} stops after {last}"]
            if len(following) > 1:
                names = ", ".join(name for _, name, _ in following[:3])
                return order, inverted, [f"chain {chain} forks after {order[-1] if order else start} to {names}"]
            kind, name, parity = following[0]
            inverted ^= parity
            if kind == "port":
                if name != end:
                    return order, inverted, [f"chain {chain} ends at {name}, not {end}"]
                return order, inverted, []
            if name in seen:
                return order, inverted, [f"chain {chain} loops at {name}"]
            seen.add(name)
            order.append(name)
            inverted ^= 1
            net = self.netlist.pins[name].get("QN")


def trace_command(args):
    netlist = Netlist(args.netlist, args.top)
    models = read_models(args.models)
    unknown = netlist.connect(models)
    problems = [f"no model for cell {cell}" for cell in sorted(unknown)]
    tracer = Tracer(netlist, models)
    chain_count = len(netlist.bits("scan_in"))
    if chain_count != args.chains or len(netlist.bits("scan_out")) != args.chains:
        problems.append(f"the scan ports have {chain_count} inputs and {len(netlist.bits('scan_out'))} outputs, not {args.chains}")

    chains = []
    owner = {}
    for chain in range(chain_count):
        order, inverted, found = tracer.trace(chain)
        problems += found
        clocks = defaultdict(int)
        for flop in order:
            owner.setdefault(flop, chain)
            clock, clock_inverted = tracer.root(netlist.pins[flop].get("CLK"), through_gates=True)
            clocks[(clock, clock_inverted)] += 1
        if len(clocks) > 1:
            problems.append(f"chain {chain} mixes clocks {dict(clocks)}")
        (clock, clock_inverted), = clocks or {(None, 0): 0}
        if order and clock not in ("core_clk", "cfg_clk"):
            problems.append(f"chain {chain} is clocked from {clock}")
        if clock_inverted:
            problems.append(f"chain {chain} shifts on the falling edge of {clock}")
        if not order and not found:
            problems.append(f"chain {chain} holds no registers")
        chains.append((chain, len(order), inverted, clock, not found))
        print(f"chain {chain:2d}  {clock or '-':8s}  length {len(order):5d}  inverted {inverted}  {'traced' if not found else 'BROKEN'}")

    missing = tracer.flops - set(owner)
    if missing:
        problems.append(f"{len(missing)} scan registers are on no chain, such as {sorted(missing)[0]}")
    print(f"{len(tracer.flops)} scan registers, {len(owner)} on chains")

    with open(args.table, "w") as table:
        table.write("chain clock length inverted\n")
        for chain, length, inverted, clock, _ in chains:
            table.write(f"{chain} {clock} {length} {inverted}\n")
    with open(args.include, "w") as include:
        include.write(f"localparam int CHAIN_COUNT = {chain_count};\n")
        include.write(f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{', '.join(str(c[1]) for c in chains)}}};\n")
        include.write(f"localparam bit CHAIN_INVERTED [CHAIN_COUNT] = '{{{', '.join(str(c[2]) for c in chains)}}};\n")
        include.write(f"localparam bit CHAIN_ON_CFG_CLK [CHAIN_COUNT] = '{{{', '.join(str(int(c[3] == 'cfg_clk')) for c in chains)}}};\n")

    for problem in problems:
        print(f"FAIL: {problem}")
    return 1 if problems else 0


# VERDICT
def verdict_command(args):
    rows = [line.split() for line in open(args.table).read().splitlines()[1:]]
    log = [" ".join(line.split()) for line in open(args.log, errors="replace").read().splitlines()]
    problems = []
    for chain, clock, length, inverted in rows:
        prefix = f"chain {chain} "
        results = [line for line in log if line.startswith(prefix)]
        wanted = f"chain {chain} length {length} inverted {inverted} PASS"
        if results != [wanted]:
            problems.append(f"chain {chain} did not pass")
        print(f"{results[0] if results else prefix + 'has no result'} ({clock})")
    if not rows:
        problems.append("the chain table is empty")
    if any("FAIL" in line for line in log):
        problems.append("the testbench reports a failure")
    if "SCAN SHIFT PASS" not in log:
        problems.append("the log has no line SCAN SHIFT PASS")
    for problem in problems:
        print(f"FAIL: {problem}")
    print(f"scan shift: {len(rows)} chains, {'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    trace = commands.add_parser("trace")
    trace.add_argument("netlist")
    trace.add_argument("--top", default="signal_wait_engine")
    trace.add_argument("--chains", type=int, required=True)
    trace.add_argument("--models", nargs="+", required=True)
    trace.add_argument("--table", required=True)
    trace.add_argument("--include", required=True)
    verdict = commands.add_parser("verdict")
    verdict.add_argument("--table", required=True)
    verdict.add_argument("--log", required=True)
    args = parser.parse_args()
    sys.exit(trace_command(args) if args.command == "trace" else verdict_command(args))


if __name__ == "__main__":
    main()
