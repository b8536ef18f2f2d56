#!/usr/bin/env python3
"""Datapaths under one workload, ranked by modelled switching times switched capacitance and by simulated power."""

import argparse
import json
import re
import sys
from pathlib import Path

import power_model
from power_model import Failure

LANES = 4

# The nine datapaths, each with the sampled words that stand for its
# switching in the dual-bit-type model
DATAPATHS = {
    "pixel codes": ["code", "previous code"],
    "table read": ["table segment", "table base", "table slope", "table offset"],
    "luminance": ["luminance", "previous luminance"],
    "signed change and classification": ["signed change"],
    "cell counts": ["lane count", "cell sum"],
    "row prefixes": ["row prefix"],
    "integral ring": ["integral"],
    "window sums": ["window sum"],
    "max tracking": ["max tracking"],
}
CLAIMED = ["signed change and classification", "cell counts", "row prefixes", "integral ring", "window sums"]

# Registers and macros of each group by instance name, first match wins.
# The groups after the nine datapaths stay unassigned.
CONVERTER = r"^g_pixel\[\d\]\.u_(current|previous)\."
REGISTERS = {
    "fal_lane": [
        ("pixel codes", rf"^data_l1\[|{CONVERTER}code_l2\["),
        ("table read", rf"{CONVERTER}(segment|base_l3|slope_l3|offset_l3)\["),
        ("luminance", rf"{CONVERTER}luminance\[|^lum_data\["),
        ("signed change and classification", r"^u_classify\."),
        ("cell counts", r"^u_cells\."),
        ("table storage", r"^u_table\."),
        ("configuration", r"^(last_beat|last_line|delta_min|dark_max|table_write|table_index|table_entry)\b"),
        ("frame markers and geometry", r"^(valid_l1|sof_l1|eof_l1|sol_l1|eol_l1|marker_delay|lum_(valid|sof|eof|sol|eol))\b"
                                       r"|^u_geometry\."),
    ],
    "fal_top": [
        ("luminance", r"^out_luma\["),
        ("cell counts", r"^u_measure\.(in_increase|in_decrease)\[|^u_measure\.u_window\.sum_(increase|decrease)\["),
        ("row prefixes", r"^u_measure\.u_window\.prefix_"),
        ("integral ring", r"^u_measure\.u_window\.write_data\[|^u_measure\.u_ring\."),
        ("window sums", r"^u_measure\.u_window\.window_area\["),
        ("max tracking", r"^u_measure\.u_max_"),
        ("window position and control", r"^u_measure\.u_window\."),
        ("flash rule and record", r"^u_measure\.u_flash\."),
        ("measure control", r"^u_measure\."),
        ("APB and registers", r"^u_(apb|regs)\."),
        ("luminance markers", r"^out_(valid|sof|eof|sol|eol)\b"),
        ("reset synchronizers", r"^u_sync_reset_"),
    ],
}
OTHER_REGISTERS = "other registers"
CLOCK = "clock trees"
RESET_SCAN = "reset and scan"
NO_LOAD = "logic without a register load"
PHYSICAL = "fill and antenna cells"
UNDRIVEN = "undriven nets"
LANE_PINS = "lane instances at the top"


# Liberty: direction, capacitance and role of every pin

LIBERTY_TOKEN = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|(\})|(\w+)\s*\(([^)]*)\)\s*;|(\w+)\s*:\s*("[^"]*"|[^;{}]*?)\s*;', re.S)
PIN_KEYS = {"direction", "capacitance", "clock", "nextstate_type", "clock_gate_enable_pin", "clock_gate_clock_pin",
            "clock_gate_out_pin", "clock_gate_test_pin"}


def read_liberty(path, macro):
    path = Path(path)
    if not path.is_file():
        raise Failure(f"Liberty file {path} is missing")
    text = re.sub(r"/\*.*?\*/", " ", path.read_text(errors="replace"), flags=re.S).replace("\\\n", " ")
    if not re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)", text):
        raise Failure(f"{path} does not give capacitance in pF")
    cells = {}
    types = {}
    stack = []
    cell = None
    for match in LIBERTY_TOKEN.finditer(text):
        group, argument, close, _, _, key, value = match.groups()
        if group:
            name = argument.strip().strip('"')
            stack.append((group, name))
            if any(entry[0] == "test_cell" for entry in stack):
                continue
            if group == "cell":
                cell = cells.setdefault(name, {"pins": {}, "buses": {}, "sequential": macro, "macro": macro})
            elif group in ("pin", "bus") and cell is not None:
                table = cell["buses"] if group == "bus" else cell["pins"]
                for pin in expand_pin(name):
                    table.setdefault(pin, {})
            elif group in ("ff", "latch", "statetable", "memory") and cell is not None:
                cell["sequential"] = True
            elif group == "type":
                types[name] = {}
            continue
        if close:
            if stack:
                ended = stack.pop()
                if ended[0] == "cell":
                    cell = None
            continue
        if not key or not stack:
            continue
        value = value.strip().strip('"')
        kind, name = stack[-1]
        if any(entry[0] == "test_cell" for entry in stack):
            continue
        if kind == "type" and key in ("bit_from", "bit_to"):
            types[name][key] = int(value)
        elif kind == "cell" and cell is not None and key == "clock_gating_integrated_cell":
            cell["sequential"] = True
        elif kind in ("pin", "bus") and cell is not None and (key in PIN_KEYS or key == "bus_type"):
            table = cell["buses"] if kind == "bus" else cell["pins"]
            for pin in expand_pin(name):
                table[pin][key] = value
    for cell in cells.values():
        for bus, attributes in cell["buses"].items():
            bounds = types.get(attributes.get("bus_type"))
            if not bounds:
                raise Failure(f"{path}: bus {bus} has no known bus type")
            low, high = sorted((bounds["bit_from"], bounds["bit_to"]))
            for bit in range(low, high + 1):
                merged = dict(attributes)
                merged.update(cell["pins"].get(f"{bus}[{bit}]", {}))
                cell["pins"][f"{bus}[{bit}]"] = merged
    return cells


def expand_pin(name):
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
    if not match:
        return [name]
    low, high = sorted((int(match.group(2)), int(match.group(3))))
    return [f"{match.group(1)}[{bit}]" for bit in range(low, high + 1)]


def pin_role(cell, pin):
    """Role of an input pin of a register or macro: clock, data, or reset and scan."""
    attributes = cell["pins"][pin]
    if attributes.get("clock") == "true" or attributes.get("clock_gate_clock_pin") == "true":
        return "clock"
    if cell["macro"]:
        return "data"
    if attributes.get("nextstate_type") == "data" or attributes.get("clock_gate_enable_pin") == "true":
        return "data"
    return "reset and scan"


# netlist

NETLIST_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[().{},]")


def net_name(token):
    if token.startswith("\\"):
        return token[1:]
    if re.match(r"\d+'", token):
        return None
    return re.sub(r"\s+", "", token)


def read_netlist(path):
    """Ports and cells of a flat netlist, each cell pin with its net, bus pins bit by bit."""
    path = Path(path)
    if not path.is_file():
        raise Failure(f"netlist {path} is missing")
    text = re.sub(r"//[^\n]*", "", path.read_text())
    modules = re.findall(r"^\s*module\s+(\S+)", text, re.M)
    if len(modules) != 1:
        raise Failure(f"{path} holds {len(modules)} modules, where one flat module is expected")
    ports = {}
    cells = {}
    for statement in text.split(";"):
        words = statement.split()
        if not words or words[0] in ("module", "endmodule", "wire", "assign"):
            if words and words[0] == "assign":
                raise Failure(f"{path} has an assign statement, which the reader does not follow")
            continue
        if words[0] in ("input", "output", "inout"):
            match = re.fullmatch(r"\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(.+?)\s*", statement, re.S)
            names = [name.strip() for name in match.group(4).split(",")]
            for name in names:
                if match.group(2) is None:
                    ports[name] = match.group(1)
                else:
                    low, high = sorted((int(match.group(2)), int(match.group(3))))
                    for bit in range(low, high + 1):
                        ports[f"{name}[{bit}]"] = match.group(1)
            continue
        tokens = NETLIST_TOKEN.findall(statement)
        if len(tokens) < 3 or tokens[2] != "(":
            raise Failure(f"{path}: unparsed statement {' '.join(words)[:80]}")
        master, name = tokens[0], net_name(tokens[1])
        pins = {}
        index = 3
        while index < len(tokens) and tokens[index] == ".":
            pin = tokens[index + 1]
            if tokens[index + 2] != "(":
                raise Failure(f"{path}: pin {pin} of {name} is not connected by name")
            index += 3
            nets = []
            while tokens[index] != ")":
                if tokens[index] not in ("{", "}", ","):
                    nets.append(net_name(tokens[index]))
                index += 1
            index += 1
            if tokens[index] == ",":
                index += 1
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for bit, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{bit}]"] = net
        cells[name] = (master, pins)
    return ports, cells


# SPEF: wire capacitance of every net

def read_spef(path, design):
    path = Path(path)
    if not path.is_file():
        raise Failure(f"SPEF {path} is missing")
    names = {}
    wire = {}
    unit = None
    with open(path) as stream:
        for line in stream:
            if not line.startswith("*"):
                continue
            if line.startswith("*D_NET"):
                _, net, cap = line.split()[:3]
                wire[names.get(net, net).replace("\\", "")] = float(cap) * unit
            elif line.startswith("*DESIGN ") and line.split()[1].strip('"') != design:
                raise Failure(f"{path} is the SPEF of {line.split()[1]}, not of {design}")
            elif line.startswith("*C_UNIT"):
                value, scale = line.split()[1:3]
                unit = float(value) * {"PF": 1.0, "FF": 1e-3}[scale.upper()]
            elif not wire and line[1:2].isdigit():
                key, value = line.split()[:2]
                names[key] = value
    if unit is None or not wire:
        raise Failure(f"{path} has no capacitance unit or no nets")
    return wire


# groups of cells and nets

class Level:
    """Datapath groups of every cell and net of one level."""

    def __init__(self, level, netlist, liberty, blocks=None):
        self.level = level
        self.ports, self.cells = read_netlist(netlist)
        blocks = blocks or {}
        patterns = [(group, re.compile(pattern)) for group, pattern in REGISTERS[level]]
        self.kind = {}
        self.group = {}
        driver = {}
        sinks = []
        missing = set()
        for name, (master, pins) in self.cells.items():
            if master in blocks:
                self.kind[name] = "block"
                for pin, net in pins.items():
                    if net is None:
                        continue
                    if pin not in blocks[master]["ports"]:
                        raise Failure(f"{name}: {master} has no port {pin}")
                    groups = set(blocks[master]["groups"][pin])
                    if blocks[master]["ports"][pin] == "output":
                        driver[net] = (name, pin)
                    elif groups != {NO_LOAD}:
                        sinks.append((net, groups))
                continue
            cell = liberty.get(master)
            if cell is None:
                missing.add(master)
                continue
            outputs = [pin for pin in pins if cell["pins"].get(pin, {}).get("direction") == "output"]
            unknown = [pin for pin in pins if pin not in cell["pins"]]
            if unknown:
                raise Failure(f"{name}: {master} has no pin {unknown[0]} in the Liberty")
            if cell["sequential"]:
                self.kind[name] = "register"
                group = next((group for group, pattern in patterns if pattern.search(name)), OTHER_REGISTERS)
                self.group[name] = {group}
                for pin, net in pins.items():
                    if net is None or pin in outputs:
                        continue
                    role = pin_role(cell, pin)
                    sinks.append((net, {group} if role == "data" else {CLOCK if role == "clock" else RESET_SCAN}))
            elif outputs:
                self.kind[name] = "logic"
            else:
                self.kind[name] = "passive"
            for pin in outputs:
                if pins[pin] is not None:
                    driver[pins[pin]] = (name, pin)
        if missing:
            raise Failure(f"{netlist}: no Liberty for {', '.join(sorted(missing))}")
        for port, direction in self.ports.items():
            if direction == "input":
                driver[port] = ("", port)
        self.driver = driver
        self.liberty = liberty
        self.blocks = blocks

        # Fan-in cones. A cell in any register's data cone stays with the
        # datapaths, even where it also feeds a clock, reset or scan pin, and
        # logic that feeds output ports alone goes with the registers behind it.
        owners = {}
        for net, groups in sinks:
            self.trace(net, groups, owners)
        data = {name: groups - {CLOCK, RESET_SCAN} for name, groups in owners.items()}
        for net, direction in self.ports.items():
            if direction != "output":
                continue
            groups = {RESET_SCAN} if net.startswith("scan_out") else self.sources(net)
            self.trace(net, groups, owners)
        for name, groups in owners.items():
            if data.get(name):
                owners[name] = data[name]
            elif groups - {CLOCK, RESET_SCAN}:
                owners[name] = groups - {CLOCK, RESET_SCAN}
            elif CLOCK in groups:
                owners[name] = {CLOCK}
        for name, kind in self.kind.items():
            if kind == "logic":
                self.group[name] = owners.get(name, {NO_LOAD})
            elif kind == "passive":
                self.group[name] = {PHYSICAL}
            elif kind == "block":
                self.group[name] = {LANE_PINS}
        self.port_group = {port: owners.get(("", port), {NO_LOAD}) for port, direction in self.ports.items()
                           if direction == "input"}

    def trace(self, net, groups, owners):
        stack = [net]
        seen = set()
        while stack:
            net = stack.pop()
            source = self.driver.get(net)
            if source is None or net in seen:
                continue
            seen.add(net)
            name, pin = source
            if name == "":
                owners.setdefault(("", pin), set()).update(groups)
                continue
            if self.kind[name] != "logic":
                continue
            owners.setdefault(name, set()).update(groups)
            master, pins = self.cells[name]
            cell = self.liberty[master]
            stack.extend(other for key, other in pins.items()
                         if other is not None and cell["pins"][key].get("direction") == "input")

    def sources(self, net):
        """Groups of the registers, macros and lane pins that feed a net through logic."""
        groups = set()
        stack = [net]
        seen = set()
        while stack:
            net = stack.pop()
            source = self.driver.get(net)
            if source is None or net in seen:
                continue
            seen.add(net)
            name, pin = source
            if name == "":
                continue
            if self.kind[name] == "logic":
                master, pins = self.cells[name]
                cell = self.liberty[master]
                stack.extend(other for key, other in pins.items()
                             if other is not None and cell["pins"][key].get("direction") == "input")
            elif self.kind[name] == "block":
                groups.update(self.blocks[self.cells[name][0]]["groups"][pin])
            else:
                groups.update(self.group[name])
        return groups or {NO_LOAD}

    def net_groups(self, net):
        source = self.driver.get(net)
        if source is None:
            return {UNDRIVEN}
        name, pin = source
        if name == "":
            return self.port_group[pin]
        if self.kind[name] == "block":
            return set(self.blocks[self.cells[name][0]]["groups"][pin])
        master = self.cells[name][0]
        if self.liberty[master]["pins"][pin].get("clock_gate_out_pin") == "true":
            return {CLOCK}
        return self.group[name]

    def capacitance(self, spef):
        """Switched capacitance of each group in pF: wire from the SPEF plus the Liberty's input pin loads."""
        wire = read_spef(spef, self.level)
        loads = {}
        for name, (master, pins) in self.cells.items():
            if self.kind[name] == "block":
                continue
            cell = self.liberty[master]
            for pin, net in pins.items():
                attributes = cell["pins"][pin]
                if net is not None and attributes.get("direction") == "input":
                    loads[net] = loads.get(net, 0.0) + float(attributes.get("capacitance", 0.0))
        # Nets with a driver alone (unused SRAM outputs, repeaters on unused
        # lane outputs) have no wire and may be absent.
        outputs = {port for port, direction in self.ports.items() if direction == "output"}
        nets = set(self.driver) | set(loads) | outputs
        foreign = set(wire) - nets
        if foreign:
            raise Failure(f"{spef} names {len(foreign)} nets that the netlist lacks, first {sorted(foreign)[0]}")
        loaded = set(loads) | outputs
        absent = sorted(net for net in loaded if net not in wire)
        if len(absent) > 0.001 * len(loaded):
            raise Failure(f"{spef} lacks {len(absent)} of the netlist's {len(loaded)} loaded nets, first {absent[0]}")
        covered = sum(1 for net in nets if net in wire)
        totals = {}
        caps = {}
        for net in nets:
            groups = self.net_groups(net)
            caps[net] = wire.get(net, 0.0) + loads.get(net, 0.0)
            for group in groups:
                totals[group] = totals.get(group, 0.0) + caps[net] / len(groups)
        return totals, {"nets": len(nets), "in_spef": covered, "wire_pf": sum(wire.values()),
                        "pins_pf": sum(loads.values())}, caps

    def power(self, report):
        """Power of each group in W from an instance power report."""
        if not Path(report).is_file():
            raise Failure(f"instance power report {report} is missing")
        powers = power_model.read_power(report)
        if not powers:
            raise Failure(f"{report} holds no instance power")
        unknown = set(powers) - set(self.cells)
        if unknown:
            raise Failure(f"{report} names {len(unknown)} instances that the netlist lacks, first {sorted(unknown)[0]}")
        totals = {}
        for name, value in powers.items():
            groups = self.group[name]
            for group in groups:
                totals[group] = totals.get(group, 0.0) + value / len(groups)
        return totals

    def port_groups(self):
        """Groups of each port's net, for the level above."""
        groups = {}
        for port, direction in self.ports.items():
            groups[port] = sorted(self.net_groups(port))
        return {"ports": dict(self.ports), "groups": groups}


def check_switching(caps, activity, report, supply, label):
    """Switching of every net at the gate-level activity, against the layout tool's report of the same run."""
    activity = Path(activity)
    if not activity.is_file():
        raise Failure(f"activity file {activity} is missing")
    duration_ns = None
    toggles = {}
    for line in activity.read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "duration_ns":
            duration_ns = float(words[1])
        else:
            toggles[words[0]] = int(words[1])
    if not duration_ns:
        raise Failure(f"{activity} has no duration")
    ours = sum(0.5 * cap * 1e-12 * supply ** 2 * toggles.get(net, 0) / (duration_ns * 1e-9) for net, cap in caps.items())
    theirs = next((float(line.split()[2]) for line in Path(report).read_text().splitlines()
                   if line.split()[:1] == ["Total"]), None)
    if theirs is None:
        raise Failure(f"{report} has no total switching power")
    if abs(ours - theirs) > 0.05 * theirs:
        raise Failure(f"{label}: the switched capacitance gives {ours * 1e3:.3f} mW of switching at the run's activity, "
                      f"{report} gives {theirs * 1e3:.3f} mW")
    return ours, theirs


def check_total(totals, report, label):
    """The groups must add up to the report's total, so that no instance was dropped."""
    total = power_model.total_power(report)
    if abs(sum(totals.values()) - total) > 0.005 * total:
        raise Failure(f"{label}: the instances add up to {sum(totals.values()) * 1e3:.3f} mW, "
                      f"{report} gives {total * 1e3:.3f} mW")


def add(into, values):
    for key, value in values.items():
        into[key] = into.get(key, 0.0) + value


# ranking and verdict

def ranking(values):
    return sorted(DATAPATHS, key=lambda name: -values[name])


def holds(order):
    return set(order[:len(CLAIMED)]) == set(CLAIMED)


def claim(arguments):
    libraries = {}
    for item in arguments.liberty:
        kind, path = item.split("=", 1)
        for name, cell in read_liberty(path, kind == "macro").items():
            libraries[name] = cell

    # RTL words and the model
    names = [word for words in DATAPATHS.values() for word in words]
    _, words = power_model.statistics(arguments.samples, names)
    window = json.loads((Path(arguments.samples) / "window.json").read_text())

    # groups of both levels
    lane = Level("fal_lane", arguments.lane_netlist, libraries)
    top = Level("fal_top", arguments.top_netlist, libraries, {"fal_lane": lane.port_groups()})

    lane_runs = [item.split(",") for item in arguments.lane]
    if sorted(run[0] for run in lane_runs) != [f"u_lane{k}" for k in range(LANES)]:
        raise Failure(f"lane runs given for {', '.join(run[0] for run in lane_runs)}, where u_lane0 to u_lane3 are needed")
    top_spef, top_activity, top_layout, top_open = arguments.top.split(",")

    capacitance = {"lanes": {}, "top": {}}
    power = {"layout tool": {}, "open engine": {}}
    extraction = {}
    for instance, spef, activity, layout_report, open_report in lane_runs:
        totals, figures, caps = lane.capacitance(spef)
        add(capacitance["lanes"], totals)
        extraction[instance] = figures
        figures["switching_mw"] = [value * 1e3 for value in check_switching(
            caps, activity, Path(layout_report).with_name("power.rpt"), arguments.supply, instance)]
        for engine, report in (("layout tool", layout_report), ("open engine", open_report)):
            totals = lane.power(report)
            check_total(totals, Path(report).with_name("power.rpt"), f"{instance}, {engine}")
            add(power[engine], totals)
    totals, figures, caps = top.capacitance(top_spef)
    add(capacitance["top"], totals)
    extraction["top"] = figures
    figures["switching_mw"] = [value * 1e3 for value in check_switching(
        caps, top_activity, Path(top_layout).with_name("power.rpt"), arguments.supply, "top")]
    for engine, report in (("layout tool", top_layout), ("open engine", top_open)):
        totals = top.power(report)
        check_total(totals, Path(report).with_name("power.rpt"), f"top, {engine}")
        add(power[engine], totals)

    # switching of each datapath: model and RTL toggles a bit a cycle
    supply = arguments.supply
    hertz = 1e3 / arguments.period_ns * 1e6
    rows = {}
    for name, members in DATAPATHS.items():
        bits = sum(words[word]["words"] * words[word]["width"] for word in members)
        model = sum(words[word]["model_all_words"] for word in members) / bits
        simulated = sum(words[word]["cycle_all_words"] for word in members) / bits
        lanes_pf = capacitance["lanes"].get(name, 0.0)
        top_pf = capacitance["top"].get(name, 0.0)
        weighted = model * (lanes_pf + top_pf)
        rows[name] = {
            "bits": bits, "model": model, "simulated": simulated, "lanes_pf": lanes_pf, "top_pf": top_pf,
            "weighted": weighted, "weighted_mw": 0.5 * weighted * 1e-12 * supply ** 2 * hertz * 1e3,
            "simulated_weighted_mw": 0.5 * simulated * (lanes_pf + top_pf) * 1e-12 * supply ** 2 * hertz * 1e3,
            "layout_mw": power["layout tool"].get(name, 0.0) * 1e3,
            "open_mw": power["open engine"].get(name, 0.0) * 1e3,
        }
    orders = {
        "model": ranking({name: row["weighted"] for name, row in rows.items()}),
        "open engine": ranking({name: row["open_mw"] for name, row in rows.items()}),
        "layout tool": ranking({name: row["layout_mw"] for name, row in rows.items()}),
        "RTL toggles": ranking({name: row["simulated_weighted_mw"] for name, row in rows.items()}),
    }
    for label, order in orders.items():
        for place, name in enumerate(order, 1):
            rows[name][f"place {label}"] = place

    total_pf = sum(capacitance["lanes"].values()) + sum(capacitance["top"].values())
    lines = [f"Datapaths under {arguments.run}: {window['cycles']} cycles, {window['frames']} frames of RTL words, "
             f"{supply:.2f} V, {hertz / 1e6:.1f} MHz", ""]
    lines.append("Model: dual-bit-type toggles a bit a cycle of the datapath's words, times the switched capacitance")
    lines.append("of its nets (wire from the SPEF plus input pin loads), as 0.5 a C V^2 f. Simulated: the sum of")
    lines.append("its cells' power in the instance power reports. Four lanes and the top's own cells.")
    lines.append("")
    header = (f"  {'datapath':34s} {'bits':>5s} {'model':>6s} {'RTL':>6s} {'C lanes':>8s} {'C top':>7s} "
              f"{'model mW':>9s} {'place':>5s} {'layout mW':>10s} {'open mW':>8s} {'place':>5s}")
    lines.append(header)
    for name in orders["model"]:
        row = rows[name]
        lines.append(f"  {name:34s} {row['bits']:5d} {row['model']:6.3f} {row['simulated']:6.3f} "
                     f"{row['lanes_pf']:8.2f} {row['top_pf']:7.2f} {row['weighted_mw']:9.3f} {row['place model']:5d} "
                     f"{row['layout_mw']:10.3f} {row['open_mw']:8.3f} {row['place open engine']:5d}")
    lines.append("")
    lines.append("  (model and RTL in toggles a bit a cycle, C in pF, places among the nine datapaths)")
    lines.append("")

    lines.append("Unassigned: capacitance (pF, lanes / top) and power (mW, layout tool / open engine)")
    others = sorted(set(capacitance["lanes"]) | set(capacitance["top"]) | set(power["open engine"])
                    | set(power["layout tool"]))
    for name in [other for other in others if other not in DATAPATHS]:
        pf = capacitance["lanes"].get(name, 0.0) + capacitance["top"].get(name, 0.0)
        if pf < 0.005 and max(power["layout tool"].get(name, 0.0), power["open engine"].get(name, 0.0)) < 5e-7:
            continue
        lines.append(f"  {name:34s} {capacitance['lanes'].get(name, 0.0):8.2f} / {capacitance['top'].get(name, 0.0):7.2f}"
                     f"   {power['layout tool'].get(name, 0.0) * 1e3:7.3f} / {power['open engine'].get(name, 0.0) * 1e3:7.3f}")
    assigned_pf = sum(rows[name]["lanes_pf"] + rows[name]["top_pf"] for name in DATAPATHS)
    lines.append(f"  the nine datapaths hold {assigned_pf:.1f} of {total_pf:.1f} pF "
                 f"({100 * assigned_pf / total_pf:.1f}%), and draw "
                 f"{sum(rows[name]['open_mw'] for name in DATAPATHS):.2f} of "
                 f"{sum(power['open engine'].values()) * 1e3:.2f} mW in the open engine")
    for level, figures in extraction.items():
        lines.append(f"  {level}: {figures['in_spef']} of {figures['nets']} nets in the SPEF, "
                     f"{figures['wire_pf']:.1f} pF of wire, {figures['pins_pf']:.1f} pF of pins, "
                     f"switching at the run's activity {figures['switching_mw'][0]:.3f} mW "
                     f"(layout tool {figures['switching_mw'][1]:.3f} mW)")
    lines.append("")

    claimed = ", ".join(CLAIMED)
    verdicts = {}
    for label, text in (("model", "modelled switching times capacitance"), ("open engine", "open engine's power"),
                        ("layout tool", "layout tool's power"), ("RTL toggles", "RTL toggles times capacitance")):
        order = orders[label]
        verdicts[label] = holds(order)
        lines.append(f"ranked by {text}: {', '.join(order)}")
        places = ", ".join(f"{name} {rows[name]['place ' + label]}" for name in CLAIMED)
        lines.append(f"  first five are the claimed datapaths: {'yes' if verdicts[label] else 'no'} (places: {places})")
    verdict = verdicts["model"] and verdicts["open engine"]
    lines.append("")
    lines.append(f"claimed datapaths: {claimed}")
    lines.append(f"third reading, the claimed datapaths come first by the model and by the open engine's power: "
                 f"{'holds' if verdict else 'does not hold'}")
    report = "\n".join(lines) + "\n"
    Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.report).write_text(report)
    Path(arguments.report).with_suffix(".json").write_text(json.dumps(
        {"run": arguments.run, "datapaths": rows, "orders": orders, "verdicts": verdicts, "holds": verdict,
         "capacitance_pf": capacitance, "power_w": power, "extraction": extraction}, indent=1) + "\n")
    print(report, end="")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="workload name, for the report")
    parser.add_argument("--samples", required=True, help="folder of the run's RTL word samples")
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True, metavar="cells|macro=PATH")
    parser.add_argument("--lane", action="append", required=True,
                        metavar="INSTANCE,SPEF,ACTIVITY,LAYOUT_INSTANCE_POWER,OPEN_INSTANCE_POWER")
    parser.add_argument("--top", required=True, metavar="SPEF,ACTIVITY,LAYOUT_INSTANCE_POWER,OPEN_INSTANCE_POWER")
    parser.add_argument("--supply", type=float, required=True, help="V")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    try:
        claim(arguments)
    except Failure as failure:
        print(f"FAIL: {failure}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
