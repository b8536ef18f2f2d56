#!/usr/bin/env python3
"""Power of both levels by unit and group, and how often each register loads a new value."""

import argparse
import csv
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

LANES = 4
LANE_INSTANCES = tuple(f"u_lane{lane}" for lane in range(LANES))
DUT = "fal_tb.dut"

# Units of registers, SRAMs and clock gates by instance name, first match.
# Every register must match one.
UNITS = {
    "fal_lane": [
        ("table", r"^u_table\."),
        ("converters, current", r"^g_pixel\[\d+\]\.u_current\."),
        ("converters, previous", r"^g_pixel\[\d+\]\.u_previous\."),
        ("L1 and L5 registers", r"^(data_l1|valid_l1|sof_l1|eof_l1|sol_l1|eol_l1|marker_delay|lum_[a-z]+)\b"),
        ("configuration registers", r"^(last_beat|last_line|delta_min|dark_max|table_write|table_index|table_entry|u_config_gate)\b"),
        ("classify", r"^u_classify\."),
        ("geometry", r"^u_geometry\."),
        ("cell counts", r"^u_cells\."),
        ("spare cells", r"^spare_"),
    ],
    "fal_top": [
        ("synchronizers", r"(^|\.)u_sync_"),
        ("registers and APB", r"^u_(regs|apb)\."),
        ("ring banks", r"^u_measure\.u_ring\.g_bank\["),
        ("ring queue", r"^u_measure\.u_ring\.u_queue\."),
        ("ring fetch", r"^u_measure\.u_ring\.(u_fetch\.|track_)"),
        ("ring operands", r"^u_measure\.u_ring\.(above|upper|left|corner|combine)\b"),
        ("window", r"^u_measure\.u_window\."),
        ("max tracking", r"^u_measure\.u_max_"),
        ("flash", r"^u_measure\.u_flash\."),
        ("measure control", r"^u_measure\."),
        ("luminance output", r"^out_"),
        ("lanes", r"^u_lane\d+$"),
        ("spare cells", r"^spare_"),
    ],
}

# Cones that reach no register's data pin, and the top's cells that feed the
# lanes, are given to these.
LANE_INPUTS = "lane inputs"
SCAN_CHAIN = "scan chain"
SCAN_ENABLE = "scan enable"
RESET = "reset"
PORTS = "ports"
PHYSICAL = "fill and diodes"
OTHER_UNITS = {"fal_lane": [SCAN_CHAIN, SCAN_ENABLE, RESET, PORTS, PHYSICAL],
               "fal_top": [LANE_INPUTS, SCAN_CHAIN, SCAN_ENABLE, RESET, PORTS, PHYSICAL]}

# Pins of registers and of the lane block by what they carry
PIN_CLASS = {"SCD": SCAN_CHAIN, "scan_in": SCAN_CHAIN, "SCE": SCAN_ENABLE, "scan_en": SCAN_ENABLE,
             "test_mode": SCAN_ENABLE, "RESET_B": RESET, "SET_B": RESET, "rst_n": RESET}

# Buffers that the layout flow inserts, by instance name prefix. Any other
# cell that is not a register, SRAM or part of a clock tree is logic.
REPAIR_PREFIXES = ("fanout", "load_slew", "rebuffer", "hold", "max_cap", "max_length", "input", "output",
                   "port_buffer", "crossing", "scan_out_buffer", "split")

LEVEL_NAMES = (("fal_lane, one lane (mean of four)", "fal_lane"), ("fal_top, own cells", "fal_top"))

GROUPS = ["clock tree", "registers, clock pin", "registers, data", "registers, internal", "register outputs",
          "logic"] + [f"buffers, {prefix}" for prefix in REPAIR_PREFIXES] + ["SRAMs", "leakage"]

# Register enables in the RTL (an if around the assignment), by register
# group. Names are under the register's own scope, {index} is the word's
# array index, and | binds looser than &.
ENABLES = {
    "fal_lane": {
        "u_table.g_entry[*].stored": "selected",
        "u_geometry.open": "held",
        "u_geometry.error": "held",
        "u_geometry.in_line": "held",
        "u_geometry.beat_count": "held",
        "u_geometry.column_count": "held",
        "u_geometry.line_count": "held",
        "u_geometry.row_count": "held",
        "u_cells.line_increase": "count_l5",
        "u_cells.line_decrease": "count_l5",
        "u_cells.stored_increase": "read_l6",
        "u_cells.stored_decrease": "read_l6",
        "u_cells.total_increase": "done_l6",
        "u_cells.total_decrease": "done_l6",
        "u_cells.write_column": "done_l6",
        "u_cells.cnt_inc": "send",
        "u_cells.cnt_dec": "send",
    },
    "fal_top": {
        "u_measure.open": "in_sof | in_eof | finish",
        "u_measure.measure": "in_sof | in_eof | finish",
        "u_measure.u_window.row": "start | cell_valid",
        "u_measure.u_window.column": "start | cell_valid",
        "u_measure.u_window.prefix_increase": "sum_valid",
        "u_measure.u_window.prefix_decrease": "sum_valid",
        "u_measure.u_ring.g_bank[*].u_bank.buffer_address": "write_request",
        "u_measure.u_ring.g_bank[*].u_bank.buffer_data": "write_request",
        "u_measure.u_ring.g_bank[*].u_bank.hold_data": "capture_valid",
        "u_measure.u_ring.above": "track_valid[3] & !track_second[3]",
        "u_measure.u_ring.left": "track_valid[3] & !track_second[3]",
        "u_measure.u_ring.upper": "track_valid[3] & track_second[3]",
        "u_measure.u_ring.corner": "track_valid[3] & track_second[3]",
        # four entries in one packed word, one of which loads at a push
        "u_measure.u_ring.u_queue.above": "push",
        "u_measure.u_ring.u_queue.partial": "push",
        "u_measure.u_ring.u_fetch.row": "start | phase_b",
        "u_measure.u_ring.u_fetch.column": "start | phase_b",
        "u_measure.u_max_increase.max_area": "clear | valid",
        "u_measure.u_max_increase.max_x": "clear | valid",
        "u_measure.u_max_increase.max_y": "clear | valid",
        "u_measure.u_max_decrease.max_area": "clear | valid",
        "u_measure.u_max_decrease.max_x": "clear | valid",
        "u_measure.u_max_decrease.max_y": "clear | valid",
        "u_measure.u_flash.history": "done | silent",
        "u_measure.u_flash.frame": "done",
        "u_measure.u_flash.stored": "done & change",
        "u_measure.u_flash.stored_decrease": "done & change",
        "u_measure.u_flash.open": "done & change",
        "u_measure.u_flash.record_tag": "done",
        "u_measure.u_flash.record_body": "done",
        "u_measure.u_flash.count_tag": "record_valid",
        "u_measure.u_flash.count_body": "record_valid",
        "u_measure.u_flash.group_count[*]": "record_valid",
        "u_regs.address": "capture",
        "u_regs.write": "capture",
        "u_regs.data": "capture",
        "u_regs.response_error": "serve",
        "u_regs.response_value": "serve",
        "u_regs.cfg_enable": "apply & hit_ctrl",
        "u_regs.cfg_cell_w": "apply & hit_geom",
        "u_regs.cfg_cell_h": "apply & hit_geom",
        "u_regs.cfg_delta_min": "apply & hit_thresh",
        "u_regs.cfg_dark_max": "apply & hit_thresh",
        "u_regs.cfg_area_min": "apply & hit_area",
        "u_regs.cfg_frame_rate": "apply & hit_rate",
        "u_regs.table_break": "apply & hit_break",
        "u_regs.cfg_tab_index": "apply & hit_table",
        "u_regs.cfg_tab_entry": "apply & hit_table",
        "u_regs.violated": "clear | counted",
        "u_regs.viol_count": "clear | counted",
        "u_apb.request_address": "start",
        "u_apb.request_write": "start",
        "u_apb.request_data": "start",
    },
}
PCLK_GROUPS = re.compile(r"^(u_apb\.|u_sync_reset_pclk\.)")


class Failure(Exception):
    pass


def need_file(path, what):
    path = Path(path)
    if not path.is_file():
        raise Failure(f"{what} {path} is missing")
    return path


def unit_of(level, name):
    for unit, pattern in UNITS[level]:
        if re.search(pattern, name):
            return unit
    return None


def register_group(name):
    """RTL register of a register instance: no bit index, generate and array indices as [*]."""
    base = re.sub(r"\[\d+\]$", "", name.split("$")[0])
    return re.sub(r"\[\d+\]", "[*]", base)


def instance_group(name):
    return re.sub(r"\[\d+\]", "[*]", name)


# Liberty: pin directions, clock pins and what kind of cell each is

def read_liberty(paths, blocks=()):
    cells = {}
    for path in paths:
        path = need_file(path, "Liberty file")
        cell = None
        depth = 0
        cell_depth = pin_depth = None
        pin = None
        for line in path.read_text(errors="replace").splitlines():
            text = line.split("/*")[0]
            match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', text)
            if match and cell is None:
                cell = {"pins": {}, "clock_pins": set(), "sequential": False, "clock_gate": False,
                        "memory": False, "functions": {}, "block": match.group(1) in blocks}
                cells[match.group(1)] = cell
                cell_depth = depth
            elif cell is not None:
                match = re.match(r'\s*(pin|bus)\s*\(\s*"?([^")]+?)"?\s*\)', text)
                if match and pin is None and "[" not in match.group(2):
                    pin = match.group(2)
                    pin_depth = depth
                elif pin is not None:
                    match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', text)
                    if match and depth == pin_depth + 1:
                        cell["pins"][pin] = match.group(1)
                    if re.match(r'\s*clock\s*:\s*"?true"?', text) and depth == pin_depth + 1:
                        cell["clock_pins"].add(pin)
                    match = re.match(r'\s*function\s*:\s*"([^"]*)"', text)
                    if match and depth == pin_depth + 1:
                        cell["functions"][pin] = match.group(1)
                if re.match(r"\s*(ff|latch|ff_bank|latch_bank)\s*\(", text):
                    cell["sequential"] = True
                if "clock_gating_integrated_cell" in text:
                    cell["clock_gate"] = True
                if re.match(r"\s*memory\s*\(", text):
                    cell["memory"] = True
            depth += text.count("{") - text.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    if not cells:
        raise Failure("no cells in the Liberty files")
    for cell in cells.values():
        cell["kind"] = cell_kind(cell)
    return cells


def cell_kind(cell):
    if cell["block"]:
        return "block"
    if cell["memory"]:
        return "sram"
    if cell["clock_gate"]:
        return "clock gate"
    if cell["sequential"]:
        return "register"
    inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
    outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
    if not outputs:
        return "physical"
    if not inputs:
        return "tie"
    if len(inputs) == 1 and len(outputs) == 1:
        function = cell["functions"].get(outputs[0], "").replace(" ", "")
        if function in (inputs[0], f"!{inputs[0]}", f"({inputs[0]})'", f"{inputs[0]}'", f"!({inputs[0]})"):
            return "buffer"
    return "logic"


# Structural netlist of one level

NETLIST_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def read_netlist(path):
    path = need_file(path, "netlist")
    tokens = NETLIST_TOKEN.findall(re.sub(r"//[^\n]*|/\*.*?\*/", " ", path.read_text(), flags=re.S))
    ports = {}
    instances = {}
    position = 0

    def plain(token):
        return token[1:] if token.startswith("\\") else token

    def net_reference():
        nonlocal position
        name = plain(tokens[position])
        position += 1
        if position + 2 < len(tokens) and tokens[position] == "[" and tokens[position + 2] == "]":
            name += f"[{tokens[position + 1]}]"
            position += 3
        return name

    while position < len(tokens) and tokens[position] != "module":
        position += 1
    if position == len(tokens):
        raise Failure(f"{path} has no module")
    module = tokens[position + 1]
    while tokens[position] != ";":
        position += 1
    position += 1
    while position < len(tokens):
        word = tokens[position]
        if word == "endmodule":
            break
        if word in ("input", "output", "inout", "wire"):
            position += 1
            width = None
            if tokens[position] == "[":
                high, low = int(tokens[position + 1]), int(tokens[position + 3])
                width = range(min(high, low), max(high, low) + 1)
                position += 5
            while tokens[position] != ";":
                if tokens[position] != ",":
                    name = plain(tokens[position])
                    if word != "wire":
                        for bit in (width if width is not None else [None]):
                            ports[name if bit is None else f"{name}[{bit}]"] = word
                position += 1
            position += 1
            continue
        master = word
        name = plain(tokens[position + 1])
        if tokens[position + 2] != "(":
            raise Failure(f"{path}: cannot read the statement at {master} {name}")
        position += 3
        pins = {}
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != ".":
                raise Failure(f"{path}: instance {name} has a connection that is not by name")
            pin = tokens[position + 1]
            position += 3
            nets = []
            if tokens[position] == "{":
                position += 1
                while tokens[position] != "}":
                    if tokens[position] == ",":
                        position += 1
                    else:
                        nets.append(net_reference())
                position += 1
            elif tokens[position] != ")":
                nets.append(net_reference())
            if tokens[position] != ")":
                raise Failure(f"{path}: instance {name} pin {pin} is not closed")
            position += 1
            pins[pin] = nets
        position += 1
        if tokens[position] != ";":
            raise Failure(f"{path}: instance {name} is not closed")
        position += 1
        instances[name] = (master, pins)
    if not instances:
        raise Failure(f"{path} has no instances")
    return module, ports, instances


class Design:
    """One level's netlist with its cells' kinds, the units and groups of its instances."""

    def __init__(self, level, netlist, liberty):
        self.level = level
        self.module, self.ports, instances = read_netlist(netlist)
        self.master = {}
        self.kind = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        missing = sorted({master for master, _ in instances.values() if master not in liberty})
        if missing:
            raise Failure(f"{netlist}: no Liberty for {', '.join(missing[:5])}")
        for name, (master, pins) in instances.items():
            cell = liberty[master]
            self.master[name] = master
            self.kind[name] = cell["kind"]
            for pin, nets in pins.items():
                if pin not in cell["pins"]:
                    raise Failure(f"{netlist}: {master} has no pin {pin} (instance {name})")
                for net in nets:
                    if cell["pins"][pin] == "output":
                        self.drivers[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))
        self.pins = {name: pins for name, (_, pins) in instances.items()}
        self.liberty = liberty
        self.classify()

    def inputs(self, name):
        cell = self.liberty[self.master[name]]
        return [(pin, net) for pin, nets in self.pins[name].items() if cell["pins"][pin] != "output" for net in nets]

    def outputs(self, name):
        cell = self.liberty[self.master[name]]
        return [net for pin, nets in self.pins[name].items() if cell["pins"][pin] == "output" for net in nets]

    def classify(self):
        # clock tree: buffers and clock gates that lead to a clock pin
        self.clock_tree = set()
        for name, kind in self.kind.items():
            if kind not in ("register", "sram", "block", "clock gate"):
                continue
            clock_pins = self.liberty[self.master[name]]["clock_pins"]
            for pin in clock_pins & set(self.pins[name]):
                for net in self.pins[name][pin]:
                    self.trace_clock(net)

        # units and groups of registers, SRAMs, clock gates and blocks
        self.group = {}
        self.group_unit = {}
        for name, kind in self.kind.items():
            if kind == "register":
                self.group[name] = register_group(name)
            elif kind in ("sram", "clock gate", "block"):
                self.group[name] = instance_group(name)
            else:
                continue
            unit = unit_of(self.level, name)
            if unit is None:
                raise Failure(f"{self.level}: {kind} {name} matches no unit")
            self.group_unit[self.group[name]] = unit
        for unit in OTHER_UNITS[self.level]:
            self.group_unit[unit] = unit

        # clock tree cells are shared out by the clock pins below them
        self.clock_share = {}
        for name in self.clock_tree:
            self.clock_sinks(name)

        # Every other cell is shared out among the register groups whose data
        # pins its fan-out cone reaches, by the number of pins. A cone that
        # reaches only output ports goes by its fan-in cone, and one that
        # reaches no data pin at all to the scan or reset pins it feeds.
        self.share = {name: {group: 1.0} for name, group in self.group.items()}
        self.share.update(self.clock_share)
        self.endpoints = []
        reach = self.cone_bits(forward=True)
        fanin = self.cone_bits(forward=False)
        for name, kind in self.kind.items():
            if name in self.share:
                continue
            if kind == "physical":
                self.share[name] = {PHYSICAL: 1.0}
                continue
            self.share[name] = (self.shares(reach[name], data_only=True) or self.shares(fanin[name], data_only=True)
                                or self.shares(reach[name], data_only=False) or {PORTS: 1.0})

    def trace_clock(self, net):
        while net in self.drivers:
            name, _ = self.drivers[net]
            kind = self.kind[name]
            if kind == "clock gate":
                pins = self.liberty[self.master[name]]["clock_pins"]
            elif kind == "buffer":
                pins = [pin for pin, _ in self.inputs(name)]
            else:
                return
            if name in self.clock_tree:
                return
            self.clock_tree.add(name)
            nets = [net for pin, net in self.inputs(name) if pin in pins]
            if len(nets) != 1:
                raise Failure(f"{self.level}: clock cell {name} has {len(nets)} clock inputs")
            net = nets[0]

    def clock_sinks(self, root):
        """Shares of a clock cell by the clock pins below it, a clock gate counting as one pin of its own groups."""
        if root in self.clock_share:
            return self.clock_share[root]
        sinks = Counter()
        stack = [root]
        while stack:
            name = stack.pop()
            for net in self.outputs(name):
                for load, pin in self.loads.get(net, []):
                    if load in self.clock_tree and self.kind[load] == "clock gate":
                        for group, share in self.clock_sinks(load).items():
                            sinks[group] += share
                    elif load in self.clock_tree:
                        stack.append(load)
                    elif pin in self.liberty[self.master[load]]["clock_pins"] and load in self.group:
                        sinks[self.group[load]] += 1
        if not sinks:
            raise Failure(f"{self.level}: clock cell {root} reaches no clock pin")
        total = sum(sinks.values())
        self.clock_share[root] = {group: count / total for group, count in sinks.items()}
        return self.clock_share[root]

    def endpoint(self, kind, group):
        self.endpoints.append((kind, group))
        return 1 << (len(self.endpoints) - 1)

    def cone_bits(self, forward):
        """Endpoints (forward) or start points (backward) of each cell's cone, as bit sets."""
        terminal = {}

        def pin_class(name, pin):
            kind = self.kind[name]
            if kind == "block":
                return PIN_CLASS.get(re.sub(r"\[\d+\]$", "", pin), "data")
            if kind == "clock gate":
                return SCAN_ENABLE if pin == "SCE" else "data"
            return PIN_CLASS.get(pin, "data")

        def is_cone_cell(name):
            return name not in self.group and name not in self.clock_tree and self.kind[name] != "physical"

        def terminal_bits(name, pin):
            key = (name, pin)
            if key not in terminal:
                if self.kind[name] == "block":
                    group = self.group[name] if not forward else LANE_INPUTS
                else:
                    group = self.group[name]
                kind = pin_class(name, pin) if forward else "data"
                terminal[key] = self.endpoint(kind, group)
            return terminal[key]

        def neighbours(name):
            if forward:
                for net in self.outputs(name):
                    for load, pin in self.loads.get(net, []):
                        yield load, pin
                    if net in self.ports and self.ports[net] == "output":
                        yield None, net
            else:
                for _, net in self.inputs(name):
                    if net in self.drivers:
                        yield self.drivers[net]
                    elif net in self.ports:
                        yield None, net

        port_bits = {}
        bits = {}
        for start in self.kind:
            if not is_cone_cell(start) or start in bits:
                continue
            stack = [(start, False)]
            while stack:
                name, expanded = stack.pop()
                if name in bits:
                    continue
                if not expanded:
                    stack.append((name, True))
                    for other, _ in neighbours(name):
                        if other is not None and is_cone_cell(other) and other not in bits:
                            stack.append((other, False))
                    continue
                value = 0
                for other, pin in neighbours(name):
                    if other is None:
                        if pin not in port_bits:
                            port_bits[pin] = self.endpoint("port", PORTS)
                        value |= port_bits[pin]
                    elif is_cone_cell(other):
                        if other not in bits:
                            raise Failure(f"{self.level}: combinational loop through {name} and {other}")
                        value |= bits[other]
                    elif other in self.clock_tree:
                        continue
                    elif other in self.group:
                        clock_pin = pin in self.liberty[self.master[other]]["clock_pins"]
                        if forward and clock_pin:
                            continue
                        value |= terminal_bits(other, pin)
                bits[name] = value
        return bits

    def shares(self, bits, data_only):
        counts = Counter()
        while bits:
            low = bits & -bits
            kind, group = self.endpoints[low.bit_length() - 1]
            bits ^= low
            if kind == "port":
                continue
            if data_only and kind != "data":
                continue
            counts[group if kind == "data" else kind] += 1
        total = sum(counts.values())
        return {group: count / total for group, count in counts.items()}

    def power_group(self, name):
        kind = self.kind[name]
        if name in self.clock_tree:
            return "clock tree"
        if kind == "sram":
            return "SRAMs"
        if kind == "buffer":
            match = re.match(r"([a-z_]+?)_?\d+$", name)
            if match and match.group(1) in REPAIR_PREFIXES:
                return f"buffers, {match.group(1)}"
        return "logic"


# Power reports

def read_instance_power(path):
    """Internal, switching and leakage power of every instance in W, from a report of the timing engines."""
    path = need_file(path, "instance power report")
    powers = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) != 5:
            continue
        try:
            values = [float(word) for word in words[:4]]
        except ValueError:
            continue
        powers[re.sub(r"\\(.)", r"\1", words[4])] = values[:3]
    if not powers:
        raise Failure(f"{path} lists no instances")
    return powers


def read_signoff_power(path):
    path = need_file(path, "sign-off instance power")
    powers = {}
    with open(path) as handle:
        rows = csv.DictReader(handle, delimiter="\t")
        if rows.fieldnames != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Failure(f"{path} has the columns {rows.fieldnames}")
        for row in rows:
            powers[row["instance"]] = [float(row["internal_w"]), float(row["switching_w"]), float(row["leakage_w"])]
    if not powers:
        raise Failure(f"{path} lists no instances")
    return powers


def signoff_figure(path):
    path = need_file(path, "sign-off report")
    return json.loads(path.read_text())["checks"]["power"]["figures"]["power_mw"]["value"]


def same_instances(design, powers, source):
    missing = [name for name in design.kind if name not in powers]
    extra = [name for name in powers if name not in design.kind]
    if missing or extra:
        raise Failure(f"{source}: {len(missing)} instances of the netlist missing (first {missing[:1]}), "
                      f"{len(extra)} not in it (first {extra[:1]})")


class Reading:
    """One engine's power of one level instance, in mW by unit, group and register group."""

    def __init__(self, design, powers, held=None):
        self.by = defaultdict(float)
        self.register = defaultdict(lambda: defaultdict(float))
        self.clock_pin = defaultdict(float)
        self.total = 0.0
        for name, (internal, switching, leakage) in powers.items():
            internal, switching, leakage = internal * 1e3, switching * 1e3, leakage * 1e3
            self.total += internal + switching + leakage
            kind = design.kind[name]
            if kind == "block":
                # A lane's power at the top is the switching of the top's
                # wires on its outputs, which its own output registers drive.
                parts = [("register outputs", internal + switching)]
                part = "registers"
            elif kind == "register":
                clock = held[name][0] * 1e3 if held is not None else None
                parts = [("register outputs", switching)]
                if clock is None:
                    parts.append(("registers, internal", internal))
                else:
                    parts += [("registers, clock pin", clock), ("registers, data", internal - clock)]
                    self.clock_pin[design.group[name]] += clock
                part = "registers"
            else:
                parts = [(design.power_group(name), internal + switching)]
                part = {"clock tree": "clock tree", "SRAMs": "SRAM"}.get(parts[0][0], "logic")
            parts.append(("leakage", leakage))
            for group, share in design.share[name].items():
                unit = design.group_unit[group]
                for power_group, value in parts:
                    self.by[(unit, power_group)] += share * value
                self.register[group][part] += share * (internal + switching + leakage)
        if abs(sum(self.by.values()) - self.total) > 1e-6:
            raise Failure(f"{design.level}: units and groups add up to {sum(self.by.values()):.6f} mW "
                          f"of {self.total:.6f} mW")


def mean_reading(readings):
    mean = Reading.__new__(Reading)
    mean.by = defaultdict(float)
    mean.register = defaultdict(lambda: defaultdict(float))
    mean.clock_pin = defaultdict(float)
    mean.total = sum(reading.total for reading in readings) / len(readings)
    for reading in readings:
        for group, value in reading.clock_pin.items():
            mean.clock_pin[group] += value / len(readings)
        for key, value in reading.by.items():
            mean.by[key] += value / len(readings)
        for group, parts in reading.register.items():
            for part, value in parts.items():
                mean.register[group][part] += value / len(readings)
    return mean


def breakdown(arguments):
    liberty = read_liberty(arguments.liberty + arguments.block_liberty,
                           blocks={Path(path).name.split("_typ")[0] for path in arguments.block_liberty})
    designs = {"fal_lane": Design("fal_lane", arguments.lane_netlist, liberty),
               "fal_top": Design("fal_top", arguments.top_netlist, liberty)}
    for level, design in designs.items():
        print(f"{level}: {len(design.kind)} instances, {len(design.clock_tree)} in clock trees, "
              f"{sum(kind == 'register' for kind in design.kind.values())} registers")

    signoff = {}
    for item in arguments.signoff:
        run, lane_tsv, top_tsv, lane_json, top_json = item.split(",")
        signoff[run] = (lane_tsv, top_tsv, signoff_figure(lane_json), signoff_figure(top_json))

    readings = {}
    for item in arguments.run:
        run, lane_folder, top_folder = item.split(",")
        lane_folder, top_folder = Path(lane_folder), Path(top_folder)
        for engine, folder in (("layout tool", None), ("open engine", "open_engine")):
            held_folder = "layout_tool" if folder is None else folder
            lanes = []
            for lane in LANE_INSTANCES:
                powers = read_instance_power(lane_folder / (folder or "") / lane / "instance_power.rpt")
                same_instances(designs["fal_lane"], powers, lane_folder / (folder or "") / lane)
                held = read_instance_power(lane_folder / "register_clock" / held_folder / lane / "instance_power.rpt")
                same_instances(designs["fal_lane"], held, lane_folder / "register_clock" / held_folder / lane)
                lanes.append(Reading(designs["fal_lane"], powers, held))
            powers = read_instance_power(top_folder / (folder or "") / "instance_power.rpt")
            same_instances(designs["fal_top"], powers, top_folder / (folder or ""))
            held = read_instance_power(top_folder / "register_clock" / held_folder / "instance_power.rpt")
            same_instances(designs["fal_top"], held, top_folder / "register_clock" / held_folder)
            readings[(run, engine)] = {"lanes": lanes, "top": Reading(designs["fal_top"], powers, held)}
        if run in signoff:
            lane_tsv, top_tsv, lane_mw, top_mw = signoff[run]
            powers = read_signoff_power(lane_tsv)
            same_instances(designs["fal_lane"], powers, lane_tsv)
            lane = Reading(designs["fal_lane"], powers)
            powers = read_signoff_power(top_tsv)
            same_instances(designs["fal_top"], powers, top_tsv)
            readings[(run, "sign-off")] = {"lanes": [lane] * LANES, "top": Reading(designs["fal_top"], powers),
                                           "figures": (lane_mw, top_mw)}

    loads = {}
    for item in arguments.loads:
        run, path = item.split("=", 1)
        loads[run] = json.loads(need_file(path, "load counts").read_text())

    report = Report(designs, readings, loads)
    Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.report).write_text(report.text())
    Path(arguments.report).with_suffix(".json").write_text(json.dumps(report.data, indent=1) + "\n")
    print(report.summary, end="")


class Report:
    def __init__(self, designs, readings, loads):
        self.designs = designs
        self.readings = readings
        self.loads = loads
        self.columns = list(readings)
        self.levels = {}
        for column, parts in readings.items():
            lane = mean_reading(parts["lanes"])
            top = parts["top"]
            whole = Reading.__new__(Reading)
            whole.by = defaultdict(float)
            whole.total = top.total + sum(reading.total for reading in parts["lanes"])
            for (unit, group), value in top.by.items():
                whole.by[(unit, group)] += value
            for reading in parts["lanes"]:
                for (unit, group), value in reading.by.items():
                    whole.by[("lanes", group)] += value
            self.levels.setdefault("fal_lane, one lane (mean of four)", {})[column] = lane
            self.levels.setdefault("fal_top, own cells", {})[column] = top
            self.levels.setdefault("fal_top with its lanes", {})[column] = whole
        self.data = {"columns": [list(column) for column in self.columns], "levels": {}, "registers": {}}
        self.summary = ""

    def heading(self, column):
        return f"{column[0]} / {column[1]}"

    def table(self, title, rows, values):
        width = max([len(row) for row in rows] + [28])
        lines = [title, "",
                 " " * width + "".join(f"{self.short(column):>15s}" for column in self.columns),
                 "-" * (width + 15 * len(self.columns))]
        for row in rows:
            cells = [values(row, column) for column in self.columns]
            if all(abs(cell) < 5e-4 for cell in cells):
                continue
            lines.append(f"{row:{width}s}" + "".join(f"{cell:15.3f}" for cell in cells))
        return lines + [""]

    @staticmethod
    def short(column):
        engine = {"layout tool": "tool", "open engine": "open", "sign-off": "signoff"}[column[1]]
        run = {"bench_workload": "bench", "peak_2160p": "2160p"}.get(column[0], column[0])
        return f"{run}/{engine}"

    def text(self):
        lines = ["Power by unit and group (mW), at the typical corner",
                 "Columns: workload run / reading (tool = layout tool, open = open timing engine, signoff = "
                 "the sign-off command's own per-instance power)", ""]
        for level, columns in self.levels.items():
            design_level = "fal_lane" if level.startswith("fal_lane") else "fal_top"
            units = [unit for unit, _ in UNITS[design_level]] + OTHER_UNITS[design_level]
            lines += self.table(f"{level}: by unit", units,
                                lambda unit, column: sum(v for (u, _), v in columns[column].by.items() if u == unit))
            lines += self.table(f"{level}: by group", GROUPS,
                                lambda group, column: sum(v for (_, g), v in columns[column].by.items() if g == group))
            lines.append(f"{'total':28s}" + "".join(f"{columns[column].total:15.3f}" for column in self.columns))
            lines.append("")
            self.data["levels"][level] = {
                self.heading(column): {"total_mw": columns[column].total,
                                       "by": {f"{u}|{g}": v for (u, g), v in columns[column].by.items()}}
                for column in self.columns}
            for column in self.columns:
                lines += self.matrix(level, units, columns[column], column)

        lines += self.reconciliation()
        lines += self.registers()
        return "\n".join(lines) + "\n"

    def matrix(self, level, units, reading, column):
        groups = [group for group in GROUPS if any(abs(v) > 5e-4 for (u, g), v in reading.by.items() if g == group)]
        names = {"clock tree": "clock", "registers, clock pin": "reg clk", "registers, data": "reg data",
                 "registers, internal": "reg int", "register outputs": "reg Q", "logic": "logic", "SRAMs": "SRAM",
                 "leakage": "leak"}
        labels = [names.get(group, group.replace("buffers, ", "")) for group in groups]
        lines = [f"{level}, {self.heading(column)}: unit by group", "",
                 f"{'':24s}" + "".join(f"{label[:9]:>10s}" for label in labels) + f"{'total':>10s}"]
        for unit in units:
            cells = [reading.by.get((unit, group), 0.0) for group in groups]
            if all(abs(cell) < 5e-4 for cell in cells):
                continue
            lines.append(f"{unit[:24]:24s}" + "".join(f"{cell:10.3f}" for cell in cells) + f"{sum(cells):10.3f}")
        return lines + [""]

    def reconciliation(self):
        lines = ["Top with its lanes against sign-off's figures", ""]
        for column, parts in self.readings.items():
            lane = sum(reading.total for reading in parts["lanes"]) / LANES
            whole = parts["top"].total + sum(reading.total for reading in parts["lanes"])
            lines.append(f"{self.heading(column):36s} lane {lane:7.3f} mW   top own {parts['top'].total:7.3f} mW   "
                         f"with lanes {whole:7.3f} mW")
        for column, parts in self.readings.items():
            if "figures" not in parts:
                continue
            lane_mw, top_mw = parts["figures"]
            lines.append("")
            lines.append(f"sign-off figures at {column[0]}: lane {lane_mw:.3f} mW, top with lanes {top_mw:.3f} mW")
            for other in self.columns:
                if other[0] != column[0]:
                    continue
                lane = sum(reading.total for reading in self.readings[other]["lanes"]) / LANES
                whole = self.readings[other]["top"].total + sum(r.total for r in self.readings[other]["lanes"])
                lines.append(f"  {self.heading(other):34s} lane {lane - lane_mw:+7.3f} mW "
                             f"({(lane / lane_mw - 1) * 100:+.1f}%)   with lanes {whole - top_mw:+7.3f} mW "
                             f"({(whole / top_mw - 1) * 100:+.1f}%)")
        return lines + [""]

    def registers(self):
        lines = ["Register groups: power of the registers, their share of the clock tree and of the logic",
                 "(mW), with the loads of a new value a clock cycle over all cycles and over active line",
                 "cycles (all/active)", ""]
        key = next(column for column in self.columns if column[1] == "open engine")
        for level, design_level in LEVEL_NAMES:
            design = self.designs[design_level]
            columns = self.levels[level]
            bits = Counter(design.group[name] for name, kind in design.kind.items() if kind == "register")
            groups = {group for reading in columns.values() for group in reading.register}
            order = sorted(groups, key=lambda group: -sum(columns[key].register[group].values()))
            self.data["registers"][design_level] = {}
            lines.append(f"{level}, ordered by {self.heading(key)}")
            lines.append(f"{'register group':52s}{'bits':>6s}"
                         + "".join(f"{self.short(column):>15s}" for column in self.columns)
                         + "".join(f"{run:>22s}" for run in self.loads))
            for group in order:
                # spare flops have no RTL, so no load counts
                missing = [run for run, counted in self.loads.items() if bits[group]
                           and group not in counted["groups"][design_level] and not group.startswith("spare_")]
                if missing:
                    raise Failure(f"no load counts of {design_level} {group} in the runs {', '.join(missing)}")
                entry = {"bits": bits[group], "unit": design.group_unit.get(group),
                         "power_mw": {self.heading(column): dict(columns[column].register[group])
                                      for column in self.columns},
                         "loads": {run: counted["groups"][design_level].get(group)
                                   for run, counted in self.loads.items()}}
                self.data["registers"][design_level][group] = entry
                text = f"{group[:52]:52s}{bits[group]:6d}" + "".join(
                    f"{sum(columns[column].register[group].values()):15.3f}" for column in self.columns)
                for counted in entry["loads"].values():
                    if counted is None:
                        text += " " * 22
                    else:
                        text += f"{counted['loads_all']:15.3f}/{counted['loads_active']:.3f}"
                lines.append(text)
            lines.append("")
        self.summary = self.top_groups(key)
        return lines + self.summary.splitlines() + [""] + self.unit_loads() + self.idle_clock(key)

    def unit_loads(self):
        lines = ["Loads by unit, weighted by register bits (all/active)", ""]
        for level in ("fal_lane", "fal_top"):
            lines.append(f"{level:34s}{'bits':>6s}" + "".join(f"{run:>22s}" for run in self.loads))
            entries = self.data["registers"][level]
            for unit, _ in UNITS[level]:
                groups = [group for group, entry in entries.items()
                          if entry["unit"] == unit and entry["bits"] and None not in entry["loads"].values()]
                bits = sum(entries[group]["bits"] for group in groups)
                if not bits:
                    continue
                text = f"  {unit:32s}{bits:6d}"
                for run in self.loads:
                    counted = [(entries[group]["bits"], entries[group]["loads"][run]) for group in groups]
                    rate_all = sum(b * c["loads_all"] for b, c in counted) / bits
                    rate_active = sum(b * c["loads_active"] for b, c in counted) / bits
                    text += f"{rate_all:15.3f}/{rate_active:.3f}"
                lines.append(text)
            lines.append("")
        return lines

    def idle_clock(self, key):
        """Clock power of each register group in the cycles in which it loads nothing new."""
        lines = ["Clock power of the registers' clock pins and their share of the clock tree in the cycles in",
                 "which the register keeps its value (mW, open engine / layout tool), in all register groups",
                 "and in those that load in fewer than one cycle in five", ""]
        for run in self.loads:
            engines = [(run, "open engine"), (run, "layout tool")]
            if any(column not in self.readings for column in engines):
                continue
            for name, level in LEVEL_NAMES:
                columns = self.levels[name]
                rows = []
                for group, entry in self.data["registers"][level].items():
                    counted = entry["loads"].get(run)
                    if not entry["bits"] or counted is None:
                        continue
                    keep = 1.0 - counted["loads_all"]
                    idle = [keep * (columns[column].clock_pin[group] + columns[column].register[group]["clock tree"])
                            for column in engines]
                    entry.setdefault("idle_clock_mw", {}).update(
                        {self.heading(column): value for column, value in zip(engines, idle)})
                    rows.append((idle, counted["loads_all"] < 0.2))
                every = [sum(row[0][index] for row in rows) for index in range(2)]
                rare = [sum(row[0][index] for row in rows if row[1]) for index in range(2)]
                lines.append(f"{run:16s}{level:10s} all groups {every[0]:7.3f} / {every[1]:7.3f}   "
                             f"loading under 0.2 a cycle {rare[0]:7.3f} / {rare[1]:7.3f}")
        lines.append("")

        run = key[0]
        tool = (run, "layout tool")
        lines.append(f"Largest at {run} (mW, open engine / layout tool)")
        for _, level in LEVEL_NAMES:
            entries = self.data["registers"][level]
            rows = sorted(((entry["idle_clock_mw"][self.heading(key)], entry["idle_clock_mw"][self.heading(tool)],
                            group) for group, entry in entries.items() if "idle_clock_mw" in entry), reverse=True)
            lines.append(level)
            for open_mw, tool_mw, group in rows[:20]:
                entry = self.data["registers"][level][group]
                counted = entry["loads"][run]
                enable = counted.get("enable")
                text = (f"  {group[:50]:50s}{entry['bits']:6d}{open_mw:8.3f}{tool_mw:8.3f}"
                        f"   loads {counted['loads_all']:.3f}")
                if enable:
                    text += f"   enable {enable['all']:.3f} ({enable['expression']})"
                lines.append(text)
            lines.append("")
        return lines

    def top_groups(self, key):
        lines = []
        tool = (key[0], "layout tool")
        for level in ("fal_lane", "fal_top"):
            entries = self.data["registers"][level]
            order = sorted(entries, key=lambda group: -sum(entries[group]["power_mw"][self.heading(key)].values()))
            order = order[:10]
            lines.append(f"{level}: ten largest groups at {key[0]}, mW in the open engine (registers + clock tree + "
                         f"logic) and the layout tool; loads a cycle, all/active")
            for group in order:
                parts = entries[group]["power_mw"][self.heading(key)]
                text = (f"  {group[:50]:50s}{sum(parts.values()):7.3f} ({parts.get('registers', 0):.3f} + "
                        f"{parts.get('clock tree', 0):.3f} + {parts.get('logic', 0) + parts.get('SRAM', 0):.3f})"
                        f"{sum(entries[group]['power_mw'][self.heading(tool)].values()):7.3f}")
                for run, counted in entries[group]["loads"].items():
                    if counted is not None:
                        text += f"  {run} {counted['loads_all']:.3f}/{counted['loads_active']:.3f}"
                lines.append(text)
            lines.append("")
        return "\n".join(lines)


# Register loads from an RTL run

class Expression:
    """An enable: terms joined by & within alternatives joined by |."""

    def __init__(self, text, scope, index, codes):
        self.text = text
        self.alternatives = []
        for alternative in text.split("|"):
            terms = []
            for term in alternative.split("&"):
                term = term.strip().replace("{index}", str(index))
                invert = term.startswith("!")
                term = term.lstrip("!")
                match = re.fullmatch(r"([\w$]+)(?:\[(\d+)\])?(?:==(\d+))?", term)
                if not match:
                    raise Failure(f"cannot read the enable {text}")
                signal = f"{scope}.{match.group(1)}"
                if signal not in codes:
                    raise Failure(f"the enable {text} names {signal}, which the VCD lacks")
                bit = int(match.group(2)) if match.group(2) else None
                value = int(match.group(3)) if match.group(3) else None
                terms.append((codes[signal], bit, value, invert))
            self.alternatives.append(terms)

    def __call__(self, state):
        for terms in self.alternatives:
            for code, bit, value, invert in terms:
                text = state.get(code, "x")
                if value is not None:
                    result = "x" not in text and "z" not in text and int(text, 2) == value
                else:
                    position = bit or 0
                    if position < len(text):
                        result = text[len(text) - 1 - position] == "1"
                    else:
                        result = False
                if result == invert:
                    break
            else:
                return True
        return False


def read_vcd_header(stream):
    scopes = []
    codes = {}
    timescale = None
    pending_timescale = False
    for line in stream:
        words = line.split()
        if not words:
            continue
        if pending_timescale:
            timescale = "".join(word for word in words if word != "$end")
            pending_timescale = False
        if words[0] == "$timescale":
            rest = [word for word in words[1:] if word != "$end"]
            if rest:
                timescale = "".join(rest)
            else:
                pending_timescale = True
        elif words[0] == "$scope":
            scopes.append(words[2])
        elif words[0] == "$upscope":
            scopes.pop()
        elif words[0] == "$var":
            if words[1] in ("parameter", "real", "event"):
                continue
            full = ".".join(scopes + [words[4]])
            codes[full] = words[3]
        elif words[0] == "$enddefinitions":
            break
    else:
        raise Failure("the VCD has no $enddefinitions")
    match = re.fullmatch(r"(\d+)(fs|ps|ns|us)", timescale or "")
    if not match:
        raise Failure(f"unknown VCD time scale {timescale}")
    tick_ns = int(match.group(1)) * {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}[match.group(2)]
    return codes, tick_ns


def loads(arguments):
    path = need_file(arguments.vcd, "VCD")
    stream = open(path, errors="replace")
    codes, tick_ns = read_vcd_header(stream)
    start_tick = arguments.from_ns / tick_ns

    # words of each register group, from the netlists' registers
    words = {}
    liberty = read_liberty(arguments.liberty)
    for level, netlist, scopes in (("fal_lane", arguments.lane_netlist, [f"{DUT}.{lane}" for lane in LANE_INSTANCES]),
                                   ("fal_top", arguments.top_netlist, [DUT])):
        _, _, instances = read_netlist(netlist)
        for name, (master, _) in instances.items():
            if master not in liberty or liberty[master]["kind"] != "register":
                continue
            # spare flops come with the layout and have no RTL variable
            if name.startswith("spare_"):
                continue
            group = register_group(name)
            base = name.split("$")[0]
            for scope in scopes:
                match = re.fullmatch(r"(.*)\[(\d+)\]", base)
                if match and f"{scope}.{match.group(1)}" in codes:
                    variable = f"{scope}.{match.group(1)}"
                elif f"{scope}.{base}" in codes:
                    variable = f"{scope}.{base}"
                else:
                    raise Failure(f"register {name} of {level} has no variable under {scope} in the VCD")
                entry = words.setdefault((level, group), {"variables": set(), "bits": 0, "level": level})
                entry["variables"].add(variable)
                entry["bits"] += 1

    clock = {"clk": codes.get(f"{DUT}.clk"), "pclk": codes.get(f"{DUT}.pclk")}
    in_valid = codes.get(f"{DUT}.in_valid")
    if None in clock.values() or in_valid is None:
        raise Failure("the VCD lacks clk, pclk or in_valid of the design")

    # counters of each variable, and the enables of each word
    variable_domain = {}
    watched = defaultdict(list)
    for (level, group), entry in words.items():
        domain = "pclk" if PCLK_GROUPS.match(group) else "clk"
        entry["domain"] = domain
        for variable in entry["variables"]:
            variable_domain[variable] = domain
            watched[codes[variable]].append(variable)
    counts = {variable: [0, 0, 0, 0] for variable in variable_domain}
    enables = []
    for (level, group), entry in words.items():
        text = ENABLES[level].get(group)
        if text is None:
            continue
        for variable in sorted(entry["variables"]):
            scope, _, leaf = variable.rpartition(".")
            match = re.fullmatch(r".*\[(\d+)\]", leaf)
            enables.append((entry["domain"], variable, Expression(text, scope, match.group(1) if match else "", codes)))
    enable_counts = {variable: [0, 0] for _, variable, _ in enables}
    unused = [f"{level} {group}" for level in ENABLES for group in ENABLES[level] if (level, group) not in words]
    if unused:
        raise Failure(f"enables of registers that the netlists lack: {', '.join(unused)}")

    state = {}
    edges = {"clk": [0, 0], "pclk": [0, 0]}
    needed = set(watched) | set(clock.values()) | {in_valid}
    for _, _, expression in enables:
        for terms in expression.alternatives:
            needed.update(code for code, _, _, _ in terms)
    pending = {}
    tick = 0
    section = False

    def settle():
        if tick >= start_tick:
            active = state.get(in_valid) == "1"
            rising = {domain: code in pending and state.get(code) == "0" and pending[code] == "1"
                      for domain, code in clock.items()}
            for domain, edge in rising.items():
                if edge:
                    edges[domain][0] += 1
                    edges[domain][1] += active
            if rising["clk"] or rising["pclk"]:
                for domain, variable, expression in enables:
                    if rising[domain] and expression(state):
                        enable_counts[variable][0] += 1
                        enable_counts[variable][1] += active
            for code, value in pending.items():
                if code not in watched:
                    continue
                old = state.get(code)
                if old is None or "x" in old or "z" in old or "x" in value or "z" in value:
                    continue
                toggles = bin(int(old, 2) ^ int(value, 2)).count("1")
                if not toggles:
                    continue
                for variable in watched[code]:
                    if rising[variable_domain[variable]]:
                        counter = counts[variable]
                        counter[0] += 1
                        counter[1] += active
                        counter[2] += toggles
                        counter[3] += toggles * active
        state.update(pending)
        pending.clear()

    for line in stream:
        first = line[:1]
        if first == "#":
            if pending:
                settle()
            tick = int(line[1:])
        elif first in "01xzXZ":
            code = line[1:].rstrip()
            if code in needed:
                if section:
                    state[code] = first.lower()
                else:
                    pending[code] = first.lower()
        elif first in "bB":
            value, code = line[1:].split()
            if code in needed:
                if section:
                    state[code] = value.lower()
                else:
                    pending[code] = value.lower()
        elif first == "$":
            word = line.split()[0]
            if word in ("$dumpvars", "$dumpon", "$dumpoff", "$dumpall"):
                section = "$end" not in line
            elif word == "$end":
                section = False
    if pending:
        settle()
    if edges["clk"][0] == 0:
        raise Failure(f"{path}: no clk edge after {arguments.from_ns} ns")

    result = {"vcd": str(path), "from_ns": arguments.from_ns, "note": arguments.note,
              "edges": {domain: {"all": values[0], "active": values[1]} for domain, values in edges.items()},
              "groups": {"fal_lane": {}, "fal_top": {}}}
    for (level, group), entry in sorted(words.items()):
        domain = entry["domain"]
        cycles, active_cycles = edges[domain]
        variables = sorted(entry["variables"])
        share = len(variables)
        loaded = [counts[variable] for variable in variables]
        record = {
            "words": share, "bits": entry["bits"] // (LANES if level == "fal_lane" else 1), "clock": domain,
            "loads_all": sum(c[0] for c in loaded) / share / max(cycles, 1),
            "loads_active": sum(c[1] for c in loaded) / share / max(active_cycles, 1),
            "toggles_all": sum(c[2] for c in loaded) / entry["bits"] / max(cycles, 1),
            "toggles_active": sum(c[3] for c in loaded) / entry["bits"] / max(active_cycles, 1),
        }
        if ENABLES[level].get(group):
            true = [enable_counts[variable] for variable in variables]
            record["enable"] = {"expression": ENABLES[level][group],
                                "all": sum(t[0] for t in true) / share / max(cycles, 1),
                                "active": sum(t[1] for t in true) / share / max(active_cycles, 1)}
        result["groups"][level][group] = record
    out = Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(json.dumps(result, indent=1) + "\n")
    text = loads_table(result)
    out.with_suffix(".rpt").write_text(text)
    print(f"{path}: {edges['clk'][0]} clk cycles from {arguments.from_ns} ns, {edges['clk'][1]} with in_valid high")


def loads_table(result):
    lines = [f"Register loads from {result['vcd']}, counted from {result['from_ns']} ns",
             f"clk cycles {result['edges']['clk']['all']} (active {result['edges']['clk']['active']}), "
             f"pclk cycles {result['edges']['pclk']['all']}", result["note"] or "", "",
             f"{'register group':56s}{'bits':>6s}{'loads all':>11s}{'active':>9s}{'toggles all':>13s}{'active':>9s}"
             f"{'enable all':>12s}{'active':>9s}  enable"]
    for level in ("fal_lane", "fal_top"):
        lines.append(level)
        for group, record in result["groups"][level].items():
            text = (f"  {group[:54]:54s}{record['bits']:6d}{record['loads_all']:11.4f}{record['loads_active']:9.4f}"
                    f"{record['toggles_all']:13.4f}{record['toggles_active']:9.4f}")
            if "enable" in record:
                text += (f"{record['enable']['all']:12.4f}{record['enable']['active']:9.4f}  "
                         f"{record['enable']['expression']}")
            lines.append(text)
        lines.append("")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("loads", help="loads of each register group in an RTL run")
    step.add_argument("vcd")
    step.add_argument("--lane-netlist", required=True)
    step.add_argument("--top-netlist", required=True)
    step.add_argument("--liberty", nargs="+", required=True)
    step.add_argument("--from-ns", type=float, default=0.0)
    step.add_argument("--note", default="")
    step.add_argument("--out", required=True)
    step = commands.add_parser("breakdown", help="power of both levels by unit and group")
    step.add_argument("--lane-netlist", required=True)
    step.add_argument("--top-netlist", required=True)
    step.add_argument("--liberty", nargs="+", required=True)
    step.add_argument("--block-liberty", nargs="+", required=True)
    step.add_argument("--run", action="append", required=True, metavar="NAME,LANE_RUN_FOLDER,TOP_RUN_FOLDER")
    step.add_argument("--signoff", action="append", default=[],
                      metavar="NAME,LANE_INSTANCES_TSV,TOP_INSTANCES_TSV,LANE_REPORT_JSON,TOP_REPORT_JSON")
    step.add_argument("--loads", action="append", default=[], metavar="NAME=JSON")
    step.add_argument("--report", required=True)
    arguments = parser.parse_args()
    try:
        {"loads": loads, "breakdown": breakdown}[arguments.command](arguments)
    except Failure as failure:
        print(f"FAIL: {failure}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
