#!/usr/bin/env python3
"""Antenna check of a GDS with a stricter copy of the kit's antenna deck."""

# The kit's deck lets a net count a diode that only a higher metal joins, so
# a gate that sees a long lower-metal wire before the diode is connected
# passes. The copy written here counts no diode while a layer's ratio is
# taken, so that such a net shows. It is written at run time from the kit's
# deck and is never kept in the repository.

import argparse
import sys
import xml.etree.ElementTree as ET
from pathlib import Path

EDITS = [
    ("area(d) > 0.16 ? 1 : 0", "0"),
    ("{ var =>", '{ "d" => diode, var =>'),
    ("\"put('#{ratio_name}', area(#{var}) / area)\"",
     "\"put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)\""),
]


def write_deck(args):
    kit_deck = Path(args.kit) / "antenna.drc"
    text = kit_deck.read_text()
    for old, new in EDITS:
        count = text.count(old)
        if count != 1:
            sys.exit(f"antenna deck: '{old}' found {count} times in {kit_deck}, expected once")
        text = text.replace(old, new)

    # The deck finds its layer definitions beside itself.
    lines = text.splitlines(keepends=True)
    found = [i for i, line in enumerate(lines) if line.lstrip().startswith("script_dir =")]
    if len(found) != 1:
        sys.exit(f"antenna deck: {len(found)} script_dir lines in {kit_deck}, expected one")
    lines[found[0]] = f"script_dir = '{Path(args.kit).resolve()}'\n"
    Path(args.out).write_text("".join(lines))
    print(f"antenna deck: {args.out} written from {kit_deck}")


def write_bad_gds(args):
    import klayout.db as kdb

    cells = kdb.Layout()
    cells.read(args.cells)
    inverter = cells.cell("sg13g2_inv_1")
    if inverter is None:
        sys.exit(f"antenna case: no sg13g2_inv_1 in {args.cells}")

    # One inverter whose input pin carries a 400 um2 Metal1 plate and no
    # diode, against a gate area of 0.24 um2.
    top = cells.create_cell("antenna_case")
    top.insert(kdb.CellInstArray(inverter.cell_index(), kdb.Trans()))
    metal1 = cells.layer(8, 0)
    top.shapes(metal1).insert(kdb.DBox(-5.0, 1.52, 0.625, 1.85))
    top.shapes(metal1).insert(kdb.DBox(-25.0, -10.0, -5.0, 10.0))
    top.write(args.out)
    print(f"antenna case: {args.out} written")


def cannot_judge(message):
    print(f"antenna check: {message}", file=sys.stderr)
    return 2


def judge(args):
    # A run that could not be judged exits 2, so that a failing case
    # cannot pass on a broken run.
    try:
        log = Path(args.log).read_text()
    except OSError as error:
        return cannot_judge(f"no log: {error}")
    if not log.rstrip().endswith("rc 0"):
        return cannot_judge(f"the deck did not end cleanly ({args.log})")
    errors = [line for line in log.splitlines() if line.startswith("ERROR")]
    if errors:
        return cannot_judge(f"{errors[0]} ({args.log})")

    try:
        root = ET.parse(args.report).getroot()
    except (OSError, ET.ParseError) as error:
        return cannot_judge(f"no report: {error}")
    rules = [c.findtext("name") for c in root.iter("category")]
    rules = [name for name in rules if name and name.startswith("Ant.")]
    if not rules:
        return cannot_judge(f"no antenna rules in {args.report}")

    faults = {}
    items = root.find("items")
    for item in items.findall("item") if items is not None else []:
        rule = (item.findtext("category") or "").strip("'")
        faults[rule] = faults.get(rule, 0) + 1

    lines = [f"antenna check of {args.name}: {len(rules)} rules read"]
    for rule in sorted(faults):
        lines.append(f"  {rule}: {faults[rule]}")
    verdict = "PASS" if not faults else "FAIL"
    lines.append(f"antenna check of {args.name}: {verdict}, {sum(faults.values())} faults")
    text = "\n".join(lines) + "\n"
    if args.summary:
        Path(args.summary).write_text(text)
    print(text, end="")
    return 0 if not faults else 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    deck = commands.add_parser("deck")
    deck.add_argument("--kit", required=True)
    deck.add_argument("--out", required=True)

    bad = commands.add_parser("bad-gds")
    bad.add_argument("--cells", required=True)
    bad.add_argument("--out", required=True)

    verdict = commands.add_parser("judge")
    verdict.add_argument("--name", required=True)
    verdict.add_argument("--report", required=True)
    verdict.add_argument("--log", required=True)
    verdict.add_argument("--summary")

    args = parser.parse_args()
    if args.command == "deck":
        write_deck(args)
    elif args.command == "bad-gds":
        write_bad_gds(args)
    else:
        sys.exit(judge(args))


if __name__ == "__main__":
    main()
