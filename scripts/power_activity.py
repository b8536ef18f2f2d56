#!/usr/bin/env python3
"""Net activity of each level from a gate-level SAIF, and the same power runs in two engines."""

import argparse
import json
import re
import sys
from pathlib import Path

DUT = ("fal_tb", "dut")
LANES = 4


class Failure(Exception):
    pass


# SAIF reading

TOKEN = re.compile(r'\(|\)|"[^"]*"|(?:\\.|[^\s()\\])+')


def tokens(text):
    for match in TOKEN.finditer(text):
        yield match.group(0)


def parse(tokens_in):
    """Nested lists of the SAIF's parenthesized groups."""
    stack = [[]]
    for token in tokens_in:
        if token == "(":
            stack.append([])
        elif token == ")":
            if len(stack) < 2:
                raise Failure("unbalanced parentheses in the SAIF")
            group = stack.pop()
            stack[-1].append(group)
        else:
            stack[-1].append(token)
    if len(stack) != 1 or len(stack[0]) != 1:
        raise Failure("the SAIF does not close")
    return stack[0][0]


def plain(name):
    """A SAIF name without its escapes, as the layout database spells it."""
    return re.sub(r"\\(.)", r"\1", name)


def read_saif(path):
    path = Path(path)
    if not path.is_file():
        raise Failure(f"activity file {path} is missing")
    tree = parse(tokens(path.read_text()))
    if not tree or tree[0] != "SAIFILE":
        raise Failure(f"{path} is not a SAIF file")
    header = {}
    instances = {}

    def walk(group, scope):
        for item in group:
            if not isinstance(item, list) or not item:
                continue
            if item[0] == "INSTANCE":
                walk(item[2:], scope + (plain(item[1]),))
            elif item[0] == "NET":
                nets = instances.setdefault(scope, {})
                for net in item[1:]:
                    fields = {entry[0]: int(entry[1]) for entry in net[1:] if isinstance(entry, list)}
                    if "TC" not in fields or "T1" not in fields or "T0" not in fields:
                        raise Failure(f"net {net[0]} in {'/'.join(scope)} has no T0, T1 or TC")
                    nets[plain(net[0])] = fields

    for item in tree[1:]:
        if isinstance(item, list) and item and item[0] in ("DURATION", "TIMESCALE"):
            header[item[0]] = item[1:]
    walk(tree[1:], ())
    if "DURATION" not in header or "TIMESCALE" not in header:
        raise Failure(f"{path} has no DURATION or TIMESCALE")
    scale = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}
    amount, unit = header["TIMESCALE"][0], header["TIMESCALE"][1] if len(header["TIMESCALE"]) > 1 else ""
    match = re.fullmatch(r"(\d+)(\w*)", amount + unit)
    if not match or match.group(2) not in scale:
        raise Failure(f"unknown SAIF time scale {header['TIMESCALE']}")
    tick_ns = int(match.group(1)) * scale[match.group(2)]
    duration_ns = int(header["DURATION"][0]) * tick_ns
    if duration_ns <= 0:
        raise Failure(f"{path} covers no time")
    return duration_ns, instances


# activity files for the layout sessions

def levels(arguments):
    duration_ns, instances = read_saif(arguments.saif)
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    scopes = {"fal_top": DUT}
    scopes.update({f"fal_lane{lane}": DUT + (f"u_lane{lane}",) for lane in range(LANES)})
    clock = None
    for level, scope in scopes.items():
        nets = instances.get(scope)
        if not nets:
            raise Failure(f"the SAIF has no nets under {'/'.join(scope)}")
        lines = [f"# {level} from {arguments.saif}, {duration_ns:.3f} ns",
                 f"duration_ns {duration_ns:.3f}"]
        for name, fields in sorted(nets.items()):
            known = fields["T0"] + fields["T1"]
            duty = fields["T1"] / known if known else 0.0
            lines.append(f"{name} {fields['TC']} {duty:.6f}")
        (out / f"{level}.activity").write_text("\n".join(lines) + "\n")
        if level == "fal_top":
            clock = nets.get("clk", {}).get("TC")
    if not clock:
        raise Failure("the SAIF has no toggles on the top's clk")
    window = {"duration_ns": duration_ns, "cycles": clock / 2.0, "source": str(arguments.saif)}
    (out / "window.json").write_text(json.dumps(window, indent=1) + "\n")
    print(f"{arguments.saif}: {duration_ns:.1f} ns, {clock / 2.0:.0f} clock cycles, "
          f"{sum(len(instances.get(scope, {})) for scope in scopes.values())} nets")


# the same inputs in two power engines

GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Total")


def power_groups(path):
    """Internal, switching, leakage and total power of each group of a power report, in mW."""
    path = Path(path)
    if not path.is_file():
        raise Failure(f"power report {path} is missing")
    groups = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if words and words[0] in GROUPS and len(words) >= 5:
            groups[words[0]] = [float(word) * 1e3 for word in words[1:5]]
    if set(groups) != set(GROUPS):
        raise Failure(f"{path} lacks the groups {', '.join(sorted(set(GROUPS) - set(groups)))}")
    return groups


def design_groups(lane_folder, top_folder):
    """Groups of the whole design, and the lanes' total power alone."""
    total = {group: [0.0] * 4 for group in GROUPS}
    lanes = 0.0
    folders = [Path(lane_folder) / f"u_lane{lane}" for lane in range(LANES)] + [Path(top_folder)]
    for folder in folders:
        groups = power_groups(folder / "power.rpt")
        for group, values in groups.items():
            total[group] = [a + b for a, b in zip(total[group], values)]
        if folder != Path(top_folder):
            lanes += groups["Total"][3]
    return total, lanes


def crosscheck(arguments):
    lines = ["Power of the whole design (four lane runs and the top's own run) in the layout tool's engine and in",
             "the open timing engine, from the same activity files, SPEFs and typical libraries", ""]
    result = {}
    for item in arguments.run:
        name, lane_folder, top_folder, open_lane_folder, open_top_folder = item.split(",")
        own, own_lanes = design_groups(lane_folder, top_folder)
        other, other_lanes = design_groups(open_lane_folder, open_top_folder)
        result[name] = {"layout_tool": own, "open_engine": other,
                        "lane_ratio": other_lanes / own_lanes, "design_ratio": other["Total"][3] / own["Total"][3]}
        lines.append(f"{name}: total {own['Total'][3]:.2f} mW (layout tool), {other['Total'][3]:.2f} mW "
                     f"(open engine), {other['Total'][3] - own['Total'][3]:+.2f} mW")
        lines.append("  group            internal mW (tool / open)   switching mW (tool / open)")
        for group in GROUPS:
            lines.append(f"  {group:15s} {own[group][0]:10.3f} / {other[group][0]:8.3f}    "
                         f"{own[group][1]:10.3f} / {other[group][1]:8.3f}")
        lines.append("")
    if arguments.signoff:
        path = Path(arguments.signoff)
        if not path.is_file():
            raise Failure(f"sign-off report {path} is missing")
        figures = json.loads(path.read_text())["checks"]["power"]["figures"]
        lines.append(f"sign-off power check: {figures['power_mw']['value']:.2f} mW from {path}")
        result["signoff_mw"] = figures["power_mw"]["value"]
    report = "\n".join(lines) + "\n"
    Path(arguments.report).write_text(report)
    Path(arguments.report).with_suffix(".json").write_text(json.dumps(result, indent=1) + "\n")
    print(report, end="")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("levels", help="activity file of each level from a gate-level SAIF")
    step.add_argument("saif")
    step.add_argument("--out", required=True)
    step = commands.add_parser("crosscheck", help="the same power runs in two engines")
    step.add_argument("--run", action="append", required=True,
                      metavar="NAME,LANE_RUNS,TOP_RUN,OPEN_LANE_RUNS,OPEN_TOP_RUN")
    step.add_argument("--signoff", help="the sign-off report of the top, for its power figure")
    step.add_argument("--report", required=True)
    arguments = parser.parse_args()
    try:
        {"levels": levels, "crosscheck": crosscheck}[arguments.command](arguments)
    except Failure as failure:
        print(f"FAIL: {failure}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
