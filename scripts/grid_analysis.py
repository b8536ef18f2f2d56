#!/usr/bin/env python3
"""IR drop and current density of a level's supply grid against its limits."""

import argparse
import csv
import json
import math
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

NETS = ("VDD", "VSS")
SUPPLY_V = 1.2
TOTAL_DROP_PCT = 2.0
TOLERANCE = 0.002
BUCKET = 50.0
NO_CURRENT_A = 1e-6
VIA_REACH = 3.0


class Failure(Exception):
    pass


def current_limits(lef_path, share):
    """DCCURRENTDENSITY AVERAGE of each layer, times the share, in mA/um or mA a cut."""
    if not Path(lef_path).is_file():
        raise Failure(f"technology LEF {lef_path} is missing")
    limits = {}
    kinds = {}
    layer = None
    for line in Path(lef_path).read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif layer and words[:1] == ["TYPE"]:
            kinds[layer] = words[1]
        elif layer and words[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
            limits[layer] = float(words[2]) * share
        elif words[:1] == ["END"] and len(words) == 2 and words[1] == layer:
            layer = None
    if not limits:
        raise Failure(f"no DCCURRENTDENSITY in {lef_path}")
    return limits, kinds


def read_csv(path):
    if not path.is_file():
        raise Failure(f"{path} is missing")
    with open(path) as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        raise Failure(f"{path} is empty")
    return rows


class Shapes:
    """Supply shapes by layer, in buckets for lookup by point."""

    def __init__(self, rows):
        self.buckets = defaultdict(list)
        self.blocks = []
        for row in rows:
            if row["kind"] == "block":
                self.blocks.append((row["layer"], float(row["x1"]), float(row["y1"]), float(row["x2"]), float(row["y2"])))
                continue
            shape = (row["kind"], row["layer"], float(row["x1"]), float(row["y1"]), float(row["x2"]),
                     float(row["y2"]), int(row["cuts"]))
            for bx in range(int(shape[2] // BUCKET), int(shape[4] // BUCKET) + 1):
                for by in range(int(shape[3] // BUCKET), int(shape[5] // BUCKET) + 1):
                    self.buckets[(shape[1], bx, by)].append(shape)

    def block_of(self, points):
        for name, x1, y1, x2, y2 in self.blocks:
            if all(x1 <= x <= x2 and y1 <= y <= y2 for x, y in points):
                return name
        return None

    def covering(self, layer, start, end):
        """Shapes that together cover a straight segment, or none."""
        (x0, y0), (x1, y1) = start, end
        if x0 != x1 and y0 != y1:
            return []
        along = 0 if y0 == y1 else 1
        low, high = sorted((start[along], end[along]))
        across = start[1 - along]
        pieces = set()
        for step in range(int(low // BUCKET), int(high // BUCKET) + 1):
            key = (layer, step, int(across // BUCKET)) if along == 0 else (layer, int(across // BUCKET), step)
            for shape in self.buckets.get(key, ()):
                box = (shape[2], shape[3], shape[4], shape[5])
                if box[1 - along] - TOLERANCE <= across <= box[3 - along] + TOLERANCE:
                    pieces.add(shape)
        reach = low
        used = []
        for shape in sorted(pieces, key=lambda shape: shape[2 + along]):
            if shape[2 + along] - TOLERANCE > reach:
                break
            if shape[4 + along] > reach - TOLERANCE:
                used.append(shape)
                reach = max(reach, shape[4 + along])
            if reach >= high - TOLERANCE:
                return used
        return []

    def nearest_via(self, layer, point, reach):
        x, y = point
        best = None
        for bx in range(int((x - reach) // BUCKET), int((x + reach) // BUCKET) + 1):
            for by in range(int((y - reach) // BUCKET), int((y + reach) // BUCKET) + 1):
                for shape in self.buckets.get((layer, bx, by), ()):
                    if shape[0] != "via":
                        continue
                    distance = math.hypot((shape[2] + shape[4]) / 2 - x, (shape[3] + shape[5]) / 2 - y)
                    if distance <= reach and (best is None or distance < best[0]):
                        best = (distance, shape)
        return [best[1]] if best else []

    def containing(self, layer, points):
        x, y = points[0]
        found = []
        for shape in self.buckets.get((layer, int(x // BUCKET), int(y // BUCKET)), ()):
            if all(shape[2] - TOLERANCE <= px <= shape[4] + TOLERANCE and shape[3] - TOLERANCE <= py <= shape[5] + TOLERANCE
                   for px, py in points):
                found.append(shape)
        return found


def cut_layer(lower, upper, kinds, order):
    """The cut layer between two routing layers."""
    start, end = order.index(lower), order.index(upper)
    between = [layer for layer in order[start + 1:end] if kinds.get(layer) == "CUT"]
    if len(between) != 1:
        raise Failure(f"no single cut layer between {lower} and {upper}")
    return between[0]


def layer_order(lef_path):
    order = []
    for line in Path(lef_path).read_text().splitlines():
        words = line.split()
        if len(words) == 2 and words[0] == "LAYER" and words[1] not in order:
            order.append(words[1])
    return order


def analyse(arguments):
    folder = Path(arguments.results)
    scale = arguments.scale
    limits, kinds = current_limits(arguments.lef, arguments.share)
    order = layer_order(arguments.lef)
    if not Path(arguments.limits).is_file():
        raise Failure(f"limits file {arguments.limits} is missing")
    locked = tomllib.loads(Path(arguments.limits).read_text())
    try:
        drop_pct = float(locked["limits"]["ir_drop_pct"])
    except KeyError:
        raise Failure(f"{arguments.limits} has no limits.ir_drop_pct")
    drop_limit_mv = drop_pct / 100.0 * SUPPLY_V * 1e3 * scale

    power = power_of(folder / "power.rpt")
    blocks = 0.0
    if arguments.block_power:
        blocks = sum(float(line.split()[1]) for line in Path(arguments.block_power).read_text().splitlines()
                     if len(line.split()) == 2)
    faults = []
    lines = [f"Grid analysis of {arguments.level} from {folder}",
             f"power at the workload's activity: {power * 1e3:.2f} mW of the level's own cells"
             + (f" and {blocks * 1e3:.2f} mW of its hardened blocks" if arguments.block_power else ""),
             f"figures below are at {scale:g} times that power (currents and drops scale with it)", ""]
    summary = {"level": arguments.level, "power_mw": (power + blocks) * 1e3, "scale": scale, "nets": {}}

    # static drop
    lines.append(f"static drop, limit {drop_limit_mv:.2f} mV ({drop_pct}% at the workload's power, times {scale:g})")
    lines.append("  net   worst mV  at instance pin")
    for net in NETS:
        rows = read_csv(folder / f"{net}.voltage.csv")
        nominal = SUPPLY_V if net == "VDD" else 0.0
        worst = max(rows, key=lambda row: abs(float(row["Voltage"]) - nominal))
        drop_mv = abs(float(worst["Voltage"]) - nominal) * 1e3 * scale
        lines.append(f"  {net}   {drop_mv:8.3f}  {worst['Instance']}/{worst['Terminal']} "
                     f"({float(worst['X location']):.1f}, {float(worst['Y location']):.1f})")
        summary["nets"][net] = {"drop_mv": drop_mv}
        if drop_mv > drop_limit_mv:
            faults.append(f"{net} drops {drop_mv:.2f} mV, over {drop_limit_mv:.2f} mV")

    # current density of every segment and via
    lines.append("")
    lines.append(f"current density at {scale:g} times, against {arguments.share:.0%} of the technology LEF's "
                 "DCCURRENTDENSITY (mA/um of width, mA a cut)")
    worst_by_layer = {}
    unmatched = []
    block_links = []
    densities = []
    for net in NETS:
        shapes = Shapes(read_csv(folder / f"{net}.shapes.csv"))
        for row in read_csv(folder / f"{net}.current.csv"):
            layer0, layer1 = row["Node0 Layer"], row["Node1 Layer"]
            x0, y0 = float(row["Node0 X location"]), float(row["Node0 Y location"])
            x1, y1 = float(row["Node1 X location"]), float(row["Node1 Y location"])
            current_ma = abs(float(row["Current"])) * 1e3 * scale
            if layer0 == layer1:
                found = shapes.containing(layer0, [(x0, y0), (x1, y1)])
                narrowest = False
                if not found:
                    found = shapes.covering(layer0, (x0, y0), (x1, y1))
                    narrowest = True
                if not found and shapes.block_of([(x0, y0), (x1, y1)]):
                    block_links.append((current_ma, shapes.block_of([(x0, y0), (x1, y1)]), layer0))
                    continue
                if not found:
                    unmatched.append(row)
                    continue
                # one shape: the widest that holds the segment; a chain of
                # shapes: the narrowest link
                pick = min if narrowest else max
                if y0 == y1 and x0 != x1:
                    width = pick(shape[5] - shape[3] for shape in found)
                elif x0 == x1 and y0 != y1:
                    width = pick(shape[4] - shape[2] for shape in found)
                else:
                    width = pick(min(shape[4] - shape[2], shape[5] - shape[3]) for shape in found)
                layer = layer0
                density = current_ma / width
                what = f"{width:.2f} um wide"
            else:
                lower, upper = sorted((layer0, layer1), key=order.index)
                layer = cut_layer(lower, upper, kinds, order)
                found = [shape for shape in shapes.containing(layer, [(x0, y0)]) if shape[0] == "via"]
                if not found:
                    found = [shape for shape in shapes.containing(layer, [(x1, y1)]) if shape[0] == "via"]
                if not found:
                    # The solver can join the layers of an array between its
                    # cuts: take the nearest single via, the worst case.
                    found = shapes.nearest_via(layer, ((x0 + x1) / 2, (y0 + y1) / 2), VIA_REACH)
                if not found:
                    unmatched.append(row)
                    continue
                cuts = sum(shape[6] for shape in found)
                density = current_ma / cuts
                what = f"{cuts} cuts"
            if layer not in limits:
                raise Failure(f"no current limit for layer {layer}")
            ratio = density / limits[layer]
            item = (ratio, net, layer, density, current_ma, what, x0, y0, x1, y1)
            densities.append(item)
            if layer not in worst_by_layer or ratio > worst_by_layer[layer][0]:
                worst_by_layer[layer] = item
            if ratio > 1.0:
                faults.append(f"{net} {layer} at ({x0:.1f}, {y0:.1f}) carries {density:.3f}, "
                              f"over {limits[layer]:.3f}")
    # Where a block's pin is cut into pieces, the solver joins them as the
    # block's own metal, which the block's own analysis judges.
    if block_links:
        peak = max(block_links)
        lines.append(f"  {len(block_links)} links inside blocks join pieces of their pins; the largest carries "
                     f"{peak[0]:.3f} mA ({peak[1]}, {peak[2]}), judged by the block's own analysis")
        summary["block_links"] = {"count": len(block_links), "peak_ma": peak[0], "block": peak[1]}
    # links across the gaps of a cut pin, which carry no current
    idle = [row for row in unmatched if abs(float(row["Current"])) < NO_CURRENT_A * 1e-3]
    carrying = [row for row in unmatched if abs(float(row["Current"])) >= NO_CURRENT_A * 1e-3]
    if idle:
        lines.append(f"  {len(idle)} links without current lie on no supply shape and are left out")
    for row in carrying[:5]:
        lines.append(f"  no supply shape under {dict(row)}")
    if carrying:
        faults.append(f"{len(carrying)} current segments lie on no supply shape")
    lines.append("  layer       limit   worst  of limit  net  current mA  where")
    for layer in sorted(worst_by_layer, key=order.index):
        ratio, net, _, density, current_ma, what, x0, y0, x1, y1 = worst_by_layer[layer]
        lines.append(f"  {layer:10s} {limits[layer]:6.3f} {density:7.3f}  {ratio:7.1%}  {net}  {current_ma:9.3f}  "
                     f"({x0:.1f}, {y0:.1f}) to ({x1:.1f}, {y1:.1f}), {what}")
    lines.append("")
    lines.append("  the ten worst segments and vias")
    for ratio, net, layer, density, current_ma, what, x0, y0, x1, y1 in sorted(densities, reverse=True)[:10]:
        lines.append(f"  {ratio:6.1%}  {net} {layer:10s} {density:7.3f} ({current_ma:.3f} mA, {what}) "
                     f"({x0:.1f}, {y0:.1f}) to ({x1:.1f}, {y1:.1f})")
    summary["worst_density"] = {layer: {"ratio": item[0], "net": item[1], "density": item[3]}
                                for layer, item in worst_by_layer.items()}

    # tap paths
    taps = read_csv(folder / "taps.csv") if arguments.taps else []
    if arguments.taps and not taps:
        faults.append("no tap paths found on the die edges")
    if taps:
        lines.append("")
        lines.append("tap paths (stub on the pin's layer; bridge and via arrays where the tap crosses the other rail)")
        lines.append("  path                            layer       current mA  density  of limit")
        currents = {net: read_csv(folder / f"{net}.current.csv") for net in NETS}
        summary["taps"] = []
        for tap in taps:
            net = tap["net"]
            box = [float(tap[key]) for key in ("x1", "y1", "x2", "y2")]
            layer = tap["layer"]
            inside = lambda x, y: box[0] - TOLERANCE <= x <= box[2] + TOLERANCE and box[1] - TOLERANCE <= y <= box[3] + TOLERANCE
            if int(tap["cuts"]) > 0:
                rows = [row for row in currents[net] if row["Node0 Layer"] != row["Node1 Layer"]
                        and inside(float(row["Node0 X location"]), float(row["Node0 Y location"]))]
                current_ma = sum(abs(float(row["Current"])) for row in rows) * 1e3 * scale
                peak_ma = max((abs(float(row["Current"])) * 1e3 * scale for row in rows), default=0.0)
                density = peak_ma
                unit = f"{int(tap['cuts'])} cuts"
                limit = limits[layer]
            else:
                rows = [row for row in currents[net] if row["Node0 Layer"] == layer and row["Node1 Layer"] == layer
                        and inside(float(row["Node0 X location"]), float(row["Node0 Y location"]))
                        and inside(float(row["Node1 X location"]), float(row["Node1 Y location"]))]
                current_ma = max((abs(float(row["Current"])) for row in rows), default=0.0) * 1e3 * scale
                width = min(box[2] - box[0], box[3] - box[1])
                density = current_ma / width
                unit = f"{width:.1f} um"
                limit = limits[layer]
            name = f"{tap['path']} {tap['part']}"
            ratio = density / limit
            lines.append(f"  {name:31s} {layer:10s} {current_ma:10.3f}  {density:7.3f}  {ratio:7.1%}  ({unit})")
            summary["taps"].append({"path": name, "layer": layer, "current_ma": current_ma, "ratio": ratio})
            if not rows or current_ma < NO_CURRENT_A * 1e3:
                faults.append(f"tap path {name} carries no current")
            elif ratio > 1.0:
                faults.append(f"tap path {name} at {density:.3f}, over {limit:.3f}")

    lines.append("")
    summary["faults"] = faults
    summary["margin"] = arguments.margin
    summary["cross_check"] = arguments.cross_check
    # A margin run reports its excesses but does not fail: it is not the
    # workload that the limits are set for. Nor does a cross-check, which is
    # solved at the other engine's power.
    role = "cross-check" if arguments.cross_check else ("margin" if arguments.margin else "")
    if faults:
        lines.extend(f"{'OVER' if role else 'FAULT'} {fault}" for fault in faults)
        lines.append(f"grid analysis ({role}): over the limits" if role else "grid analysis: FAIL")
    else:
        lines.append("grid analysis" + (f" ({role})" if role else "") + ": PASS")
    report = "\n".join(lines) + "\n"
    Path(arguments.report).write_text(report)
    Path(arguments.report).with_suffix(".json").write_text(json.dumps(summary, indent=1) + "\n")
    print(report, end="")
    return 1 if faults and not role else 0


def power_of(path):
    if not path.is_file():
        raise Failure(f"power report {path} is missing")
    for line in path.read_text().splitlines():
        words = line.split()
        if words[:1] == ["Total"] and len(words) >= 5:
            return float(words[4])
    raise Failure(f"{path} has no total power")


def read_runs(items):
    runs = {}
    for item in items:
        name, top_folder, lane_folder = item.split(",")
        top = read_json(Path(top_folder) / "grid.json")
        lanes = [read_json(Path(lane_folder) / f"u_lane{lane}" / "grid.json") for lane in range(4)]
        runs[name] = {"top": top, "lanes": lanes, "power_mw": top["power_mw"], "folders": [top_folder, lane_folder]}
    return runs


def drop_table(runs, required, judged):
    """One line a run, largest power first, and the faults of the required run if judged."""
    limit_mv = TOTAL_DROP_PCT / 100.0 * SUPPLY_V * 1e3
    lines = ["  run           power mW  lane worst VDD/VSS mV  top VDD/VSS mV  sum VDD/VSS mV  worst density  result"]
    faults = []
    for name, run in sorted(runs.items(), key=lambda item: -item[1]["power_mw"]):
        lane_drop = {net: max(lane["nets"][net]["drop_mv"] for lane in run["lanes"]) for net in NETS}
        top_drop = {net: run["top"]["nets"][net]["drop_mv"] for net in NETS}
        total = {net: lane_drop[net] + top_drop[net] for net in NETS}
        density = max(item["ratio"] for level in [run["top"]] + run["lanes"]
                      for item in level["worst_density"].values())
        over = [fault for level in [run["top"]] + run["lanes"] for fault in level["faults"]]
        over += [f"{net} drops {total[net]:.2f} mV over both levels, over {limit_mv:.1f} mV"
                 for net in NETS if total[net] > limit_mv]
        role = "required" if name == required else (
            "margin" if run["power_mw"] > runs[required]["power_mw"] else "")
        result = "pass" if not over else ("FAIL" if judged and name == required else "over")
        lines.append(f"  {name:13s} {run['power_mw']:8.2f}  {lane_drop['VDD']:9.2f} / {lane_drop['VSS']:5.2f}  "
                     f"{top_drop['VDD']:7.2f} / {top_drop['VSS']:5.2f}  {total['VDD']:6.2f} / {total['VSS']:5.2f}  "
                     f"{density:12.1%}  {result} {role}".rstrip())
        run.update({"lane_drop_mv": lane_drop, "top_drop_mv": top_drop, "total_drop_mv": total,
                    "worst_density": density, "over": over, "role": role})
        if judged and name == required:
            faults.extend(over)
    return lines, faults


def figures(runs):
    return {name: {key: value for key, value in run.items() if key not in ("top", "lanes")}
            for name, run in runs.items()}


def summarize(arguments):
    """Both levels of every workload, the required run and the margin runs."""
    runs = read_runs(arguments.run)
    missing = [name for name in arguments.required if name not in runs]
    if missing:
        raise Failure(f"required runs without results: {', '.join(missing)}")
    required = max(arguments.required, key=lambda name: runs[name]["power_mw"])
    limit_mv = TOTAL_DROP_PCT / 100.0 * SUPPLY_V * 1e3
    lines = [f"Grid analysis of both levels, each workload at {runs[required]['top']['scale']:g} times its power",
             f"required run: {required}, the larger power of {', '.join(arguments.required)}", ""]
    table, faults = drop_table(runs, required, judged=True)
    lines.append(f"judged, {required} from {' and '.join(runs[required]['folders'])}")
    lines.extend(table)
    margins = [name for name, run in runs.items() if run["role"] == "margin"]
    checks = read_runs(arguments.cross_check)
    if checks:
        if required not in checks:
            raise Failure(f"no cross-check of the required run {required}")
        lines.append("")
        lines.append(f"cross-check, not judged, {required} from {' and '.join(checks[required]['folders'])}")
        lines.extend(drop_table(checks, required, judged=False)[0])
    lines.append("")
    lines.append(f"drop limit {limit_mv:.1f} mV a rail over both levels; density against 70% of the LEF limits")
    lines.append("margin runs (more power than the required run): " + (", ".join(margins) if margins else "none"))
    lines.extend(f"FAULT {fault}" for fault in faults)
    lines.append("grid summary: " + ("FAIL" if faults else "PASS"))
    report = "\n".join(lines) + "\n"
    Path(arguments.report).write_text(report)
    Path(arguments.report).with_suffix(".json").write_text(json.dumps(
        {"required": required, "margins": margins, "runs": figures(runs), "cross_check": figures(checks)},
        indent=1) + "\n")
    print(report, end="")
    return 1 if faults else 0


def read_json(path):
    if not path.is_file():
        raise Failure(f"{path} is missing")
    return json.loads(path.read_text())


def block_power(arguments):
    """Each lane instance's power, from the lane's run on that lane's activity."""
    lines = []
    for item in arguments.runs:
        instance, folder = item.split("=")
        lines.append(f"{instance} {power_of(Path(folder) / 'power.rpt'):.6e}")
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("check", help="judge one level's analysis")
    step.add_argument("results")
    step.add_argument("--level", required=True)
    step.add_argument("--lef", required=True)
    step.add_argument("--limits", required=True)
    step.add_argument("--report", required=True)
    step.add_argument("--scale", type=float, default=1.25)
    step.add_argument("--share", type=float, default=0.7)
    step.add_argument("--taps", action="store_true", help="the level is fed at taps on its edges")
    step.add_argument("--block-power")
    step.add_argument("--margin", action="store_true", help="report excesses without failing")
    step.add_argument("--cross-check", action="store_true",
                      help="a solve beside the judged one: report excesses without failing")
    step = commands.add_parser("summary", help="required and margin runs of both levels")
    step.add_argument("--required", nargs="+", required=True)
    step.add_argument("--run", action="append", required=True, metavar="NAME,TOP_FOLDER,LANE_FOLDER")
    step.add_argument("--cross-check", action="append", default=[], metavar="NAME,TOP_FOLDER,LANE_FOLDER",
                      help="the same runs at the other engine's power, reported beside them and not judged")
    step.add_argument("--report", required=True)
    step = commands.add_parser("block-power", help="lane powers for the top's analysis")
    step.add_argument("runs", nargs="+", metavar="INSTANCE=FOLDER")
    step.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        return {"check": analyse, "summary": summarize, "block-power": block_power}[arguments.command](arguments)
    except Failure as failure:
        print(f"FAIL: {failure}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
