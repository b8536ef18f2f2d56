#!/usr/bin/env python3
"""Write the recorded figures of sign-off reports into runs/signoff.csv."""
import argparse
import csv
import json
import sys


def recorded(report_path):
    report = json.load(open(report_path))
    name = report["name"]
    rows = {}
    for check in report["checks"].values():
        for figure, entry in (check.get("figures") or {}).items():
            if isinstance(entry, dict) and entry.get("recorded"):
                rows[figure] = entry["value"]
    if not rows:
        sys.exit(f"{report_path}: no recorded figures")
    return name, rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", help="report.json of each level")
    parser.add_argument("--out", default="runs/signoff.csv")
    args = parser.parse_args()

    table = {}
    for path in args.reports:
        name, rows = recorded(path)
        table[name] = rows

    with open(args.out, "w", newline="") as out:
        writer = csv.writer(out, lineterminator="\n")
        writer.writerow(["name", "figure", "value"])
        for name in sorted(table):
            for figure in sorted(table[name]):
                value = table[name][figure]
                writer.writerow([name, figure, f"{value:.6g}" if isinstance(value, float) else value])


if __name__ == "__main__":
    main()
