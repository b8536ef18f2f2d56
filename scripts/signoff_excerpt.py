#!/usr/bin/env python3
"""Write a short excerpt of a sign-off report (report.json) for runs/signoff/.

Each check gets one line with its status and the count of items that passed,
then the items that did not pass and the check's notes, each cut to a line of
164 characters. The report's figures and verdict close the excerpt. A report
without checks, or a check without a status or items, stops the script with
an error, so that an excerpt is never written from a report it can't read.

    python3 scripts/signoff_excerpt.py REPORT.json --name NAME --run 'TEXT' --out FILE
"""
import argparse
import json
import sys

WIDTH = 164
INDENT = " " * 8


def cut(text):
    """One indented line of at most WIDTH characters."""
    return (INDENT + " ".join(str(text).split()))[:WIDTH]


def number(value):
    """A figure to six significant digits, as in the excerpts of earlier runs."""
    if isinstance(value, float):
        return f"{value:g}"
    return str(value)


def excerpt(report, name, run, source):
    checks = report.get("checks")
    if not isinstance(checks, dict) or not checks:
        raise ValueError("the report has no checks")
    if "verdict" not in report:
        raise ValueError("the report has no verdict")
    lines = [
        f"Excerpt of the sign-off report of {name} ({source}), {run}",
        "Each check with its status and items passed, the items that did not pass and the notes.",
        "Written from the report by scripts/signoff_excerpt.py.",
        "",
    ]
    for check, body in checks.items():
        if "status" not in body or not isinstance(body.get("items"), list):
            raise ValueError(f"check {check} has no status or items")
        items = body["items"]
        passed = sum(1 for item in items if item.get("status") == "pass")
        status = body["status"].upper()
        lines.append(f"{status:<5} {check:<12} {passed} of {len(items)} items passed")
        for item in items:
            if item.get("status") not in ("pass",):
                lines.append(cut(f"{item.get('status', '?')}: {item.get('name', '?')}: {item.get('text', '')}"))
        for note in body.get("notes", []):
            lines.append(cut(f"note: {note}"))
    figures = report.get("figures") or {}
    lines.append("figures: " + " ".join(f"{key}={number(value)}" for key, value in figures.items()))
    lines.append(f"verdict: {report['verdict']}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report")
    parser.add_argument("--name", required=True, help="the sign-off run's name, such as fal_top-eco")
    parser.add_argument("--run", required=True, help="which run made the report, such as 'release rebuild, run 033'")
    parser.add_argument("--source", help="the report's path as the excerpt names it (default: as given)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        with open(args.report) as handle:
            report = json.load(handle)
        text = excerpt(report, args.name, args.run, args.source or args.report)
    except (OSError, ValueError) as error:
        sys.exit(f"signoff_excerpt: {args.report}: {error}")
    with open(args.out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
