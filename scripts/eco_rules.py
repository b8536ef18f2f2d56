#!/usr/bin/env python3
"""Rules that turn a changed register's old next state into its new one."""

import argparse
import json
import random
import re
import subprocess
import sys
import tempfile
from pathlib import Path

WIDTH = 2048
SCAN_CONSTANTS = {"scan_en": 0, "test_mode": 0}
MAX_ROUNDS = 60


def fail(message):
    sys.exit(f"eco rules: {message}")


# Liberty functions

def tokenize_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!()*&+|^']", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        fail(f"function {text!r} has a token that is not understood")
    return tokens


def parse_function(text):
    """Expression tree of a Liberty function: ('var', name), ('const', v),
    ('not', e), ('and', [..]), ('or', [..]), ('xor', [..])."""
    tokens = tokenize_function(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        terms = [parse_xor()]
        while peek() in ("+", "|"):
            take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def parse_xor():
        terms = [parse_and()]
        while peek() == "^":
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def parse_and():
        terms = [parse_unary()]
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            terms.append(parse_unary())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def parse_unary():
        token = take()
        if token == "!":
            node = ("not", parse_unary())
        elif token == "(":
            node = parse_or()
            if take() != ")":
                fail(f"unbalanced function {text!r}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = parse_or()
    if position != len(tokens):
        fail(f"function {text!r} not read to its end")
    return tree


def read_liberty(path):
    """Combinational output functions and sequential cells by cell name."""
    text = Path(path).read_text()
    cells = {}
    for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        start = match.end()
        depth = 1
        index = start
        while depth:
            character = text[index]
            depth += character == "{"
            depth -= character == "}"
            index += 1
        body = text[start:index]
        sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(", body)) or "clock_gating_integrated_cell" in body
        pins = {}
        for pin in re.finditer(r"\bpin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
            pin_start = pin.end()
            depth = 1
            position = pin_start
            while depth:
                depth += body[position] == "{"
                depth -= body[position] == "}"
                position += 1
            pin_body = body[pin_start:position]
            direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
            pins[pin.group(1)] = (direction.group(1) if direction else None, function.group(1) if function else None)
        cells[name] = {"sequential": sequential, "pins": pins}
    return cells


# Verilog netlists

class Netlist:
    """A flat structural netlist: drivers of nets and the sources that start cones."""

    def __init__(self, path, library):
        self.path = path
        self.library = library
        self.inputs = []
        self.outputs = []
        self.ranges = {}
        self.instances = {}
        self.gates = {}
        self.sources = {}
        self.read(path)
        self.build()

    def read(self, path):
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        tokens = re.findall(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhd][0-9a-fA-FxzXZ_]+|\d+|[()\[\]{}.,;:=]", text)
        position = 0

        def take():
            nonlocal position
            position += 1
            return tokens[position - 1]

        def name_of(token):
            return token[1:] if token.startswith("\\") else token

        def expression():
            """A connection: a list of bit names, most significant first."""
            token = take()
            if token == "{":
                bits = []
                while True:
                    bits.extend(expression())
                    separator = take()
                    if separator == "}":
                        return bits
                    if separator != ",":
                        fail(f"{path}: concatenation not understood near {separator}")
            if re.match(r"\d+'", token):
                width, value = token.split("'")
                base = {"b": 2, "h": 16, "d": 10}[value[0]]
                number = int(value[1:].replace("_", ""), base)
                return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))]
            name = name_of(token)
            if position < len(tokens) and tokens[position] == "[" and not token.startswith("\\"):
                take()
                high = int(take())
                if tokens[position] == ":":
                    take()
                    low = int(take())
                    take()
                    step = -1 if high >= low else 1
                    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
                take()
                return [f"{name}[{high}]"]
            if name in self.ranges:
                high, low = self.ranges[name]
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            return [name]

        while position < len(tokens):
            token = take()
            if token in ("module",):
                while take() != ";":
                    pass
            elif token in ("input", "output", "wire", "inout"):
                bus = None
                if tokens[position] == "[":
                    take()
                    high = int(take())
                    take()
                    low = int(take())
                    take()
                    bus = (high, low)
                while True:
                    name = name_of(take())
                    if bus:
                        self.ranges[name] = bus
                        step = -1 if bus[0] >= bus[1] else 1
                        bits = [f"{name}[{bit}]" for bit in range(bus[0], bus[1] + step, step)]
                    else:
                        bits = [name]
                    if token == "input":
                        self.inputs.extend(bits)
                    elif token == "output":
                        self.outputs.extend(bits)
                    separator = take()
                    if separator == ";":
                        break
            elif token == "assign":
                left = expression()
                if take() != "=":
                    fail(f"{path}: assign not understood")
                right = expression()
                take()
                if len(left) != len(right):
                    fail(f"{path}: assign of unequal widths")
                for target, source in zip(left, right):
                    self.gates[target] = ("buf", [source], None)
            elif token == "endmodule":
                break
            else:
                cell = token
                instance = name_of(take())
                if take() != "(":
                    fail(f"{path}: instance {instance} not understood")
                pins = {}
                while True:
                    separator = take()
                    if separator == ")":
                        break
                    if separator == ",":
                        continue
                    if separator != ".":
                        fail(f"{path}: connection of {instance} not understood")
                    pin = take()
                    take()
                    if tokens[position] == ")":
                        bits = []
                    else:
                        bits = expression()
                    take()
                    pins[pin] = bits
                take()
                self.instances[instance] = (cell, pins)

    def build(self):
        for instance, (cell, pins) in self.instances.items():
            entry = self.library.get(cell)
            if entry is None:
                # hardened blocks and macros: an output is any pin bit not driven elsewhere
                continue
            for pin, bits in pins.items():
                direction, function = entry["pins"].get(pin, (None, None))
                if direction != "output" or not bits:
                    continue
                if entry["sequential"] or function is None:
                    self.sources[bits[0]] = f"{instance}/{pin}"
                else:
                    inputs = {name: (pins.get(name) or ["1'b0"])[0] for name, (kind, _) in entry["pins"].items()
                              if kind == "input"}
                    self.gates[bits[0]] = ("cell", inputs, (instance, cell, parse_function(function)))
        for name in self.inputs:
            self.sources[name] = SCAN_CONSTANTS.get(name, f"port:{name}")
        driven = set(self.gates) | set(self.sources)
        for instance, (cell, pins) in self.instances.items():
            if cell in self.library:
                continue
            for pin, bits in pins.items():
                for index, bit in enumerate(bits):
                    if bit not in driven and not bit.startswith("1'b"):
                        self.sources[bit] = f"{instance}/{pin}#{len(bits) - 1 - index}"
                        driven.add(bit)

    def register_data(self, register):
        if register not in self.instances:
            fail(f"{self.path}: no register {register}")
        cell, pins = self.instances[register]
        bits = pins.get("D")
        if not bits:
            fail(f"{self.path}: register {register} has no data pin")
        return bits[0]

    def driver_of(self, net):
        if net in self.gates:
            kind, inputs, detail = self.gates[net]
            return detail[0] if kind == "cell" else None
        return None

    def cone(self, nets):
        """Nets of the combinational cones behind these nets, drivers first."""
        order = []
        state = {}
        for root in nets:
            stack = [(root, False)]
            while stack:
                net, expanded = stack.pop()
                if expanded:
                    state[net] = 2
                    order.append(net)
                    continue
                if state.get(net):
                    continue
                state[net] = 1
                stack.append((net, True))
                if net in self.gates:
                    kind, inputs, _ = self.gates[net]
                    for source in (inputs if kind == "buf" else inputs.values()):
                        if not state.get(source):
                            stack.append((source, False))
        return order


# values of nets over many patterns at once, one bit a pattern

def evaluate(tree, values, mask):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return mask if tree[1] else 0
    if kind == "not":
        return mask ^ evaluate(tree[1], values, mask)
    parts = [evaluate(term, values, mask) for term in tree[1]]
    result = parts[0]
    for part in parts[1:]:
        if kind == "and":
            result &= part
        elif kind == "or":
            result |= part
        else:
            result ^= part
    return result


def simulate(netlist, order, patterns, mask):
    """Values of the nets in order, from source values by source name."""
    values = {"1'b0": 0, "1'b1": mask}
    for net in order:
        if net in values:
            continue
        if net in netlist.gates:
            kind, inputs, detail = netlist.gates[net]
            if kind == "buf":
                values[net] = values[inputs[0]]
            else:
                pins = {pin: values[source] for pin, source in inputs.items()}
                values[net] = evaluate(detail[2], pins, mask)
        elif net in netlist.sources:
            source = netlist.sources[net]
            values[net] = (mask if source else 0) if isinstance(source, int) else patterns.value(source)
        else:
            values[net] = patterns.value(f"undriven:{netlist.path}:{net}")
    return values


class Patterns:
    """Source values: random, or taken from a list of fixed assignments."""

    def __init__(self, width, seed):
        self.width = width
        self.random = random.Random(seed)
        self.fixed = []
        self.cache = {}

    @property
    def mask(self):
        return (1 << self.width) - 1

    def add(self, assignment):
        if len(self.fixed) >= self.width // 2:
            fail("too many fixed patterns")
        self.fixed.append(assignment)
        self.cache.clear()

    def value(self, source):
        if source not in self.cache:
            word = self.random.getrandbits(self.width)
            for index, assignment in enumerate(self.fixed):
                if source in assignment:
                    if assignment[source]:
                        word |= 1 << index
                    else:
                        word &= ~(1 << index)
            self.cache[source] = word
        return self.cache[source]


# proofs

def smt_expression(tree, pins):
    kind = tree[0]
    if kind == "var":
        return pins[tree[1]]
    if kind == "const":
        return "true" if tree[1] else "false"
    if kind == "not":
        return f"(not {smt_expression(tree[1], pins)})"
    operator = {"and": "and", "or": "or", "xor": "xor"}[kind]
    return f"({operator} {' '.join(smt_expression(term, pins) for term in tree[1])})"


def smt_symbol(prefix, name):
    return "|" + prefix + name.replace("|", "_").replace("\\", "_") + "|"


def smt_cone(netlist, order, prefix, declared, lines, names=None):
    """Definitions of the nets in order, with the sources as shared constants."""
    names = {"1'b0": "false", "1'b1": "true"} if names is None else names
    for net in order:
        if net in names:
            continue
        if net in netlist.gates:
            kind, inputs, detail = netlist.gates[net]
            if kind == "buf":
                body = names[inputs[0]]
            else:
                body = smt_expression(detail[2], {pin: names[source] for pin, source in inputs.items()})
            symbol = smt_symbol(prefix, net)
            lines.append(f"(define-fun {symbol} () Bool {body})")
            names[net] = symbol
        else:
            source = netlist.sources.get(net, f"undriven:{netlist.path}:{net}")
            if isinstance(source, int):
                names[net] = "true" if source else "false"
                continue
            symbol = smt_symbol("s!", source)
            if source not in declared:
                declared[source] = symbol
                lines.append(f"(declare-const {symbol} Bool)")
            names[net] = symbol
    return names


def solve(lines, goal, declared):
    """A model of the shared sources where goal holds, or None when none exists."""
    script = "\n".join(lines + [f"(assert {goal})", "(check-sat)"])
    if declared:
        script += "\n(get-value (" + " ".join(declared.values()) + "))"
    with tempfile.NamedTemporaryFile("w", suffix=".smt2", delete=False) as handle:
        handle.write(script + "\n")
        path = handle.name
    try:
        result = subprocess.run(["z3", "-smt2", "-T:600", path], capture_output=True, text=True)
    except FileNotFoundError:
        fail("the solver z3 is not installed")
    finally:
        Path(path).unlink()
    output = result.stdout.strip()
    if output.startswith("unsat"):
        return None
    if not output.startswith("sat"):
        fail(f"the solver gave no answer: {output[:200]} {result.stderr[:200]}")
    by_symbol = {symbol: source for source, symbol in declared.items()}
    model = {}
    for symbol, value in re.findall(r"\((\|[^|]*\|)\s+(true|false)\)", output):
        model[by_symbol[symbol]] = value == "true"
    return model


# rules

class Register:
    def __init__(self, name, old, new, patterns):
        self.name = name
        self.old_net = old.register_data(name)
        self.new_net = new.register_data(name)
        self.old = old
        self.new = new
        self.patterns = patterns


def spare_gates(rules):
    """Spare gates for the rules, and each changed register's new data net.

    A condition of two literals becomes NAND2 (its complement), one of a
    single literal is that net. An inverted literal gets an inverter, and so
    does a NAND2 whose condition a set rule needs true. Then, for each
    register with old data D and condition c:
      clear with NOT c:  D' = INV(NAND2(D, NOT c))
      clear with c:      D' = NOR2(INV(D), c)
      set with c:        D' = INV(NOR2(D, c))
    Gates of one condition form a cluster, and so do the gates of one
    register, so that each cluster is taken from one spare group. Every
    rule but a clear on a single literal ends in an inverter at the
    register, which the layout step may take as inv_2 for a long wire.
    """
    gates = []
    connections = []
    conditions = {}

    def gate(cluster, kind, inputs, anchors):
        name = f"eco_{cluster}_{sum(1 for item in gates if item['cluster'] == cluster)}"
        gates.append({"name": name, "cluster": cluster, "kind": kind, "inputs": inputs,
                      "output": name, "anchors": anchors})
        return name

    for rule in rules:
        key = tuple((item["net"], item["positive"]) for item in rule["condition"])
        users = [other["register"] for other in rules
                 if tuple((item["net"], item["positive"]) for item in other["condition"]) == key]
        if key not in conditions:
            cluster = f"condition{len(conditions)}"
            nets = [net if positive else gate(cluster, "inv", {"A": net}, users) for net, positive in key]
            if len(nets) == 2:
                conditions[key] = ("complement", gate(cluster, "nand2", {"A": nets[0], "B": nets[1]}, users))
            else:
                conditions[key] = ("true", nets[0])
        polarity, condition = conditions[key]
        if rule["kind"] == "set" and polarity == "complement":
            condition_cluster = next(item["cluster"] for item in gates if item["output"] == condition)
            condition = gate(condition_cluster, "inv", {"A": condition}, users)
            conditions[key] = polarity, condition = ("true", condition)
        cluster = f"register{len(connections)}"
        anchors = [rule["register"]]
        data = rule["data"]
        if rule["kind"] == "clear" and polarity == "complement":
            result = gate(cluster, "inv", {"A": gate(cluster, "nand2", {"A": data, "B": condition}, anchors)}, anchors)
        elif rule["kind"] == "clear":
            result = gate(cluster, "nor2", {"A": gate(cluster, "inv", {"A": data}, anchors), "B": condition}, anchors)
        else:
            result = gate(cluster, "inv", {"A": gate(cluster, "nor2", {"A": data, "B": condition}, anchors)}, anchors)
        connections.append({"register": rule["register"], "pin": "D", "old": data, "net": result})
    return gates, connections


def upper_nets(path, top_layer):
    """Nets of a routed DEF with wire or vias above the given layer."""
    order = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
    vias = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
    if top_layer not in order:
        fail(f"unknown layer {top_layer}")
    level = order.index(top_layer)
    above = order[level + 1:] + vias[level:]
    pattern = re.compile(r"\b(" + "|".join(above) + r")(_\w+)?\b")
    text = Path(path).read_text()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        fail(f"{path} has no NETS section")
    nets = set()
    for entry in text[start:end].split("\n    - ")[1:]:
        name = entry.split(None, 1)[0].replace("\\[", "[").replace("\\]", "]")
        if pattern.search(entry):
            nets.add(name)
    return nets


def literal_name(literal):
    net, positive = literal
    return net if positive else f"!{net}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--released", required=True, help="routed netlist of the released level")
    parser.add_argument("--synth", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--changed", required=True, help="registers whose next state changed, one a line")
    parser.add_argument("--liberty", required=True, help="standard cell Liberty with the cells' functions")
    parser.add_argument("--out", required=True, help="rules, as JSON")
    parser.add_argument("--tcl", help="spare gates and new connections, as Tcl lists for the layout stage")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the released level")
    parser.add_argument("--top-layer", required=True, help="highest layer that the ECO may route on")
    parser.add_argument("--sdc", required=True, help="constraints with the design's fanout limit")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    old = Netlist(args.released, library)
    new = Netlist(args.synth, library)
    registers = [line.strip() for line in Path(args.changed).read_text().splitlines() if line.strip()]
    if not registers:
        fail("the list of changed registers is empty")

    # literals: every net of the released netlist, either polarity
    everything = list(old.gates) + [net for net in old.sources if not isinstance(old.sources[net], int)]
    old_order = old.cone(everything)
    depth = {}
    for net in old_order:
        if net in old.gates:
            kind, inputs, _ = old.gates[net]
            sources = inputs if kind == "buf" else inputs.values()
            depth[net] = 1 + max((depth.get(source, 0) for source in sources), default=0)
        else:
            depth[net] = 0

    # The ECO routes every net that it touches anew below the top layer, so a
    # net with wire above it can't be touched.
    held = upper_nets(args.def_file, args.top_layer)

    # A condition's nets each gain one load, so a net already at the fanout
    # limit can't be one.
    limit = re.search(r"^set_max_fanout\s+(\d+)", Path(args.sdc).read_text(), re.M)
    if not limit:
        fail(f"{args.sdc} sets no fanout limit")
    loads = {}
    for instance, (cell, pins) in old.instances.items():
        entry = library.get(cell)
        for pin, bits in pins.items():
            if entry is not None and entry["pins"].get(pin, (None, None))[0] == "output":
                continue
            for bit in bits:
                loads[bit] = loads.get(bit, 0) + 1
    for bit in old.outputs:
        loads[bit] = loads.get(bit, 0) + 1
    held |= {net for net, count in loads.items() if count >= int(limit.group(1))}

    rules = []
    for name in registers:
        patterns = Patterns(WIDTH, args.seed)
        old_data = old.register_data(name)
        new_data = new.register_data(name)
        if old_data in held and loads.get(old_data, 0) < int(limit.group(1)):
            fail(f"{name}: its data net {old_data} has wire above {args.top_layer}")
        old_cone = old.cone([old_data])
        new_cone = new.cone([new_data])
        declared = {}
        base = ["(set-logic QF_UF)"]
        old_names = smt_cone(old, old_cone, "o!", declared, base)
        new_names = smt_cone(new, new_cone, "n!", declared, base)
        old_symbol = old_names[old_data]
        new_symbol = new_names[new_data]

        # patterns where the next state differs, and their near neighbours
        model = solve(base, f"(not (= {old_symbol} {new_symbol}))", declared)
        if model is None:
            fail(f"{name}: its next state is the same in both netlists")
        for _ in range(8):
            patterns.add(model)
        seed = random.Random(args.seed)
        for _ in range(120):
            variant = {source: (not value if seed.random() < 0.15 else value) for source, value in model.items()}
            patterns.add(variant)

        rule = None
        tried = set()
        for round_number in range(MAX_ROUNDS):
            mask = patterns.mask
            values = simulate(old, old_order, patterns, mask)
            new_values = simulate(new, new_cone, patterns, mask)
            before = values[old_data]
            after = new_values[new_data]
            if after & ~before & mask == 0:
                kind, must_one, must_zero = "clear", before & ~after, before & after
            elif before & ~after & mask == 0:
                kind, must_one, must_zero = "set", after & ~before, ~before & ~after & mask
            else:
                fail(f"{name}: the new next state neither only clears nor only sets the old one")

            literals = []
            for net in old_order:
                if net == old_data or net in held or net.startswith("1'b"):
                    continue
                for positive in (True, False):
                    value = values[net] if positive else mask ^ values[net]
                    if value & must_one == must_one:
                        literals.append(((net, positive), value))
            candidates = []
            for literal, value in literals:
                if value & must_zero == 0:
                    candidates.append(([literal], depth[literal[0]]))
            if not candidates:
                literals.sort(key=lambda item: depth[item[0][0]])
                pool = literals[:3000]
                for index, (first, first_value) in enumerate(pool):
                    for second, second_value in pool[index + 1:]:
                        if first[0] == second[0]:
                            continue
                        if first_value & second_value & must_zero == 0:
                            candidates.append(([first, second], depth[first[0]] + depth[second[0]] + 1))
            candidates = [item for item in candidates if tuple(map(tuple, item[0])) not in tried]
            if not candidates:
                fail(f"{name}: no condition of one or two existing nets fits ({kind})")
            candidates.sort(key=lambda item: (len(item[0]), item[1], [not positive for _, positive in item[0]],
                                              [net for net, _ in item[0]]))
            condition, _ = candidates[0]
            tried.add(tuple(map(tuple, condition)))

            # proof over the cones of the data and of the condition's nets
            lines = list(base)
            check_declared = dict(declared)
            condition_names = smt_cone(old, old.cone([net for net, _ in condition]), "o!", check_declared, lines,
                                       dict(old_names))
            terms = [condition_names[net] if positive else f"(not {condition_names[net]})" for net, positive in condition]
            condition_symbol = terms[0] if len(terms) == 1 else f"(and {' '.join(terms)})"
            if kind == "clear":
                rewritten = f"(and {old_symbol} (not {condition_symbol}))"
            else:
                rewritten = f"(or {old_symbol} {condition_symbol})"
            counterexample = solve(lines, f"(not (= {new_symbol} {rewritten}))", check_declared)
            if counterexample is None:
                rule = {
                    "register": name,
                    "kind": kind,
                    "data": old_data,
                    "condition": [{"net": net, "positive": positive} for net, positive in condition],
                    "rounds": round_number + 1,
                    "proof": "unsat",
                }
                break
            patterns.add(counterexample)
        if rule is None:
            fail(f"{name}: no rule proved in {MAX_ROUNDS} rounds")
        print(f"{name}: {rule['kind']} when {' and '.join(literal_name((c['net'], c['positive'])) for c in rule['condition'])}"
              f" (data {old_data}, {rule['rounds']} rounds)")
        rules.append(rule)

    gates, connections = spare_gates(rules)
    for gate in gates:
        pins = ", ".join(f"{pin}={net}" for pin, net in gate["inputs"].items())
        print(f"  {gate['cluster']}: {gate['kind']} {gate['name']} ({pins}) -> {gate['output']}")
    for connection in connections:
        print(f"  {connection['register']}/{connection['pin']} <- {connection['net']}")
    Path(args.out).write_text(json.dumps({"released": args.released, "synth": args.synth, "rules": rules,
                                          "gates": gates, "connections": connections}, indent=1) + "\n")
    if args.tcl:
        with open(args.tcl, "w") as handle:
            handle.write(f"# Spare gates of the ECO, written by scripts/eco_rules.py from {args.out}\n")
            handle.write("set eco_gates {\n")
            for gate in gates:
                pins = " ".join(f"{pin} {{{net}}}" for pin, net in gate["inputs"].items())
                anchors = " ".join(f"{{{anchor}}}" for anchor in gate["anchors"])
                handle.write(f"    {{{gate['name']} {gate['cluster']} {gate['kind']} {{{pins}}} {{{anchors}}}}}\n")
            handle.write("}\nset eco_connections {\n")
            for connection in connections:
                handle.write(f"    {{{{{connection['register']}}} {connection['pin']} {{{connection['old']}}} {connection['net']}}}\n")
            handle.write("}\n")


if __name__ == "__main__":
    main()
