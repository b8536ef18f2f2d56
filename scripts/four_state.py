#!/usr/bin/env python3
"""Four-state reset check of the top's netlist with the lanes' netlist linked in."""

import argparse
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
CELLS = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
SRAMS = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"

OUTPUTS = ["out_valid", "out_sof", "out_eof", "out_sol", "out_eol", "out_luma",
           "rec_valid", "rec_data", "pready", "pslverr", "prdata"]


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
    files += [Path(args.lane).resolve(), Path(args.top).resolve(), ROOT / "tests/four_state_tb.sv"]
    with open(work / "files.f", "w") as out:
        for path in files:
            out.write(f"{path}\n")
    print(f"four_state: {args.top} with {args.lane}, SRAMs {' '.join(sorted(masters))}")
    return 0


def judge(args):
    work = Path(args.work)
    faults = []
    code = (work / "sim.rc").read_text().strip() if (work / "sim.rc").is_file() else ""
    log = (work / "sim.log").read_text(errors="replace") if (work / "sim.log").is_file() else ""
    if code == "124":
        faults.append("simulation timed out")
    elif code != "0":
        faults.append(f"simulation exit code {code or 'missing'}")
    if "four_state: end" not in log:
        faults.append("the bench did not reach its end")

    results = {}
    for line in log.splitlines():
        match = re.match(r"four_state: (\w+) (pass|FAIL)(.*)", line)
        if match:
            results[match.group(1)] = (match.group(2), match.group(3).strip())
        elif line.startswith("four_state: ") and line != "four_state: end":
            print(line[12:])
    for name in OUTPUTS:
        verdict, detail = results.get(name, ("not checked", ""))
        print(f"{name:<10} {verdict} {detail}".rstrip())
        if verdict != "pass":
            faults.append(f"{name}: {verdict}")
    for fault in faults:
        print(f"FAULT {fault}")
    print("four state: " + ("FAIL" if faults else f"pass, {len(OUTPUTS)} outputs known"))
    return 1 if faults else 0


def unreset(args):
    """Copy of a netlist with one flop's reset tied off."""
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
    pin = re.compile(r"\.RESET_B\(([^()]*)\)").search(text, start, text.find(";", start))
    if not pin:
        raise Fault(f"{args.netlist}: {name} has no reset")
    text = text[:pin.start(1)] + "1'b1" + text[pin.end(1):]
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    print(f"{args.out}: reset of {name} ({pin.group(1).strip()}) tied off")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("prepare", help="write the file list")
    step.add_argument("--lane", required=True, help="lane netlist")
    step.add_argument("--top", required=True, help="top netlist")
    step.add_argument("--work", required=True)
    step = steps.add_parser("judge", help="read the simulation log")
    step.add_argument("--work", required=True)
    step = steps.add_parser("unreset", help="bad input: one reset removed")
    step.add_argument("netlist")
    step.add_argument("case")
    step.add_argument("out")
    args = parser.parse_args()
    try:
        return {"prepare": prepare, "judge": judge, "unreset": unreset}[args.step](args)
    except Fault as fault:
        print(f"FAULT {fault}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
