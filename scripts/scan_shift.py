#!/usr/bin/env python3
"""Scan shift check: chains traced in the netlist, then flushed in simulation."""

import argparse
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
CELLS = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
SRAMS = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"

LANE_CHAINS = 4
TOP_CHAINS = 20
TOP_OWN = {16: "clk", 17: "clk", 18: "clk", 19: "pclk"}

# cells that pass a scan bit on unchanged or inverted
PASS_CELLS = re.compile(r"sg13g2_(buf|dlygate\w*)_\d+$")
INVERT_CELLS = re.compile(r"sg13g2_inv_\d+$")


class Fault(Exception):
    pass


# netlist reading

def output_pins():
    """Output pins of every kit cell, from its Verilog model."""
    pins = {}
    text = (CELLS / "sg13g2_stdcell.v").read_text()
    for module in re.finditer(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M):
        names = set()
        for line in re.finditer(r"^\s*output\s+([^;]+);", module.group(3), re.M):
            names.update(name.strip() for name in line.group(1).split(","))
        pins[module.group(1)] = names
    if not pins:
        raise Fault(f"no cell models read from {CELLS}")
    return pins


def split_top(text, separator=","):
    """Split at separators outside braces."""
    parts, depth, start = [], 0, 0
    for index, char in enumerate(text):
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif char == separator and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return [part.strip() for part in parts if part.strip()]


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].split()[0] if " " in text else text[1:]
    return text


def bits(text):
    """Nets of a connection, most significant first."""
    text = text.strip()
    if text.startswith("{") and text.endswith("}"):
        return [net_name(part) for part in split_top(text[1:-1])]
    return [net_name(text)]


class Netlist:
    """One flat module as written by the layout tool."""

    def __init__(self, path, outputs):
        self.path = Path(path)
        if not self.path.is_file():
            raise Fault(f"no netlist {path}")
        text = self.path.read_text()
        module = re.match(r"\s*module\s+(\S+)\s*\((.*?)\);", text, re.S)
        if not module:
            raise Fault(f"{path}: no module header")
        self.name = module.group(1)
        self.ports = {}
        for kind, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
            for name in names.split(","):
                self.ports[net_name(name)] = (kind, width)
        if re.search(r"^\s*assign\b", text, re.M):
            raise Fault(f"{path}: assign statements are not read")

        # instances: CELL NAME ( .PIN(NET), ... );
        body = text[module.end():]
        body = re.sub(r"^\s*(input|output|inout|wire)\b[^;]*;", "", body, flags=re.M)
        body = body.replace("endmodule", "")
        self.instances = {}
        self.loads = {}
        self.driver = {}
        statements = [s.strip() for s in body.split(";") if s.strip()]
        for statement in statements:
            head = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not head:
                raise Fault(f"{path}: unparsed statement: {statement[:80]}")
            cell, name, connections = head.group(1), net_name(head.group(2)), head.group(3)
            pins = {}
            for connection in split_top(connections):
                pin = re.match(r"\.(\w+)\s*\((.*)\)\s*$", connection, re.S)
                if not pin:
                    raise Fault(f"{path}: unparsed connection of {name}: {connection[:80]}")
                pins[pin.group(1)] = pin.group(2).strip()
            self.instances[name] = (cell, pins)
            if cell in outputs:
                for pin, connection in pins.items():
                    if not connection:
                        continue
                    net = net_name(connection)
                    if pin in outputs[cell]:
                        self.driver[net] = (name, pin)
                    else:
                        self.loads.setdefault(net, []).append((name, pin, 0))
            else:
                # a hardened block: every bit of every pin is a load or a source
                for pin, connection in pins.items():
                    if not connection:
                        continue
                    nets = bits(connection)
                    for index, net in enumerate(nets):
                        self.loads.setdefault(net, []).append((name, pin, len(nets) - 1 - index))


# chain tracing

def scan_ends(netlist, net, ends):
    """Scan loads reached from net through buffers and inverters: (kind, where, inverted)."""
    found, stack, seen = [], [(net, False)], set()
    while stack:
        net, inverted = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in ends:
            found.append(("port", net, inverted))
        for name, pin, bit in netlist.loads.get(net, []):
            cell, pins = netlist.instances[name]
            if pin == "SCD":
                found.append(("flop", name, inverted))
            elif pin == "scan_in" and not cell.startswith("sg13g2_"):
                found.append(("block", (name, bit), inverted))
            elif pin == "A" and (PASS_CELLS.match(cell) or INVERT_CELLS.match(cell)):
                out = "Y" if INVERT_CELLS.match(cell) else "X"
                if out in pins:
                    stack.append((net_name(pins[out]), inverted ^ bool(INVERT_CELLS.match(cell))))
    return found


def trace_chain(netlist, index, blocks):
    """Walk chain index from scan_in[index] to a scan_out port.

    Returns the flops in order (a block's chain counts as its length), the
    port reached, whether the path inverts, and the blocks entered."""
    ends = {f"scan_out[{bit}]" for bit in range(64)}
    net = f"scan_in[{index}]"
    members, inverted, entered, guard = [], False, [], 0
    while True:
        guard += 1
        if guard > 100000:
            raise Fault(f"chain {index}: no end")
        found = scan_ends(netlist, net, ends)
        if len(found) != 1:
            where = ", ".join(f"{kind} {where}" for kind, where, _ in found) or "nothing"
            raise Fault(f"chain {index}: after {len(members)} flops the scan path reaches {where}")
        kind, where, flip = found[0]
        inverted ^= flip
        if kind == "port":
            return members, where, inverted, entered
        if kind == "flop":
            if where in members:
                raise Fault(f"chain {index}: loops back to {where}")
            members.append(where)
            _, pins = netlist.instances[where]
            net = net_name(pins["Q"])
        else:
            name, bit = where
            block_chain = blocks.get(netlist.instances[name][0])
            if block_chain is None:
                raise Fault(f"chain {index}: enters {name}, whose netlist is not given")
            if bit not in block_chain:
                raise Fault(f"chain {index}: enters {name} chain {bit}, which has no length")
            members.extend(f"{name}/{flop}" for flop in range(block_chain[bit]))
            entered.append((name, bit))
            _, pins = netlist.instances[name]
            block_outputs = bits(pins["scan_out"])
            net = block_outputs[len(block_outputs) - 1 - bit]


def scan_flops(netlist):
    return {name for name, (cell, pins) in netlist.instances.items() if "SCD" in pins}


def trace(netlist, count, blocks, through=None):
    """Lengths of chains 0..count-1, and faults found on the way.

    through maps a chain to the one block chain that it must run through."""
    lengths, faults, on_chain = {}, [], set()
    for index in range(count):
        try:
            members, end, inverted, entered = trace_chain(netlist, index, blocks)
        except Fault as fault:
            faults.append(str(fault))
            continue
        wanted = [through[index]] if through and index in through else []
        if entered != wanted:
            runs = ", ".join(f"{name} chain {bit}" for name, bit in entered) or "no block"
            faults.append(f"chain {index}: runs through {runs}"
                          + (f", not {wanted[0][0]} chain {wanted[0][1]}" if wanted else ""))
        if end != f"scan_out[{index}]":
            faults.append(f"chain {index}: ends at {end}")
        if inverted:
            faults.append(f"chain {index}: inverts")
        lengths[index] = len(members)
        on_chain.update(member for member in members if "/" not in member)
    left = scan_flops(netlist) - on_chain
    if left and len(lengths) == count:
        faults.append(f"{len(left)} scan flops on no chain, such as {sorted(left)[0]}")
    return lengths, faults


def report_lengths(path):
    """Chain lengths and clocks from a stitch report, if there is one."""
    if not path or not Path(path).is_file():
        return {}
    lengths = {}
    for line in Path(path).read_text().splitlines()[1:]:
        fields = line.split()
        if len(fields) < 3:
            raise Fault(f"{path}: unparsed line: {line}")
        lengths[int(fields[0])] = (int(fields[2]), fields[1])
    return lengths


# steps

def prepare(args):
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    for stale in ("trace.txt", "sim.log", "sim.rc", "chains.svh", "files.f"):
        (work / stale).unlink(missing_ok=True)
    faults, lines = [], []
    try:
        outputs = output_pins()
        lane = Netlist(args.lane, outputs)
        lane_report = report_lengths(args.lane_report)
        lane_lengths, lane_faults = trace(lane, LANE_CHAINS, {})
        faults += [f"lane: {fault}" for fault in lane_faults]
        if args.level == "top":
            top = Netlist(args.top, outputs)
            top_report = report_lengths(args.top_report)
            # lane j chain k on bit 4j+k
            through = {index: (f"u_lane{index // 4}", index % 4) for index in range(16)}
            top_lengths, top_faults = trace(top, TOP_CHAINS, {lane.name: lane_lengths}, through)
            faults += [f"top: {fault}" for fault in top_faults]
            # lane chains as the stitch report gives them
            expected = {}
            for index in range(TOP_CHAINS):
                if index < 16:
                    expected[index] = (lane_report.get(index % 4, (None, "clk"))[0], "clk")
                else:
                    expected[index] = top_report.get(index, (None, TOP_OWN[index]))
            traced = top_lengths
        else:
            expected = {index: lane_report.get(index, (None, "clk")) for index in range(LANE_CHAINS)}
            traced = lane_lengths
    except Fault as fault:
        faults.append(str(fault))
        expected, traced = {}, {}

    # expected length: the stitch report; the trace where there is none
    table = []
    for index, (length, clock) in sorted(expected.items()):
        wanted = TOP_OWN.get(index, "clk") if args.level == "top" else "clk"
        if clock != wanted:
            faults.append(f"chain {index}: stitched on {clock}, not {wanted}")
        found = traced.get(index)
        if length is None:
            length = found
        elif found is not None and found != length:
            faults.append(f"chain {index}: {found} flops in the netlist, {length} in the stitch report")
        if length is None:
            faults.append(f"chain {index}: no length")
            continue
        table.append((index, length, clock))
        lines.append(f"chain {index} {clock} netlist {found if found is not None else '-'} expected {length}")

    with open(work / "trace.txt", "w") as out:
        for line in lines:
            out.write(line + "\n")
        for fault in faults:
            out.write(f"FAULT {fault}\n")
    for fault in faults:
        print(f"FAULT {fault}")
    print(f"scan_shift: {len(table)} chains traced at the {args.level}, {len(faults)} faults")
    if len(table) != (TOP_CHAINS if args.level == "top" else LANE_CHAINS):
        print("scan_shift: no simulation without every chain's length")
        return 1

    # chain table and file list for the bench
    with open(work / "chains.svh", "w") as out:
        out.write(f"localparam int CHAINS = {len(table)};\n")
        out.write("localparam int LENGTH [CHAINS] = '{%s};\n" % ", ".join(str(length) for _, length, _ in table))
        out.write("localparam bit ON_PCLK [CHAINS] = '{%s};\n"
                  % ", ".join("1'b1" if clock == "pclk" else "1'b0" for _, _, clock in table))
    netlists = [args.lane] + ([args.top] if args.level == "top" else [])
    masters = set()
    for path in netlists:
        masters.update(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", Path(path).read_text(), re.M))
    files = [CELLS / "sg13g2_udp.v", CELLS / "sg13g2_stdcell.v", SRAMS / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    for master in sorted(masters):
        if not (SRAMS / f"{master}.v").is_file():
            print(f"FAULT no model of {master}")
            return 1
        files.append(SRAMS / f"{master}.v")
    files += [Path(path).resolve() for path in netlists]
    files += [ROOT / "tests/scan_shift_tb.sv"]
    with open(work / "files.f", "w") as out:
        out.write(f"+incdir+{work.resolve()}\n")
        if args.level == "top":
            out.write("+define+SCAN_TOP\n")
        for path in files:
            out.write(f"{path}\n")
    return 0


def judge(args):
    work = Path(args.work)
    faults = []
    trace_lines = (work / "trace.txt").read_text().splitlines() if (work / "trace.txt").is_file() else []
    if not trace_lines:
        faults.append("no chain trace")
    faults += [line[6:] for line in trace_lines if line.startswith("FAULT ")]
    expected = {}
    for line in trace_lines:
        fields = line.split()
        if fields[0] == "chain":
            expected[int(fields[1])] = (fields[2], fields[4], fields[6])

    code = (work / "sim.rc").read_text().strip() if (work / "sim.rc").is_file() else ""
    log = (work / "sim.log").read_text(errors="replace") if (work / "sim.log").is_file() else ""
    if code == "124":
        faults.append("simulation timed out")
    elif code != "0":
        faults.append(f"simulation exit code {code or 'missing'}")

    # bench lines: chain N clock C length L measured M errors E first F
    measured = {}
    for line in log.splitlines():
        match = re.match(r"scan_shift: chain (\d+) (\w+) length (\d+) measured (-?\d+) errors (\d+)(.*)", line)
        if match:
            measured[int(match.group(1))] = (match.group(2), int(match.group(3)), int(match.group(4)),
                                            int(match.group(5)), match.group(6).strip())
    if "scan_shift: end" not in log:
        faults.append("the bench did not reach its end")

    print(f"{'chain':>5} {'clock':>5} {'netlist':>7} {'expected':>8} {'measured':>8} {'errors':>6}  result")
    for index in sorted(set(expected) | set(measured)):
        clock, found, length = expected.get(index, ("?", "-", "-"))
        if index not in measured:
            print(f"{index:>5} {clock:>5} {found:>7} {length:>8} {'-':>8} {'-':>6}  not simulated")
            if code == "0":
                faults.append(f"chain {index}: not simulated")
            continue
        sim_clock, sim_length, got, errors, first = measured[index]
        good = got == sim_length and errors == 0 and str(sim_length) == length
        print(f"{index:>5} {sim_clock:>5} {found:>7} {length:>8} {got:>8} {errors:>6}  "
              f"{'pass' if good else 'FAIL ' + first}")
        if not good:
            faults.append(f"chain {index}: measured {got} of {length}, {errors} bits wrong")
    for fault in faults:
        print(f"FAULT {fault}")
    print("scan shift: " + ("FAIL" if faults else f"pass, {len(measured)} chains"))
    return 1 if faults else 0


def swap(args):
    """Copy of a netlist with the scan inputs of two named flops swapped."""
    names = [line.split("#")[0].strip() for line in Path(args.case).read_text().splitlines()]
    names = [name for name in names if name]
    if len(names) != 2:
        raise Fault(f"{args.case}: two flop names needed")
    text = Path(args.netlist).read_text()
    spans = []
    for name in names:
        escaped = "\\" + name + " " if not re.fullmatch(r"\w+", name) else name
        start = text.find(" " + escaped + " (")
        if start < 0:
            raise Fault(f"{args.netlist}: no flop {name}")
        pin = re.compile(r"\.SCD\(([^()]*)\)").search(text, start, text.find(";", start))
        if not pin:
            raise Fault(f"{args.netlist}: {name} has no scan input")
        spans.append(pin.span(1))
    (first_start, first_end), (second_start, second_end) = sorted(spans)
    first, second = text[first_start:first_end], text[second_start:second_end]
    text = text[:first_start] + second + text[first_end:second_start] + first + text[second_end:]
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    print(f"{args.out}: scan inputs of {names[0]} and {names[1]} swapped ({first.strip()} <-> {second.strip()})")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("prepare", help="trace the chains, write the chain table and file list")
    step.add_argument("--level", choices=("lane", "top"), required=True)
    step.add_argument("--lane", required=True, help="lane netlist")
    step.add_argument("--top", help="top netlist")
    step.add_argument("--lane-report", help="lane stitch report")
    step.add_argument("--top-report", help="top stitch report")
    step.add_argument("--work", required=True)
    step = steps.add_parser("judge", help="read the trace and the simulation log")
    step.add_argument("--work", required=True)
    step = steps.add_parser("swap", help="bad input: two scan connections swapped")
    step.add_argument("netlist")
    step.add_argument("case")
    step.add_argument("out")
    args = parser.parse_args()
    if args.step == "prepare" and args.level == "top" and not args.top:
        parser.error("--top is needed at the top")
    try:
        return {"prepare": prepare, "judge": judge, "swap": swap}[args.step](args)
    except Fault as fault:
        print(f"FAULT {fault}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
