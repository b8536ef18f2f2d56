#!/usr/bin/env python3
"""Totals of the class tables that scripts/timing_classes.tcl writes, one block a run."""
import argparse
import pathlib
import sys


def read_summary(path):
    values = {}
    for line in path.read_text().splitlines():
        key, _, value = line.partition(" ")
        values[key] = value
    if values.get("result") != "pass":
        sys.exit(f"{path}: the run did not pass")
    return values


def class_totals(path):
    lines = path.read_text().splitlines()
    header = lines[0].split("\t")
    if header != ["class", "start_unit", "end_unit", "worst_slack", "tns", "failing", "endpoints"]:
        sys.exit(f"{path}: unexpected header {header}")
    totals = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(header):
            sys.exit(f"{path}:{number}: {len(fields)} fields, expected {len(header)}")
        name = fields[0]
        worst, tns = float(fields[3]), float(fields[4])
        failing, endpoints = int(fields[5]), int(fields[6])
        old = totals.get(name, (worst, 0.0, 0, 0))
        totals[name] = (min(old[0], worst), old[1] + tns, old[2] + failing, old[3] + endpoints)
    return totals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", help="folder of the runs' reports")
    parser.add_argument("runs", nargs="+", help="LEVEL.CORNER.MODE of each run")
    args = parser.parse_args()

    folder = pathlib.Path(args.reports)
    lines = []
    for run in args.runs:
        summary = read_summary(folder / f"{run}.txt")
        check = summary["check"]
        lines.append(f"{run}  {check} WNS {summary[check + '_wns_ns']} ns, TNS {summary[check + '_tns_ns']} ns, "
                     f"{summary[check + '_failing_endpoints']} failing of {summary['endpoints_timed']} endpoints")
        for name, (worst, tns, failing, endpoints) in sorted(class_totals(folder / f"{run}.classes.txt").items()):
            lines.append(f"    {name:34s} {worst:8.3f} {tns:10.3f} {failing:6d} {endpoints:6d}")
    text = "\n".join(lines) + "\n"
    (folder / "summary.txt").write_text(text)
    print(text, end="")


if __name__ == "__main__":
    main()
