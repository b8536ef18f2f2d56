#!/usr/bin/env python3
"""Hand-off views of a level: gathered with a manifest, and checked."""

import argparse
import gzip
import hashlib
import re
import shutil
import subprocess
import sys
from pathlib import Path

# The scan shift check's chain tracer is imported, and its bytecode would
# otherwise land in the checkout.
sys.dont_write_bytecode = True
import scan_shift

ROOT = Path(__file__).resolve().parent.parent
CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift")
MANIFEST = "manifest.txt"


class Fault(Exception):
    pass


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def git(*words):
    result = subprocess.run(["git", "-C", str(ROOT), *words], capture_output=True, text=True)
    if result.returncode != 0:
        raise Fault(f"git {' '.join(words)}: {result.stderr.strip()}")
    return result.stdout.strip()


def required(level):
    names = [f"{level}.gds", f"{level}.lef", f"{level}.v"]
    names += [f"{level}_{corner}.lib" for corner in CORNERS]
    names += [f"{level}_{corner}.spef" for corner in CORNERS]
    names += [f"{level}_{mode}.sdc" for mode in MODES]
    return names


def pin_report(lef, level):
    """Signal pins by edge in order, buses as ranges, and the supply pins."""
    text = Path(lef).read_text()
    size = re.search(rf"MACRO {level}\b.*?SIZE (\S+) BY (\S+) ;", text, re.S)
    if not size:
        raise Fault(f"{lef}: no macro {level}")
    width, height = float(size.group(1)), float(size.group(2))
    edges = {"north": [], "east": [], "south": [], "west": []}
    supplies = []
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.S | re.M):
        shapes = [(layer, tuple(float(value) for value in box))
                  for layer, boxes in re.findall(r"LAYER (\S+) ;\s*((?:RECT[^;]*;\s*)+)", body)
                  for box in re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+)", boxes)]
        if not shapes:
            raise Fault(f"{lef}: pin {name} has no shape")
        if re.search(r"USE (POWER|GROUND)", body):
            supplies += [(name, layer, box) for layer, box in shapes]
            continue
        layer, (x1, y1, x2, y2) = shapes[0]
        if y2 >= height - 0.01:
            edges["north"].append(((x1 + x2) / 2, name, layer))
        elif y1 <= 0.01:
            edges["south"].append(((x1 + x2) / 2, name, layer))
        elif x1 <= 0.01:
            edges["west"].append((height - (y1 + y2) / 2, name, layer))
        elif x2 >= width - 0.01:
            edges["east"].append((height - (y1 + y2) / 2, name, layer))
        else:
            raise Fault(f"{lef}: pin {name} lies on no edge")

    lines = [f"Pins of {level} from {lef}, {width:g} x {height:g} um",
             "West and east edges run from north to south, north and south edges from west to east;",
             "positions are along the edge from its first corner, in um.", ""]
    for edge, pins in edges.items():
        pins.sort()
        lines.append(f"{edge}: {len(pins)} pins" + (f", {pins[0][0]:.2f} to {pins[-1][0]:.2f}" if pins else ""))
        groups = []
        for where, name, layer in pins:
            match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
            base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
            last = groups[-1] if groups else None
            if (last and bit is not None and last["base"] == base and last["layer"] == layer
                    and last["last"] is not None and abs(bit - last["last"]) == 1
                    and (last["step"] in (0, bit - last["last"]))):
                last.update(step=bit - last["last"], last=bit, end=where)
            else:
                groups.append(dict(base=base, first=bit, last=bit, step=0, layer=layer, start=where, end=where))
        for group in groups:
            label = group["base"] if group["first"] is None else (
                f"{group['base']}[{group['first']}]" if group["first"] == group["last"]
                else f"{group['base']}[{group['first']}:{group['last']}]")
            lines.append(f"  {group['start']:9.2f} {group['end']:9.2f}  {group['layer']:<9} {label}")
        lines.append("")
    obstruction = re.search(r"^  OBS\n(.*?)^  END\s*$", text, re.S | re.M)
    layers = sorted(set(re.findall(r"LAYER (\S+) ;", obstruction.group(1)))) if obstruction else []
    lines.append("obstructions on " + (", ".join(layers) if layers else "no layer"))
    lines.append("")
    lines.append("supply pins (x1 y1 x2 y2)")
    for name, layer, box in sorted(supplies, key=lambda item: (item[0], item[2][0], item[2][1])):
        lines.append(f"  {name:<4} {layer:<9} " + " ".join(f"{value:9.2f}" for value in box))
    return "\n".join(lines) + "\n"


def insertion_report(folder, level):
    """Clock tree paths of each clock pin in the timing views, rising edge."""
    lines = [f"Clock insertion delay of {level}: min and max clock tree path of the timing views, rising, in ns",
             f"{'corner':<7} {'clock':<6} {'input slew':>10} {'min':>7} {'max':>7}"]
    for corner in CORNERS:
        path = Path(folder) / f"{level}_{corner}.lib"
        text = path.read_text(errors="replace")
        templates = {name: [float(value) for value in index.split(",")]
                     for name, index in re.findall(r"lu_table_template\((\w+)\)\s*\{[^}]*?index_1\(\"([^\"]*)\"\)", text)}
        found = {}
        for pin, body in re.findall(r'^\s*pin\("?(\w+)"?\)\s*\{(.*?)(?=^\s*pin\()', text + "\n pin(", re.S | re.M):
            for kind, template, values in re.findall(
                    r"timing_type : (min|max)_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\(\"([^\"]*)\"\)", body):
                found.setdefault(pin, {})[kind] = list(zip(templates[template], map(float, values.split(","))))
        if not found:
            raise Fault(f"{path}: no clock tree path")
        for pin, kinds in sorted(found.items()):
            if set(kinds) != {"min", "max"}:
                raise Fault(f"{path}: {pin} lacks a min or max clock tree path")
            for slew in (0.0, 0.1):
                low = min(kinds["min"], key=lambda point: abs(point[0] - slew))
                high = min(kinds["max"], key=lambda point: abs(point[0] - slew))
                lines.append(f"{corner:<7} {pin:<6} {low[0]:10.4f} {low[1]:7.3f} {high[1]:7.3f}")
    return "\n".join(lines) + "\n"


def scan_order(path, level, lane_path=None):
    """Flops of every chain from scan_in to scan_out; a lane's chain as one entry."""
    try:
        outputs = scan_shift.output_pins()
        netlist = scan_shift.Netlist(path, outputs)
        blocks = {}
        if lane_path:
            lane = scan_shift.Netlist(lane_path, outputs)
            blocks[lane.name] = {index: len(scan_shift.trace_chain(lane, index, {})[0])
                                 for index in range(scan_shift.LANE_CHAINS)}
        _, width = netlist.ports.get("scan_in", (None, None))
        if not width:
            raise Fault(f"{path}: no scan_in bus")
        count = int(re.match(r"\[(\d+):", width).group(1)) + 1
        lines = [f"Scan chains of {level} from {path}, in shift order (scan_en and test_mode at 1)"]
        for index in range(count):
            members, end, inverted, entered = scan_shift.trace_chain(netlist, index, blocks)
            if end != f"scan_out[{index}]" or inverted:
                raise Fault(f"chain {index} ends at {end}" + (", inverted" if inverted else ""))
            lines.append("")
            lines.append(f"chain {index}: {len(members)} flops from scan_in[{index}] to {end}")
            shown = set()
            for position, member in enumerate(members, 1):
                block, _, _ = member.partition("/")
                if member == block:
                    lines.append(f"  {position:5d} {member}")
                elif block not in shown:
                    shown.add(block)
                    name, bit = entered[len(shown) - 1]
                    length = blocks[netlist.instances[name][0]][bit]
                    lines.append(f"  {position:5d} {name} chain {bit}, {length} flops as listed for the lane")
    except scan_shift.Fault as fault:
        raise Fault(f"scan order of {level}: {fault}")
    return "\n".join(lines) + "\n"


def gather(args):
    out = Path(args.out)
    pairs = []
    for word in args.views:
        name, _, source = word.partition("=")
        if not name or not source:
            raise Fault(f"{word}: NAME=SOURCE expected")
        pairs.append((name, Path(source)))

    # every source first, so that one run names all that is missing
    missing = [f"{name} from {source}" for name, source in pairs if not source.is_file()]
    if missing:
        for line in missing:
            print(f"FAULT missing: {line}")
        raise Fault(f"{len(missing)} of {len(pairs)} views of {args.level} are missing")
    names = [name for name, _ in pairs]
    absent = [name for name in required(args.level) if name not in names]
    if absent:
        raise Fault(f"not asked for: {' '.join(absent)}")

    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    rows = []
    for name, source in pairs:
        target = out / name
        target.parent.mkdir(parents=True, exist_ok=True)
        if name.endswith(".gz") and source.suffix != ".gz":
            with open(source, "rb") as reader, gzip.open(target, "wb", compresslevel=3) as writer:
                shutil.copyfileobj(reader, writer, 1 << 20)
        else:
            shutil.copyfile(source, target)
        rows.append(f"{digest(target)}  {name}  {source}")
    (out / "pins.rpt").write_text(pin_report(out / f"{args.level}.lef", args.level))
    rows.append(f"{digest(out / 'pins.rpt')}  pins.rpt  {out / args.level}.lef")
    (out / "insertion.rpt").write_text(insertion_report(out, args.level))
    rows.append(f"{digest(out / 'insertion.rpt')}  insertion.rpt  {out / args.level}_*.lib")
    (out / "scan_order.txt").write_text(scan_order(out / f"{args.level}.v", args.level, args.lane_netlist))
    rows.append(f"{digest(out / 'scan_order.txt')}  scan_order.txt  {out / args.level}.v")

    commit = git("rev-parse", "HEAD")
    changes = git("status", "--porcelain", "--untracked-files=no")
    lines = [f"Hand-off views of {args.level}",
             f"commit {commit}",
             "worktree " + ("with uncommitted changes" if changes else "clean"),
             "sha256, view and source:"] + rows
    (out / MANIFEST).write_text("\n".join(lines) + "\n")
    print(f"{out}: {len(rows)} views of {args.level} at {commit[:12]}")
    return 0


def check(args):
    folder = Path(args.folder)
    faults = []
    manifest = folder / MANIFEST
    if not manifest.is_file():
        raise Fault(f"no {manifest}")
    listed = {}
    commit = None
    for line in manifest.read_text().splitlines():
        match = re.match(r"([0-9a-f]{64})  (\S+)  (\S+)$", line)
        if match:
            listed[match.group(2)] = match.group(1)
        elif line.startswith("commit "):
            commit = line.split()[1]
    if not commit or not re.fullmatch(r"[0-9a-f]{40}", commit):
        faults.append("the manifest names no commit")

    for name in required(args.level) + ["pins.rpt", "insertion.rpt", "scan_order.txt"]:
        if name not in listed:
            faults.append(f"{name} is not in the manifest")
    for kind in ("activity", "grid"):
        if not any(name.startswith(kind + "/") for name in listed):
            faults.append(f"no {kind} files in the manifest")

    for name, expected in listed.items():
        path = folder / name
        if not path.is_file():
            faults.append(f"{name} is missing")
        elif path.stat().st_size == 0:
            faults.append(f"{name} is empty")
        elif digest(path) != expected:
            faults.append(f"{name} differs from its checksum")

    # contents that a wrong source would betray
    for corner in CORNERS:
        path = folder / f"{args.level}_{corner}.lib"
        if path.is_file() and not re.search(rf"^\s*library\s*\(\s*{args.level}_{corner}\s*\)",
                                            path.read_text(errors="replace")[:4096], re.M):
            faults.append(f"{path.name} is not the {corner} library of {args.level}")
    for mode in MODES:
        path = folder / f"{args.level}_{mode}.sdc"
        if path.is_file():
            text = path.read_text(errors="replace")
            if re.search(r"^\s*source\s", text, re.M):
                faults.append(f"{path.name} sources another file")
            if not re.search(r"^create_clock ", text, re.M):
                faults.append(f"{path.name} creates no clock")
    path = folder / f"{args.level}.v"
    if path.is_file() and not re.search(rf"^\s*module\s+{args.level}\b", path.read_text(errors="replace"), re.M):
        faults.append(f"{path.name} holds no module {args.level}")

    for fault in faults:
        print(f"FAULT {fault}")
    print(f"hand-off {args.level}: " + ("FAIL" if faults else f"pass, {len(listed)} views"))
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("gather", help="copy the views and write the manifest")
    step.add_argument("--level", required=True)
    step.add_argument("--out", required=True)
    step.add_argument("--lane-netlist", help="the lane's netlist, for the top's chains through the lanes")
    step.add_argument("views", nargs="+", help="NAME=SOURCE; a NAME ending in .gz is compressed")
    step = steps.add_parser("check", help="every view present and unchanged")
    step.add_argument("--level", required=True)
    step.add_argument("folder")
    args = parser.parse_args()
    try:
        return {"gather": gather, "check": check}[args.step](args)
    except Fault as fault:
        print(f"FAULT {fault}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
