#!/usr/bin/env python3
"""Die area, pins and pin order of a routed DEF against a reference."""
import argparse
import re
import sys
from pathlib import Path

HEADER = "# die and pins of {def_file}, written by scripts/pin_check.py extract ({note})"


class Fault(Exception):
    pass


def read_def(path):
    """Die box and each pin with its net, direction, use, placement and shapes, in file order."""
    text = Path(path).read_text()
    die = re.search(r"^DIEAREA\s+(.*?);", text, re.M)
    if not die:
        raise Fault(f"{path}: no DIEAREA")
    block = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.M | re.S)
    if not block:
        raise Fault(f"{path}: no PINS section")
    pins = []
    for entry in block.group(2).split(";"):
        words = " ".join(entry.split())
        if not words:
            continue
        match = re.match(r"- (\S+) \+ NET (\S+)", words)
        if not match:
            raise Fault(f"{path}: pin entry not read: {words[:80]}")
        shapes = re.findall(r"\+ LAYER (\S+) (\( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \))", words)
        place = re.search(r"\+ (PLACED|FIXED|COVER) (\( -?\d+ -?\d+ \) \S+)", words)
        direction = re.search(r"\+ DIRECTION (\S+)", words)
        use = re.search(r"\+ USE (\S+)", words)
        pins.append(" ".join([
            match.group(1), match.group(2),
            direction.group(1) if direction else "-",
            use.group(1) if use else "-",
            place.group(2) if place else "-",
            *[f"{layer} {box}" for layer, box in shapes],
        ]))
    if len(pins) != int(block.group(1)):
        raise Fault(f"{path}: PINS says {block.group(1)}, {len(pins)} read")
    return "DIEAREA " + " ".join(die.group(1).split()), pins


def extract(args):
    die, pins = read_def(args.def_file)
    lines = [HEADER.format(def_file=args.def_name or args.def_file, note=args.note), die, *pins]
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"{args.out}: {die}, {len(pins)} pins")
    return 0


def compare(args):
    reference = [line for line in Path(args.reference).read_text().splitlines() if line and not line.startswith("#")]
    die, pins = read_def(args.def_file)
    faults = []
    if not reference or not reference[0].startswith("DIEAREA"):
        raise Fault(f"{args.reference}: no DIEAREA line")
    if die != reference[0]:
        faults.append(f"die {die}, reference {reference[0]}")
    expected = reference[1:]
    if len(pins) != len(expected):
        faults.append(f"{len(pins)} pins, reference {len(expected)}")
    for index, (seen, wanted) in enumerate(zip(pins, expected)):
        if seen != wanted:
            faults.append(f"pin {index}: {seen[:120]} where the reference has {wanted[:120]}")
    for fault in faults[:20]:
        print(f"FAULT {fault}")
    if len(faults) > 20:
        print(f"FAULT and {len(faults) - 20} more")
    print(f"pin check {args.def_file} against {args.reference}: {len(pins)} pins, "
          + ("FAIL" if faults else "PASS, die, pins and order equal"))
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("extract", help="write the reference of a DEF")
    step.add_argument("def_file")
    step.add_argument("out")
    step.add_argument("--def-name", help="name of the DEF in the header")
    step.add_argument("--note", required=True, help="where the DEF came from, for the header")
    step = steps.add_parser("compare", help="a DEF against a reference")
    step.add_argument("def_file")
    step.add_argument("reference")
    args = parser.parse_args()
    try:
        return {"extract": extract, "compare": compare}[args.step](args)
    except Fault as fault:
        print(f"FAULT {fault}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
