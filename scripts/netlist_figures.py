#!/usr/bin/env python3
"""Throughput and latencies of the bench's workload on the routed netlists."""

import argparse
import json
import os
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
CELLS = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
SRAMS = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"

# figures that the bench prints, by the name of their limit
FIGURES = {
    "bench_pairs_per_cycle": "pairs_per_cycle",
    "bench_luma_latency_cycles": "luma_latency_cycles",
    "bench_record_latency_cycles": "record_latency_cycles",
}


class Fault(Exception):
    pass


def module_name(path):
    match = re.match(r"\s*module\s+(\S+)", Path(path).read_text(errors="replace")[:4096])
    return match.group(1) if match else None


def prepare(args):
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    for stale in ("sim.log", "sim.rc", "files.f"):
        (work / stale).unlink(missing_ok=True)
    for path, name in ((args.lane, "fal_lane"), (args.top, "fal_top")):
        if not Path(path).is_file():
            raise Fault(f"no netlist {path}")
        if module_name(path) != name:
            raise Fault(f"{path} is not a netlist of {name}")

    # bench files, workload run and clock period from the design description
    design = json.loads(Path(args.design).read_text())
    bench = design["bench"]
    runs = [run.split() for run in bench["plusargs"] if "+test=workload" in run.split()]
    if len(runs) != 1:
        raise Fault(f"{args.design}: {len(runs)} workload runs listed, one expected")
    periods = [clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk"]
    if len(periods) != 1:
        raise Fault(f"{args.design}: no period of clk")
    given = [word for word in runs[0] if word.startswith("+period_ns=")]
    if any(float(word.split("=", 1)[1]) != periods[0] for word in given):
        raise Fault(f"{args.design}: the workload run's {given[0]} differs from the period of clk, {periods[0]} ns")
    plusargs = runs[0] + ([] if given else [f"+period_ns={periods[0]}"])

    # the SRAMs that the netlists instantiate, each from its own model
    masters = set()
    for path in (args.lane, args.top):
        masters.update(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", Path(path).read_text(), re.M))
    if not masters:
        raise Fault("no SRAMs in the netlists")
    files = [CELLS / "sg13g2_udp.v", CELLS / "sg13g2_stdcell.v", SRAMS / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    for master in sorted(masters):
        model = SRAMS / f"{master}.v"
        if not model.is_file():
            raise Fault(f"no model of {master}")
        files.append(model)
    files += [Path(args.lane).absolute(), Path(args.top).absolute()]
    files += [ROOT / name for name in bench["files"]]
    for path in files:
        if not path.is_file():
            raise Fault(f"no file {path}")

    # The plusargs go into the file list, which the simulator reads as its
    # own command line.
    with open(work / "files.f", "w") as out:
        for path in files:
            out.write(f"{path}\n")
        out.write(" ".join(plusargs) + "\n")
    print(f"netlist figures: {args.top} with {args.lane}, {' '.join(plusargs)}")
    return 0


def limits_of(paths):
    found = {}
    for path in paths:
        with open(path, "rb") as handle:
            limits = tomllib.load(handle)
        for goal in limits.get("goal", []):
            if goal.get("figure") in FIGURES:
                found[goal["figure"]] = (goal.get("min"), goal.get("max"), path)
    return found


def judge(args):
    work = Path(args.work)
    faults = []
    code = (work / "sim.rc").read_text().strip() if (work / "sim.rc").is_file() else ""
    log = (work / "sim.log").read_text(errors="replace") if (work / "sim.log").is_file() else ""
    if code == "124":
        faults.append("simulation timed out")
    elif code != "0":
        faults.append(f"simulation exit code {code or 'missing'}")
    if not re.search(r"^BENCH PASS$", log, re.M):
        faults.append("the bench did not pass")
    errors = [line for line in log.splitlines() if line.startswith("ERROR")]
    if errors:
        faults.append(f"{len(errors)} bench errors, the first: {errors[0]}")

    printed = {}
    for match in re.finditer(r"^FIGURE (\w+) (\S+)$", log, re.M):
        printed[match.group(1)] = match.group(2)
    limits = limits_of(args.limits)

    lines = [f"workload on the routed netlists, from {work / 'sim.log'}"]
    files = (work / "files.f").read_text().split() if (work / "files.f").is_file() else []
    lines += [f"  {name}" for name in files if name.endswith(".v") and not name.startswith(str(PDK_ROOT))]
    lines.append("")
    for limit_name, name in FIGURES.items():
        low, high, source = limits.get(limit_name, (None, None, None))
        if source is None:
            faults.append(f"no limit {limit_name} in {' '.join(args.limits)}")
        text = printed.get(name)
        if text is None:
            faults.append(f"FIGURE {name} not printed")
            lines.append(f"FIGURE {name} missing")
            continue
        try:
            value = float(text)
        except ValueError:
            faults.append(f"FIGURE {name} {text} unread")
            lines.append(f"FIGURE {name} {text} unread")
            continue
        bound = []
        if low is not None:
            bound.append(f"at least {low}")
            if value < low:
                faults.append(f"{name} {text} below {low}")
        if high is not None:
            bound.append(f"at most {high}")
            if value > high:
                faults.append(f"{name} {text} above {high}")
        lines.append(f"FIGURE {name} {text}  ({', '.join(bound)})")
    lines.append("")
    lines += [f"FAULT {fault}" for fault in faults]
    lines.append("netlist figures: " + ("FAIL" if faults else "PASS"))

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text(text)
    return 1 if faults else 0


def stick(args):
    """Copy of a netlist with one flop's data input tied to 0."""
    names = [line.split("#")[0].strip() for line in Path(args.case).read_text().splitlines()]
    names = [name for name in names if name]
    if len(names) != 1:
        raise Fault(f"{args.case}: one flop name needed")
    name = names[0]
    text = Path(args.netlist).read_text()
    escaped = name if re.fullmatch(r"\w+", name) else "\\" + name + " "
    start = text.find(" " + escaped + " (")
    if start < 0:
        raise Fault(f"{args.netlist}: no flop {name}")
    pin = re.compile(r"\.D\(([^()]*)\)").search(text, start, text.find(";", start))
    if not pin:
        raise Fault(f"{args.netlist}: {name} has no D input")
    text = text[:pin.start(1)] + "1'b0" + text[pin.end(1):]
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    print(f"{args.out}: D of {name} ({pin.group(1).strip()}) tied to 0")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("prepare", help="write the file list")
    step.add_argument("--lane", required=True, help="lane netlist")
    step.add_argument("--top", required=True, help="top netlist")
    step.add_argument("--design", default=str(ROOT / "designs/fal_top.json"))
    step.add_argument("--work", required=True)
    step = steps.add_parser("judge", help="read the simulation log")
    step.add_argument("--work", required=True)
    step.add_argument("--report")
    step.add_argument("limits", nargs="+", help="limits files with the bench's goals")
    step = steps.add_parser("stick", help="bad input: one flop's input tied to 0")
    step.add_argument("netlist")
    step.add_argument("case")
    step.add_argument("out")
    args = parser.parse_args()
    try:
        return {"prepare": prepare, "judge": judge, "stick": stick}[args.step](args)
    except Fault as fault:
        print(f"FAULT {fault}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
