#!/usr/bin/env python3

import argparse
import concurrent.futures
import gzip
import hashlib
import itertools
import random
import re
import subprocess
import sys
import tempfile
import threading

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<mark>[()\[\]{},.;:#=])
""", re.VERBOSE)


class NetlistError(Exception):
    pass


# READING
def tokens(text, path):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    line = 1
    position = 0
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"{path}:{line}: cannot read {text[position:position + 20]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind == "space":
            line += value.count("\n")
        else:
            if kind == "escaped":
                value = value[1:]
                kind = "name"
            found.append((kind, value, line))
        position = match.end()
    return found


class Parser:
    def __init__(self, items, path):
        self.items = items
        self.path = path
        self.index = 0

    def fail(self, message):
        line = self.items[min(self.index, len(self.items) - 1)][2] if self.items else 0
        raise NetlistError(f"{self.path}:{line}: {message}")

    def peek(self):
        if self.index >= len(self.items):
            self.fail("unexpected end of file")
        return self.items[self.index]

    def take(self, kind=None, value=None):
        item = self.peek()
        if (kind and item[0] != kind) or (value and item[1] != value):
            self.fail(f"expected {value or kind}, found {item[1]!r}")
        self.index += 1
        return item[1]

    def taking(self, value):
        if self.index < len(self.items) and self.items[self.index][1] == value and self.items[self.index][0] == "mark":
            self.index += 1
            return True
        return False


def bits_of_range(msb, lsb):
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


def read_netlist(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise NetlistError(f"{path}: {error.strerror}")
    parser = Parser(tokens(text, path), path)

    modules = 0
    design = None
    while parser.index < len(parser.items):
        parser.take("name", "module")
        modules += 1
        design = read_module(parser)
    if modules != 1:
        raise NetlistError(f"{path}: expected one flat module, found {modules}")
    return design


def read_range(parser):
    msb = int(parser.take("number"))
    parser.take("mark", ":")
    lsb = int(parser.take("number"))
    parser.take("mark", "]")
    return msb, lsb


def read_module(parser):
    name = parser.take("name")
    header = []
    if parser.taking("("):
        if not parser.taking(")"):
            while True:
                header.append(parser.take("name"))
                if parser.taking(")"):
                    break
                parser.take("mark", ",")
    parser.take("mark", ";")

    ports = {}
    vectors = {}
    cells = {}
    while True:
        keyword = parser.take("name")
        if keyword == "endmodule":
            break
        if keyword in ("input", "output", "inout", "wire"):
            bounds = None
            if parser.taking("["):
                bounds = read_range(parser)
            while True:
                signal = parser.take("name")
                if bounds:
                    vectors[signal] = bits_of_range(*bounds)
                if keyword != "wire":
                    ports[signal] = (keyword, bounds)
                if parser.taking(";"):
                    break
                parser.take("mark", ",")
            continue
        if keyword == "assign":
            parser.fail("assign statements are not supported in a mapped netlist")
        read_instance(parser, keyword, cells, vectors)

    missing = [port for port in header if port not in ports]
    if missing:
        parser.fail(f"ports without a direction: {', '.join(missing[:5])}")
    return {"module": name, "ports": ports, "cells": cells}


def read_expression(parser, vectors):
    kind, value, _ = parser.peek()
    if kind == "mark" and value == "{":
        parser.take()
        bits = []
        while True:
            bits.extend(read_expression(parser, vectors))
            if parser.taking("}"):
                return bits
            parser.take("mark", ",")
    if kind == "constant":
        parser.take()
        width, digits = value.split("'")
        radix = digits.lstrip("sS")[0].lower()
        body = digits.lstrip("sS")[1:].replace("_", "")
        if radix != "b":
            body = bin(int(body, {"h": 16, "o": 8, "d": 10}[radix]))[2:]
        size = int(width) if width else len(body)
        body = body.rjust(size, "0")[-size:]
        return [f"1'b{bit}" for bit in body]
    signal = parser.take("name")
    if parser.taking("["):
        msb = int(parser.take("number"))
        if parser.taking(":"):
            lsb = int(parser.take("number"))
            parser.take("mark", "]")
            return [f"{signal}[{bit}]" for bit in bits_of_range(msb, lsb)]
        parser.take("mark", "]")
        return [f"{signal}[{msb}]"]
    if signal in vectors:
        return [f"{signal}[{bit}]" for bit in vectors[signal]]
    return [signal]


def read_instance(parser, master, cells, vectors):
    if parser.taking("#"):
        parser.fail(f"parameters on cell {master} are not supported")
    name = parser.take("name")
    if name in cells:
        parser.fail(f"instance {name} appears twice")
    pins = {}
    parser.take("mark", "(")
    if not parser.taking(")"):
        while True:
            parser.take("mark", ".")
            pin = parser.take("name")
            parser.take("mark", "(")
            bits = []
            if not parser.taking(")"):
                bits = read_expression(parser, vectors)
                parser.take("mark", ")")
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for offset, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
            if parser.taking(")"):
                break
            parser.take("mark", ",")
    parser.take("mark", ";")
    cells[name] = {"master": master, "pins": pins}


# LIBRARY
# Pin directions come from the LEF views and the functions of the gates from
# Liberty. Cells with a clock pin and blocks are the anchors of the patch.
def read_lefs(paths):
    directions = {}
    anchors = set()
    for path in paths:
        master = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    master = words[1]
                    directions[master] = {}
                elif words[0] == "CLASS" and master and pin is None and len(words) > 1 and words[1] == "BLOCK":
                    anchors.add(master)
                elif words[0] == "PIN" and master and len(words) > 1:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1]
                elif words[0] == "USE" and master and pin and words[1] == "CLOCK":
                    anchors.add(master)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master:
                        master = None
    return directions, anchors


FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_]*)|([!*&+^|()])|([01]))")


def parse_function(text):
    # Liberty precedence: not, then and, then xor, then or.
    items = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"cannot read the function {text!r}")
        items.append(match.group(1) or match.group(2) or match.group(3))
        position = match.end()
    items.append(None)
    index = [0]

    def peek():
        return items[index[0]]

    def take():
        index[0] += 1
        return items[index[0] - 1]

    def primary():
        item = take()
        if item == "!":
            return ("not", primary())
        if item == "(":
            node = either()
            if take() != ")":
                raise NetlistError(f"unbalanced function {text!r}")
            return node
        if item in ("0", "1"):
            return ("const", item == "1")
        if item is None or not re.match(r"[A-Za-z_]", item):
            raise NetlistError(f"cannot read the function {text!r}")
        return ("pin", item)

    def product():
        node = primary()
        while peek() in ("*", "&") or (peek() is not None and (peek() in ("!", "(") or re.match(r"[A-Za-z_01]", peek()))):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = product()
        while peek() == "^":
            take()
            node = ("xor", node, product())
        return node

    def either():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    node = either()
    if peek() is not None:
        raise NetlistError(f"cannot read the function {text!r}")
    return node


def read_liberty(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in re.finditer(r"\bcell\s*\(\s*\"?([^\s\")]+)\"?\s*\)", text):
            master = cell.group(1)
            stop = text.find("\n  cell", cell.end())
            body = text[cell.end():stop if stop > 0 else len(text)]
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{", body):
                window = body[pin.end():pin.end() + 4000]
                nested = re.search(r"\bpin\s*\(", window)
                if nested:
                    window = window[:nested.start()]
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", window)
                if function and re.search(r"\bdirection\s*:\s*output", window):
                    pins[pin.group(1)] = parse_function(function.group(1))
            functions[master] = pins
    return functions


class Design:
    def __init__(self, netlist, directions, anchor_masters, functions, label):
        self.cells = netlist["cells"]
        self.ports = netlist["ports"]
        self.label = label
        self.outputs = {}
        self.driver = {}
        for name, cell in self.cells.items():
            if cell["master"] not in directions:
                raise NetlistError(f"{label}: cell {name} has master {cell['master']}, which no LEF defines")
            pins = directions[cell["master"]]
            for pin in cell["pins"]:
                if pin not in pins:
                    raise NetlistError(f"{label}: cell {name} ({cell['master']}) has no pin {pin}")
            outputs = [pin for pin in cell["pins"] if pins[pin] == "OUTPUT"]
            self.outputs[name] = outputs
            for pin in outputs:
                net = cell["pins"][pin]
                if net in self.driver:
                    raise NetlistError(f"{label}: net {net} has two drivers")
                self.driver[net] = (name, pin)
        self.port_nets = set()
        self.input_nets = set()
        for port, (direction, bounds) in self.ports.items():
            bits = [port] if bounds is None else [f"{port}[{bit}]" for bit in bits_of_range(*bounds)]
            (self.input_nets if direction == "input" else self.port_nets).update(bits)
        self.nets = set(self.driver) | self.input_nets
        for cell in self.cells.values():
            self.nets.update(cell["pins"].values())
        self.anchors = {name for name, cell in self.cells.items()
                        if cell["master"] in anchor_masters or not self.outputs[name]}
        for name in self.cells:
            if name in self.anchors:
                continue
            master = self.cells[name]["master"]
            for pin in self.outputs[name]:
                if pin not in functions.get(master, {}):
                    raise NetlistError(f"{label}: no Liberty function for {master}/{pin}")
        self.functions = functions
        self.cuts = {}

    def source(self, net):
        # The free variable that a net stands for, or None for a gate output.
        if is_constant(net):
            return ("const", net.endswith("1"))
        if net in self.cuts:
            return ("var", self.cuts[net])
        if net in self.input_nets:
            return ("var", net)
        if net not in self.driver:
            return ("var", f"undriven:{self.label}:{net}")
        name, pin = self.driver[net]
        if name in self.anchors:
            return ("var", f"{name}/{pin}")
        return None


def read_layout_nets(path):
    # Nets of the routed base by name. Repair renames or rebuilds some nets of
    # the netlist, and only those still in the layout can be reused.
    names = set()
    inside = False
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            if line.startswith("    - "):
                names.add(line.split()[1].replace("\\", ""))
    if not names:
        raise NetlistError(f"{path}: no nets")
    return names


def is_constant(net):
    return net.startswith("1'b")


# LITERAL DIFFERENCE
# Cells and nets compared by name alone, for the record of how far the two
# syntheses drifted apart.
def literal_difference(base, eco):
    removed = set(base.cells) - set(eco.cells)
    added = set(eco.cells) - set(base.cells)
    changed = sum(1 for name in set(base.cells) & set(eco.cells) if base.cells[name] != eco.cells[name])
    return {"removed": len(removed), "added": len(added), "changed": changed}


# SIGNATURES
# Every net is simulated on the same random values of the ports and anchor
# outputs in both netlists. Equal signatures only propose a match, which the
# solver then proves.
SIGNATURE_BITS = 512
CUT_TRIES = 4096


class Signatures:
    def __init__(self, seed):
        self.random = random.Random(seed)
        self.mask = (1 << SIGNATURE_BITS) - 1
        self.variables = {}

    def variable(self, key):
        if key not in self.variables:
            self.variables[key] = self.random.getrandbits(SIGNATURE_BITS)
        return self.variables[key]

    def evaluate(self, node, values):
        kind = node[0]
        if kind == "pin":
            return values[node[1]]
        if kind == "const":
            return self.mask if node[1] else 0
        if kind == "not":
            return self.mask ^ self.evaluate(node[1], values)
        left = self.evaluate(node[1], values)
        right = self.evaluate(node[2], values)
        if kind == "and":
            return left & right
        if kind == "or":
            return left | right
        return left ^ right

    def of_design(self, design):
        result = {}
        for start in sorted(design.nets):
            if start in result:
                continue
            stack = [start]
            while stack:
                net = stack[-1]
                if net in result:
                    stack.pop()
                    continue
                source = design.source(net)
                if source:
                    result[net] = (self.mask if source[1] else 0) if source[0] == "const" else self.variable(source[1])
                    stack.pop()
                    continue
                name, pin = design.driver[net]
                cell = design.cells[name]
                inputs = [value for key, value in cell["pins"].items() if key not in design.outputs[name]]
                missing = [value for value in inputs if value not in result]
                if missing:
                    stack.extend(missing)
                    if len(stack) > 10 * len(design.nets):
                        raise NetlistError(f"{design.label}: combinational loop through {name}")
                    continue
                values = {key: result[value] for key, value in cell["pins"].items() if key not in design.outputs[name]}
                result[net] = self.evaluate(design.functions[cell["master"]][pin], values)
                stack.pop()
        return result


# PROOFS
# Cones that are the same gates on the same nets by name are equal as they
# stand. Other pairs go to the solver, each in a session of its own, and
# then to the fallback. Both are bounded by effort and not by time, so that
# a proof ends the same way however loaded the machine is. A pair that
# neither settles within its effort counts as different, which costs gates
# in the patch but never a wrong match. The wall-clock guard only catches a
# hung session, and it stops the run.
CONE_LIMIT = 5000


class Prover:
    def __init__(self, base, eco, effort):
        self.designs = {"b": base, "e": eco}
        self.effort = effort
        self.alike = {}
        self.settled = {}
        self.queries = 0
        self.unsettled = 0
        self.lock = threading.Lock()

    def run(self, command, **options):
        try:
            return subprocess.run(command, capture_output=True, text=True, timeout=self.effort["guard"], **options)
        except subprocess.TimeoutExpired:
            raise NetlistError(f"{command[0]} ran past the guard of {self.effort['guard']} s, "
                               "so the machine is too loaded or the session hung")

    def same_structure(self, eco_net, base_net):
        base = self.designs["b"]
        eco = self.designs["e"]
        stack = [(eco_net, base_net)]
        seen = []
        while stack:
            pair = stack.pop()
            if pair in self.alike:
                if not self.alike[pair]:
                    break
                continue
            left, right = pair
            seen.append(pair)
            left_source = eco.source(left)
            right_source = base.source(right)
            if left_source or right_source:
                if left_source != right_source:
                    self.alike[pair] = False
                    break
                self.alike[pair] = True
                continue
            left_name, left_pin = eco.driver[left]
            right_name, right_pin = base.driver[right]
            left_cell = eco.cells[left_name]
            right_cell = base.cells[right_name]
            if left_cell["master"] != right_cell["master"] or left_pin != right_pin or left_cell["pins"].keys() != right_cell["pins"].keys():
                self.alike[pair] = False
                break
            self.alike[pair] = True
            for pin in left_cell["pins"]:
                if pin not in eco.outputs[left_name]:
                    stack.append((left_cell["pins"][pin], right_cell["pins"][pin]))
        else:
            return True
        for pair in seen:
            self.alike[pair] = False
        return False

    def cone(self, prefix, start, lines, declared):
        design = self.designs[prefix]

        def symbol(net):
            source = design.source(net)
            if source and source[0] == "const":
                return "true" if source[1] else "false"
            name = f"|v:{source[1]}|" if source else f"|{prefix}:{net}|"
            if name not in declared:
                declared.add(name)
                lines.append(f"(declare-const {name} Bool)")
            return name

        def expression(node, symbols):
            kind = node[0]
            if kind == "pin":
                return symbols[node[1]]
            if kind == "const":
                return "true" if node[1] else "false"
            if kind == "not":
                return f"(not {expression(node[1], symbols)})"
            return f"({kind} {expression(node[1], symbols)} {expression(node[2], symbols)})"

        defined = set()
        stack = [start]
        while stack:
            net = stack.pop()
            if net in defined or design.source(net):
                continue
            defined.add(net)
            if len(defined) > CONE_LIMIT:
                return None
            name, pin = design.driver[net]
            cell = design.cells[name]
            symbols = {}
            for key, value in cell["pins"].items():
                if key not in design.outputs[name]:
                    symbols[key] = symbol(value)
                    stack.append(value)
            lines.append(f"(assert (= {symbol(net)} {expression(design.functions[cell['master']][pin], symbols)}))")
        return symbol(start)

    def equal(self, eco_net, base_net):
        if (eco_net, base_net) in self.settled:
            return self.settled[(eco_net, base_net)]
        if self.same_structure(eco_net, base_net):
            return True
        return self.solve(eco_net, base_net)

    def settle(self, pairs, jobs):
        # Proofs of many pairs at once, in parallel solver sessions.
        # Each result depends only on its own pair, and they are stored in
        # the order of the pairs, so the number of jobs changes nothing.
        pairs = [pair for pair in dict.fromkeys(pairs) if not self.same_structure(*pair)]
        with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
            for pair, result in zip(pairs, pool.map(lambda pair: self.solve(*pair), pairs)):
                self.settled[pair] = result

    def solve(self, eco_net, base_net):
        answer = self.solve_z3(eco_net, base_net)
        if answer is None:
            answer = self.abc_equal(eco_net, base_net)
        if answer is None:
            with self.lock:
                self.unsettled += 1
        return bool(answer)

    def solve_z3(self, eco_net, base_net):
        lines = []
        declared = set()
        left = self.cone("e", eco_net, lines, declared)
        right = self.cone("b", base_net, lines, declared) if left else None
        if not right:
            return None
        lines.append(f"(assert (not (= {left} {right})))")
        lines.append("(check-sat)")
        with self.lock:
            self.queries += 1
        result = self.run(["z3", f"rlimit={self.effort['resources']}", "-in"], input="\n".join(lines) + "\n")
        answer = result.stdout.strip().splitlines()[-1] if result.stdout.strip() else ""
        if answer not in ("sat", "unsat", "unknown", "timeout"):
            raise NetlistError(f"solver: {result.stdout.strip()[:200]} {result.stderr.strip()[:200]}")
        return {"unsat": True, "sat": False}.get(answer)

    def blif(self, prefix, start, names, inputs):
        # The cone of one net as a BLIF model, each gate a table of its ones.
        design = self.designs[prefix]
        rows = []

        def signal(net):
            source = design.source(net)
            if source and source[0] == "const":
                return "const1" if source[1] else "const0"
            key = f"v:{source[1]}" if source else f"{prefix}:{net}"
            if key not in names:
                names[key] = f"s{len(names)}"
            if source:
                inputs.add(names[key])
            return names[key]

        def evaluate(node, values):
            kind = node[0]
            if kind == "pin":
                return values[node[1]]
            if kind == "const":
                return node[1]
            if kind == "not":
                return not evaluate(node[1], values)
            left = evaluate(node[1], values)
            right = evaluate(node[2], values)
            return {"and": left and right, "or": left or right, "xor": left != right}[kind]

        done = set()
        stack = [start]
        while stack:
            net = stack.pop()
            if net in done or design.source(net):
                continue
            done.add(net)
            if len(done) > 20 * CONE_LIMIT:
                return None, None
            name, pin = design.driver[net]
            cell = design.cells[name]
            pins = [key for key in cell["pins"] if key not in design.outputs[name]]
            function = design.functions[cell["master"]][pin]
            rows.append(".names " + " ".join([signal(cell["pins"][key]) for key in pins] + [signal(net)]))
            for bits in itertools.product((False, True), repeat=len(pins)):
                if evaluate(function, dict(zip(pins, bits))):
                    rows.append("".join("1" if bit else "0" for bit in bits) + " 1")
            stack.extend(cell["pins"][key] for key in pins)
        return signal(start), rows

    def abc_equal(self, eco_net, base_net):
        names = {}
        inputs = set()
        left, left_rows = self.blif("e", eco_net, names, inputs)
        right, right_rows = self.blif("b", base_net, names, inputs) if left else (None, None)
        if not right:
            return None
        with tempfile.TemporaryDirectory() as folder:
            for label, output, rows in (("e", left, left_rows), ("b", right, right_rows)):
                with open(f"{folder}/{label}.blif", "w") as handle:
                    handle.write(f".model {label}\n.inputs {' '.join(sorted(inputs))}\n.outputs result\n")
                    handle.write(".names const0\n.names const1\n1\n")
                    handle.write("\n".join(rows) + "\n")
                    handle.write(f".names {output} result\n1 1\n.end\n")
            # SAT alone, since the default mode of cec stops on its own
            # timer and not on the conflict limit.
            result = self.run(["yosys-abc", "-c", f"cec -s -C {self.effort['conflicts']} {folder}/e.blif {folder}/b.blif"])
        if "Networks are equivalent" in result.stdout:
            return True
        if "Verification failed" in result.stdout or "NOT EQUIVALENT" in result.stdout:
            return False
        return None

    def close(self):
        pass


class Routed:
    # Repair on the routed base may hand a net's name to another function,
    # for example when it moves an inverter across the net, so a net of the
    # synthesized base is reused only where the routed net of that name is
    # proved to compute the same.
    def __init__(self, base, routed, effort):
        self.nets = routed.nets
        self.prover = Prover(routed, base, effort)
        self.checked = {}

    def holds(self, net):
        if net not in self.checked:
            self.checked[net] = net in self.nets and self.prover.equal(net, net)
        return self.checked[net]


# PATCH
# A net of the changed netlist is taken from the base where the base has a
# net of the same function. Synthesis names a net by what it computes, so a
# net of the same name and signature is tried first, and other nets with the
# same signature after it. Each must be proved, by the same gates on the same
# nets or by the solver. Gates are added only for nets that have no such twin, from each
# anchor's inputs backwards, and base gates that nothing reads any more are
# swept.
def find_cuts(base, eco, effort, layout_nets, routed, pairs):
    # Each cut names a changed net of the revision and the net that keeps the
    # base's expression of it. The base net of that expression is found and
    # proved without cuts, and it must be in the routed base.
    signatures = Signatures(1)
    base_values = signatures.of_design(base)
    eco_values = signatures.of_design(eco)
    prover = Prover(base, eco, effort)
    found = {}
    for changed, kept in pairs:
        for net in (changed, kept):
            if net not in eco.driver:
                raise NetlistError(f"cut: the revision's netlist has no driven net {net}")
        candidates = [net for net, value in sorted(base_values.items())
                      if value == eco_values[kept] and net in base.driver and (layout_nets is None or net in layout_nets)]
        # A compare of two words is almost always false on random values, so
        # its signature is shared by hundreds of nets and each is tried.
        match = next((net for net in candidates[:CUT_TRIES]
                      if prover.equal(kept, net) and (routed is None or routed.holds(net))), None)
        if match is None:
            # The cone behind such a cut is rebuilt, which the cell count shows.
            print(f"eco_diff: cut {changed} not made, since no net of the routed base computes {kept}")
            continue
        found[changed] = (kept, match)
    return found


def make_patch(base, eco, effort, layout_nets, routed, jobs, cut_pairs=()):
    if base.ports != eco.ports:
        changed = sorted(port for port in set(base.ports) | set(eco.ports) if base.ports.get(port) != eco.ports.get(port))
        raise NetlistError(f"the ports differ, which the frozen layout cannot take: {changed[:5]}")

    # CUTS
    # A cut net of the revision and its base net stand for one free variable,
    # so that the logic behind both is matched as it is. The base net's driver
    # then moves to a net of its own, which feeds the new gates of the cut,
    # and these drive the base net and every load on it.
    cuts = find_cuts(base, eco, effort, layout_nets, routed, cut_pairs) if cut_pairs else {}
    for cut, (_, base_net) in cuts.items():
        eco.cuts[cut] = f"cut:{cut}"
        base.cuts[base_net] = f"cut:{cut}"

    signatures = Signatures(1)
    base_values = signatures.of_design(base)
    eco_values = signatures.of_design(eco)
    def usable(net):
        return net in base.input_nets or (net in base.driver and (layout_nets is None or net in layout_nets))

    # Ports keep their names through layout. The scan outputs, which the
    # synthesized netlist ties low, are driven by the chains there.
    def holds(net):
        return routed is None or net in base.input_nets or net in base.port_nets or routed.holds(net)

    by_value = {}
    for net, value in sorted(base_values.items()):
        if usable(net):
            by_value.setdefault(value, []).append(net)
    prover = Prover(base, eco, effort)

    def same_pins(name):
        return (set(base.cells[name]["pins"]) == set(eco.cells[name]["pins"])
                and base.outputs[name] == eco.outputs[name])

    kept = {name for name in eco.anchors if name in base.anchors and same_pins(name)}
    removed = {name for name in base.anchors if name not in kept}
    added = {}
    cell_names = {}
    net_names = {}
    changed = []
    twins = {}
    splits = []
    for cut, (expression, base_net) in sorted(cuts.items()):
        split = base_net + "_base"
        while split in base.nets:
            split += "_eco"
        twins[expression] = split
        net_names[cut] = base_net
        splits.append({"net": base_net, "driver_to": split})

    def likeliest(net, candidates):
        # Nets of one signature are tried in the order of how much their
        # driver looks like this net's: the same cell first, then the most
        # input nets of the same name, then by name. Synthesis names a net by
        # what it computes, so shared input names mark the same logic.
        name, pin = eco.driver[net]
        master = eco.cells[name]["master"]
        inputs = {value for key, value in eco.cells[name]["pins"].items() if key not in eco.outputs[name]}

        def distance(other):
            if other not in base.driver:
                return (2, 0, other)
            owner, owner_pin = base.driver[other]
            cell = base.cells[owner]
            shared = sum(1 for key, value in cell["pins"].items() if key not in base.outputs[owner] and value in inputs)
            return (0 if (cell["master"], owner_pin) == (master, pin) else 1, -shared, other)

        if len(candidates) <= 4:
            return candidates
        return sorted(candidates, key=distance)

    def twin(net, hint=None):
        # The base net that computes what this net of the changed netlist
        # does, trying the hint first, which is the net that the pin had.
        if net in twins:
            return twins[net]
        found = None
        source = eco.source(net)
        if source and source[0] == "const":
            found = net
        elif net in eco.input_nets:
            found = net
        elif source:
            name, pin = eco.driver[net]
            if name in kept:
                found = base.cells[name]["pins"][pin]
                if not usable(found) or not holds(found):
                    found = f"@{name}/{pin}"
        else:
            # A net of the same name and signature is still proved, because
            # two cones can share a signature and synthesis can give a
            # changed cone the name of an old one.
            candidates = [other for other in likeliest(net, by_value.get(eco_values[net], []))[:4] if other not in (net, hint)]
            if hint is not None and usable(hint) and base_values.get(hint) == eco_values[net]:
                candidates.insert(0, hint)
            if base_values.get(net) == eco_values[net] and usable(net):
                candidates.insert(0, net)
            for candidate in candidates:
                if prover.equal(net, candidate) and holds(candidate):
                    found = candidate
                    break
        twins[net] = found
        return found

    def new_net(net):
        if net not in net_names:
            name = net
            while name in base.nets:
                name += "_eco"
            net_names[net] = name
        return net_names[net]

    pending = []

    def resolve(net, hint=None):
        found = twin(net, hint)
        if found is not None:
            return found
        name = eco.driver[net][0]
        if name not in cell_names:
            pending.append(name)
            cell_names[name] = None
        return new_net(net)

    def add_cell(name):
        if cell_names.get(name):
            return
        cell = eco.cells[name]
        cell_name = name
        while cell_name in base.cells:
            cell_name += "_eco"
        cell_names[name] = cell_name
        pins = {}
        for pin, net in cell["pins"].items():
            pins[pin] = new_net(net) if pin in eco.outputs[name] else resolve(net)
        added[cell_name] = {"name": cell_name, "master": cell["master"], "pins": pins}

    # The pins of kept anchors are proved together first.
    pairs = []
    for name in sorted(kept):
        for pin, net in eco.cells[name]["pins"].items():
            before = base.cells[name]["pins"][pin]
            if pin not in eco.outputs[name] and net != before and eco_values[net] == base_values[before]:
                pairs.append((net, before))
    prover.settle(pairs, jobs)

    for name in sorted(eco.anchors):
        if name in kept:
            for pin, net in sorted(eco.cells[name]["pins"].items()):
                if pin in eco.outputs[name]:
                    continue
                before = base.cells[name]["pins"][pin]
                if eco_values[net] == base_values[before] and (net == before or prover.equal(net, before)):
                    continue
                after = resolve(net, before)
                if before != after:
                    changed.append({"name": name, "pin": pin, "from": before, "to": after})
        else:
            cell_names.setdefault(name, None)
            add_cell(name)
        while pending:
            add_cell(pending.pop())

    # The gates of each cut, from its own inputs backwards.
    for cut in sorted(cuts):
        resolve(cut)
        while pending:
            add_cell(pending.pop())

    # Output ports keep their base driver where it computes the same.
    for port_net in sorted(eco.port_nets):
        if port_net not in eco.driver:
            continue
        name, pin = eco.driver[port_net]
        if name in eco.anchors:
            continue
        if twin(port_net) == port_net:
            continue
        if port_net in base.driver:
            removed.add(base.driver[port_net][0])
        net_names[port_net] = port_net
        cell_names[name] = None
        add_cell(name)
        while pending:
            add_cell(pending.pop())
    prover.close()

    # Sweep of the base gates whose outputs lost every reader.
    changes = {(change["name"], change["pin"]): change["to"] for change in changed}
    loads = {}
    for name, cell in base.cells.items():
        if name in removed:
            continue
        for pin, net in cell["pins"].items():
            if pin not in base.outputs[name]:
                net = changes.get((name, pin), net)
                loads[net] = loads.get(net, 0) + 1
    output_pins = {cell_names[name]: eco.outputs[name] for name in cell_names}
    for cell in added.values():
        for pin, net in cell["pins"].items():
            if pin not in output_pins[cell["name"]]:
                loads[net] = loads.get(net, 0) + 1
    worklist = [change["from"] for change in changed]
    for name in sorted(removed):
        worklist.extend(net for pin, net in base.cells[name]["pins"].items() if pin not in base.outputs[name])
    while worklist:
        net = worklist.pop()
        if loads.get(net, 0) or net in base.port_nets or net not in base.driver:
            continue
        owner = base.driver[net][0]
        if owner in removed or owner in base.anchors:
            continue
        if any(loads.get(base.cells[owner]["pins"][pin], 0) or base.cells[owner]["pins"][pin] in base.port_nets
               for pin in base.outputs[owner]):
            continue
        removed.add(owner)
        for pin, input_net in base.cells[owner]["pins"].items():
            if pin not in base.outputs[owner]:
                loads[input_net] -= 1
                worklist.append(input_net)

    used = set()
    for cell in added.values():
        used.update(cell["pins"].values())
    used.update(change["to"] for change in changed)
    used.update(split["driver_to"] for split in splits)
    return {
        "removed": sorted(removed),
        "added": [added[name] for name in sorted(added)],
        "changed": changed,
        "splits": splits,
        "new_nets": sorted(net for net in used if net not in base.nets and not is_constant(net) and not net.startswith("@")),
        "proofs": prover.queries,
        "unsettled": prover.unsettled,
    }


def read_cuts(path):
    pairs = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) != 2:
                raise NetlistError(f"{path}:{number}: a cut is two net names")
            pairs.append(tuple(words))
    if not pairs:
        raise NetlistError(f"{path}: no cuts")
    return pairs


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Patch between the base and the changed synthesized netlist.")
    parser.add_argument("--base", required=True, help="synthesized netlist of the routed base")
    parser.add_argument("--eco", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF views of every cell and macro")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files with the gates' functions")
    parser.add_argument("--proof-resources", type=int, default=20000000, help="resource limit of the solver in each proof")
    parser.add_argument("--proof-conflicts", type=int, default=100000, help="conflict limit of the fallback in each proof")
    parser.add_argument("--proof-guard", type=int, default=600, help="seconds after which a hung proof stops the run")
    parser.add_argument("--jobs", type=int, default=1, help="solver sessions at a time")
    parser.add_argument("--layout", help="DEF of the routed base, whose nets alone are reused")
    parser.add_argument("--layout-netlist", help="netlist of the routed base, against which each reused net is proved")
    parser.add_argument("--out", help="patch file")
    parser.add_argument("--cuts", help="cut points, one a line: changed net, then the net of its base expression")
    parser.add_argument("--expect-empty", action="store_true", help="fail unless the patch is empty")
    arguments = parser.parse_args()

    try:
        directions, anchor_masters = read_lefs(arguments.lef)
        functions = read_liberty(arguments.liberty)
        base_netlist = read_netlist(arguments.base)
        eco_netlist = read_netlist(arguments.eco)
        if base_netlist["module"] != eco_netlist["module"]:
            raise NetlistError(f"top modules differ: {base_netlist['module']} and {eco_netlist['module']}")
        base = Design(base_netlist, directions, anchor_masters, functions, arguments.base)
        eco = Design(eco_netlist, directions, anchor_masters, functions, arguments.eco)
        literal = literal_difference(base, eco)
        layout_nets = read_layout_nets(arguments.layout) if arguments.layout else None
        cut_pairs = read_cuts(arguments.cuts) if arguments.cuts else []
        effort = {"resources": arguments.proof_resources, "conflicts": arguments.proof_conflicts, "guard": arguments.proof_guard}
        routed = None
        if arguments.layout_netlist:
            routed = Routed(base, Design(read_netlist(arguments.layout_netlist), directions, anchor_masters, functions,
                                         arguments.layout_netlist), effort)
        patch = make_patch(base, eco, effort, layout_nets, routed, arguments.jobs, cut_pairs)
    except (NetlistError, OSError) as error:
        print(f"eco_diff: {error}", file=sys.stderr)
        return 1

    print(f"eco_diff: {len(base.cells)} base cells, {len(eco.cells)} changed cells; by name "
          f"{literal['removed']} gone, {literal['added']} new, {literal['changed']} altered")
    print(f"eco_diff: patch {len(patch['removed'])} removed, {len(patch['added'])} added, "
          f"{len(patch['changed'])} pins reconnected on {len({item['name'] for item in patch['changed']})} kept cells, "
          f"{len(patch['new_nets'])} new nets, {len(patch['splits'])} cuts; {patch['proofs']} proofs, "
          f"{patch['unsettled']} pairs unsettled")

    if arguments.out:
        # One statement a line, names as in the netlist, for the layout script.
        with open(arguments.out, "w") as handle:
            handle.write(f"# base {arguments.base} sha256 {digest(arguments.base)}\n")
            handle.write(f"# eco {arguments.eco} sha256 {digest(arguments.eco)}\n")
            handle.write(f"# by name: {literal['removed']} cells gone, {literal['added']} new, {literal['changed']} altered\n")
            for name in patch["removed"]:
                handle.write(f"remove {name}\n")
            for net in patch["new_nets"]:
                handle.write(f"net {net}\n")
            for split in patch["splits"]:
                handle.write(f"split {split['net']} {split['driver_to']}\n")
            for cell in patch["added"]:
                pins = " ".join(f"{pin} {net}" for pin, net in sorted(cell["pins"].items()))
                handle.write(f"add {cell['name']} {cell['master']} {pins}\n")
            for change in patch["changed"]:
                handle.write(f"connect {change['name']} {change['pin']} {change['from'] or '-'} {change['to'] or '-'}\n")

    if arguments.expect_empty and any(patch[key] for key in ("removed", "added", "changed", "new_nets", "splits")):
        print("eco_diff: the netlists differ", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
