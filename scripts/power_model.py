#!/usr/bin/env python3
"""Datapath switching under the workloads: word samples, dual-bit-type model and power per unit."""

import argparse
import json
import math
import re
import sys
from pathlib import Path

import numpy as np

DUT = "fal_tb.dut"
CLOCK = DUT + ".clk"
LANES = 4

# Datapath words: name, level, signal under its scope, lowest bit, width,
# signed, qualifier and frame marker (signal, bit). A word is sampled at
# every rising clock edge, before the edge's own changes.
LANE_WORDS = [
    ("code", "u_lane{k}", "data_l1", 0, 10, False, ("valid_l1", 0), ("sof_l1", 0)),
    ("code", "u_lane{k}", "data_l1", 20, 10, False, ("valid_l1", 0), ("sof_l1", 0)),
    ("luminance", "u_lane{k}", "u_classify.current", 0, 12, False, ("marker_delay", 14), ("marker_delay", 13)),
    ("luminance", "u_lane{k}", "u_classify.current", 12, 12, False, ("marker_delay", 14), ("marker_delay", 13)),
    ("signed change", "u_lane{k}", "u_classify.g_pixel[0].change", 0, 13, True, ("marker_delay", 14), ("marker_delay", 13)),
    ("signed change", "u_lane{k}", "u_classify.g_pixel[1].change", 0, 13, True, ("marker_delay", 14), ("marker_delay", 13)),
    ("lane count", "u_lane{k}", "cnt_inc", 0, 9, False, ("cnt_valid", 0), ("cnt_sof", 0)),
    ("lane count", "u_lane{k}", "cnt_dec", 0, 9, False, ("cnt_valid", 0), ("cnt_sof", 0)),
    ("previous code", "u_lane{k}", "data_l1", 10, 10, False, ("valid_l1", 0), ("sof_l1", 0)),
    ("previous code", "u_lane{k}", "data_l1", 30, 10, False, ("valid_l1", 0), ("sof_l1", 0)),
    ("previous luminance", "u_lane{k}", "u_classify.previous", 0, 12, False, ("marker_delay", 14), ("marker_delay", 13)),
    ("previous luminance", "u_lane{k}", "u_classify.previous", 12, 12, False, ("marker_delay", 14), ("marker_delay", 13)),
] + [
    (name, "u_lane{k}", f"g_pixel[{pixel}].u_{side}.{signal}", 0, width, False, ("marker_delay", valid),
     ("marker_delay", valid - 1))
    for pixel in (0, 1) for side in ("current", "previous")
    for name, signal, width, valid in (("table segment", "segment", 6, 4), ("table base", "base_l3", 12, 9),
                                       ("table slope", "slope_l3", 12, 9), ("table offset", "offset_l3", 10, 9))
]
WINDOW = "u_measure.u_window"
TOP_WORDS = [
    ("cell sum", WINDOW, "sum_increase", 0, 11, False, ("sum_valid", 0), ("start", 0)),
    ("cell sum", WINDOW, "sum_decrease", 0, 11, False, ("sum_valid", 0), ("start", 0)),
    ("row prefix", WINDOW, "prefix_increase", 0, 18, False, ("write_valid", 0), ("start", 0)),
    ("row prefix", WINDOW, "prefix_decrease", 0, 18, False, ("write_valid", 0), ("start", 0)),
    ("integral", WINDOW, "write_data", 0, 21, False, ("write_valid", 0), ("start", 0)),
    ("integral", WINDOW, "write_data", 21, 21, False, ("write_valid", 0), ("start", 0)),
    ("window sum", WINDOW, "window_area", 0, 21, False, ("window_valid", 0), ("start", 0)),
    ("window sum", WINDOW, "window_area", 21, 21, False, ("window_valid", 0), ("start", 0)),
    ("max tracking", "u_measure", "u_max_increase.max_area", 0, 21, False, ("window_valid", 0), ("in_sof", 0)),
    ("max tracking", "u_measure", "u_max_decrease.max_area", 0, 21, False, ("window_valid", 0), ("in_sof", 0)),
]
DATAPATHS = ["code", "luminance", "signed change", "lane count", "cell sum", "row prefix", "integral", "window sum"]

# Registers of each unit, as named in the placed netlists. Combinational
# cells belong to the registers whose inputs they feed.
UNITS = {
    "fal_lane": [
        ("input registers", r"^(data_l1|valid_l1|sof_l1|eof_l1|sol_l1|eol_l1)\["),
        ("luminance converters", r"^g_pixel\[\d\]\.u_(current|previous)\."),
        ("signed change and classification", r"^u_classify\."),
        ("east luminance register", r"^lum_"),
        ("cell counts and SRAM", r"^u_cells\."),
        ("conversion table", r"^u_table\."),
        ("geometry", r"^u_geometry\."),
    ],
    "fal_top": [
        ("cell sum", r"^u_measure\.u_window\.sum_(increase|decrease)\["),
        ("row prefix", r"^u_measure\.u_window\.prefix_"),
        ("integral", r"^u_measure\.u_window\.write_data\["),
        ("window sum", r"^u_measure\.u_window\.window_area\["),
        ("window position and control", r"^u_measure\.u_window\."),
        ("integral ring", r"^u_measure\.u_ring\."),
        ("maximum trackers", r"^u_measure\.u_max_"),
        ("flash rule and record", r"^u_measure\.u_flash\."),
        ("measure input registers", r"^u_measure\."),
        ("APB and registers", r"^u_(apb|regs)\."),
    ],
}


class Failure(Exception):
    pass


# VCD reading

def read_header(stream):
    scopes = []
    variables = {}
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scopes.append(words[2])
        elif words[0] == "$upscope":
            scopes.pop()
        elif words[0] == "$var":
            kind, width, code, name = words[1], int(words[2]), words[3], words[4]
            if kind in ("parameter", "real", "event"):
                continue
            full = ".".join(scopes + [name])
            variables.setdefault(code, []).append((full, width, " ".join(words[5:-1])))
        elif words[0] == "$enddefinitions":
            return variables
    raise Failure("VCD header has no $enddefinitions")


def to_int(text):
    if "x" in text or "z" in text or "X" in text or "Z" in text:
        text = text.replace("x", "0").replace("z", "0").replace("X", "0").replace("Z", "0")
    return int(text, 2)


def activity(arguments):
    path = Path(arguments.vcd)
    if not path.is_file():
        raise Failure(f"activity file {path} is missing")
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    stream = open(path, "r", errors="replace")
    variables = read_header(stream)
    by_name = {}
    for code, entries in variables.items():
        for full, width, bits in entries:
            by_name[full] = (code, width)

    # sampled signals
    wanted = {CLOCK, DUT + ".in_sof", DUT + ".in_valid", DUT + ".rec_valid"}
    words = []
    for lane in range(LANES):
        for word in LANE_WORDS:
            words.append((word[0], lane) + tuple(word[1:]))
    for word in TOP_WORDS:
        words.append((word[0], None) + tuple(word[1:]))
    missing = []
    for name, lane, scope, signal, low, width, signed, qualifier, marker in words:
        base = f"{DUT}.{scope.format(k=lane)}."
        for full in (base + signal, base + qualifier[0], base + marker[0]):
            if full not in by_name:
                missing.append(full)
            wanted.add(full)
    for full in (CLOCK, DUT + ".in_sof", DUT + ".rec_valid"):
        if full not in by_name:
            missing.append(full)
    if missing:
        raise Failure("signals missing from the activity file: " + ", ".join(sorted(set(missing))))
    tracked = sorted({by_name[name][0] for name in wanted})
    column = {code: index for index, code in enumerate(tracked)}
    clock_code = by_name[CLOCK][0]

    values = [0] * len(tracked)
    before = {}
    rising = False
    time = 0
    samples = []
    times = []
    for line in stream:
        first = line[0]
        if first == "#":
            if rising:
                row = list(values)
                for index, old in before.items():
                    row[index] = old
                samples.append(row)
                times.append(time)
            before.clear()
            rising = False
            time = int(line[1:])
            continue
        if first == "b":
            fields = line[1:].split()
            if len(fields) != 2:
                raise Failure(f"unparsed VCD line at time {time}: {line.strip()[:60]}")
            value, code = fields
        elif first in "01xzXZ":
            code = line[1:].strip()
            value = first
        elif first == "$" or first == "r" or first == "\n":
            continue
        else:
            raise Failure(f"unparsed VCD line at time {time}: {line.strip()[:60]}")
        index = column.get(code)
        if index is not None:
            if index not in before:
                before[index] = values[index]
            values[index] = to_int(value)
            if code == clock_code and value == "1":
                rising = True
    if not samples:
        raise Failure("no clock edge in the activity file")

    table = np.array(samples, dtype=np.int64)
    clock_times = np.array(times, dtype=np.int64)
    in_sof = table[:, column[by_name[DUT + ".in_sof"][0]]] & table[:, column[by_name[DUT + ".in_valid"][0]]]
    rec_valid = table[:, column[by_name[DUT + ".rec_valid"][0]]]
    # A dump of whole frames runs from the first frame start at the ports to
    # the last record. A dump of a window of lines is taken whole.
    if in_sof.any() and rec_valid.any():
        first = int(np.flatnonzero(in_sof)[0])
        last = int(np.flatnonzero(rec_valid)[-1])
    elif not in_sof.any() and not rec_valid.any():
        first, last = 0, len(table) - 1
    else:
        raise Failure("the activity file holds a frame start without a record, or a record without a frame")
    window = {
        "begin_ps": int(clock_times[first]),
        "end_ps": int(clock_times[last]),
        "cycles": last - first + 1,
        "frames": int(in_sof.sum()),
        "source": str(path),
    }
    (out / "window.json").write_text(json.dumps(window, indent=1) + "\n")
    series = {}
    for number, (name, lane, scope, signal, low, width, signed, qualifier, marker) in enumerate(words):
        base = f"{DUT}.{scope.format(k=lane)}."
        word = (table[first:last + 1, column[by_name[base + signal][0]]] >> low) & ((1 << width) - 1)
        valid = (table[first:last + 1, column[by_name[base + qualifier[0]][0]]] >> qualifier[1]) & 1
        sof = (table[first:last + 1, column[by_name[base + marker[0]][0]]] >> marker[1]) & 1
        series[f"{number}.value"] = word
        series[f"{number}.valid"] = valid
        series[f"{number}.sof"] = sof
    np.savez_compressed(out / "samples.npz", **series)
    (out / "words.json").write_text(json.dumps([list(word) for word in words]) + "\n")
    print(f"window {window['begin_ps']} to {window['end_ps']} ps, {window['cycles']} cycles, "
          f"{window['frames']} frames, {len(words)} words")


# dual-bit-type model

def normal_cdf(value):
    return 0.5 * math.erfc(-value / math.sqrt(2.0))


def both_below(h, k, rho):
    """P(X1 < h, X2 < k) for standard normals of correlation rho."""
    if rho >= 0.999999:
        return normal_cdf(min(h, k))
    if rho <= -0.999999:
        return max(0.0, normal_cdf(h) - normal_cdf(-k))
    grid = np.linspace(-9.0, min(h, 9.0), 4001)
    if grid[-1] <= grid[0]:
        return 0.0
    density = np.exp(-0.5 * grid * grid) / math.sqrt(2.0 * math.pi)
    inner = 0.5 * np.array([math.erfc(-(k - rho * u) / math.sqrt(2.0 * (1.0 - rho * rho))) for u in grid])
    return float(np.trapezoid(density * inner, grid))


def sign_toggle(mean, sigma, rho):
    """Toggle probability of the sign bit of a Gaussian word (section 2.3)."""
    if sigma <= 0.0:
        return 0.0
    h = -mean / sigma
    below = normal_cdf(h)
    return 2.0 * max(0.0, below - both_below(h, h, rho))


def dbt_bits(mean, sigma, rho, width, signed):
    """Toggle probability of each bit, and the breakpoints."""
    if sigma <= 0.0:
        return np.zeros(width), 0.0, 0.0
    rho = max(-0.999999, min(0.999999, rho))
    bp0 = math.log2(sigma) + math.log2(math.sqrt(1.0 - rho * rho) + abs(rho) / 8.0)
    bp1 = math.log2(abs(mean) + 3.0 * sigma)
    sign = sign_toggle(mean, sigma, rho) if signed else 0.0
    bits = np.empty(width)
    for i in range(width):
        if i <= bp0:
            bits[i] = 0.5
        elif i >= bp1:
            bits[i] = sign
        else:
            bits[i] = 0.5 + (sign - 0.5) * (i - bp0) / (bp1 - bp0)
    return bits, bp0, bp1


def dbt_spread(bits, bp0, bp1):
    """Standard deviation of the word's toggle count (section 3, linear correlation)."""
    width = len(bits)
    weight = np.clip((np.arange(width) - bp0) / max(bp1 - bp0, 1e-9), 0.0, 1.0)
    spread = np.sqrt(bits * (1.0 - bits))
    correlation = np.outer(weight, weight)
    np.fill_diagonal(correlation, 1.0)
    return float(math.sqrt(max(0.0, spread @ correlation @ spread)))


def frames_of(valid, sof):
    """Valid samples of each frame, split at the frame markers and at the start of the window."""
    starts = sorted({0, *np.flatnonzero(sof).tolist()}) + [len(valid)]
    frames = []
    for begin, end in zip(starts[:-1], starts[1:]):
        index = begin + np.flatnonzero(valid[begin:end])
        if len(index) > 2:
            frames.append(index)
    return frames


def bit_toggles(values, width):
    changes = values[1:] ^ values[:-1]
    return np.array([((changes >> i) & 1).sum() for i in range(width)], dtype=float)


def statistics(folder, names=DATAPATHS):
    """Model and simulated toggles of every datapath in one workload's samples."""
    folder = Path(folder)
    for name in ("samples.npz", "words.json", "window.json"):
        if not (folder / name).is_file():
            raise Failure(f"{folder / name} is missing: run the activity step first")
    data = np.load(folder / "samples.npz")
    words = json.loads((folder / "words.json").read_text())
    window = json.loads((folder / "window.json").read_text())
    results = {}
    for number, (name, lane, scope, signal, low, width, signed, qualifier, marker) in enumerate(words):
        values = data[f"{number}.value"]
        valid = data[f"{number}.valid"].astype(bool)
        sof = data[f"{number}.sof"].astype(bool)
        frames = frames_of(valid, sof)
        if not frames:
            raise Failure(f"{name} ({scope.format(k=lane)}.{signal}) has no valid frame in the window")
        entry = results.setdefault(name, {
            "width": width, "signed": signed, "model": np.zeros(width), "measured": np.zeros(width),
            "pairs": 0, "cycle_toggles": np.zeros(width), "cycles": 0, "words": 0,
            "model_spread": 0.0, "measured_spread": [], "frames": [], "boundary": np.zeros(width), "boundaries": 0,
        })
        entry["words"] += 1
        entry["cycle_toggles"] += bit_toggles(values, width)
        entry["cycles"] += len(values) - 1
        previous_frame = None
        for index in frames:
            word = values[index]
            if signed:
                word = np.where(word >= 1 << (width - 1), word - (1 << width), word)
            word = word.astype(float)
            mean = float(word.mean())
            sigma = float(word.std())
            rho = float(np.corrcoef(word[1:], word[:-1])[0, 1]) if sigma > 0 and word[1:].std() > 0 else 1.0
            bits, bp0, bp1 = dbt_bits(mean, sigma, rho, width, signed)
            pairs = len(index) - 1
            entry["model"] += bits * pairs
            entry["pairs"] += pairs
            entry["model_spread"] += dbt_spread(bits, bp0, bp1) * pairs
            raw = values[index]
            entry["measured"] += bit_toggles(raw, width)
            changes = raw[1:] ^ raw[:-1]
            counts = np.array([bin(int(change)).count("1") for change in changes])
            entry["measured_spread"].append(counts)
            entry["frames"].append({"lane": lane, "mean": mean, "sigma": sigma, "rho": rho, "bp0": bp0,
                                    "bp1": bp1, "samples": len(index)})
            if previous_frame is not None:
                entry["boundary"] += np.array([(int(previous_frame) >> i & 1) != (int(raw[0]) >> i & 1)
                                               for i in range(width)], dtype=float)
                entry["boundaries"] += 1
            previous_frame = raw[-1]

    lines = [f"Workload window {window['begin_ps']} to {window['end_ps']} ps, {window['cycles']} cycles, "
             f"{window['frames']} frames, from {window['source']}", ""]
    lines.append("Toggle probability of each bit, within frames, per valid sample (model / simulated),")
    lines.append("and simulated toggles per clock cycle over the whole window (cycle).")
    summary = {}
    for name in names:
        entry = results.get(name)
        if entry is None:
            raise Failure(f"datapath {name} was not sampled")
        width = entry["width"]
        modelled = entry["model"] / entry["pairs"]
        measured = entry["measured"] / entry["pairs"]
        per_cycle = entry["cycle_toggles"] / entry["cycles"]
        spread = np.concatenate(entry["measured_spread"])
        frames = entry["frames"]
        lines.append("")
        lines.append(f"{name}: {entry['words']} words of {width} bits, {'signed' if entry['signed'] else 'unsigned'}, "
                     f"{entry['pairs']} sample pairs in {len(frames)} word-frames")
        mean_abs = np.mean([abs(frame["mean"]) for frame in frames])
        lines.append("  per frame: |mean| {:.1f}, sigma {:.1f}, rho {:.3f}, BP0 {:.2f}, BP1 {:.2f}".format(
            mean_abs, np.mean([frame["sigma"] for frame in frames]), np.mean([frame["rho"] for frame in frames]),
            np.mean([frame["bp0"] for frame in frames]), np.mean([frame["bp1"] for frame in frames])))
        lines.append("  bit    model  simulated    cycle")
        for bit in range(width - 1, -1, -1):
            lines.append(f"  {bit:3d}  {modelled[bit]:7.3f}  {measured[bit]:9.3f}  {per_cycle[bit]:7.3f}")
        boundary = entry["boundary"] / max(entry["boundaries"], 1)
        lines.append(f"  word   {modelled.sum():7.2f}  {measured.sum():9.2f}  {per_cycle.sum():7.2f}")
        lines.append(f"  spread of the word's toggles: model {entry['model_spread'] / entry['pairs']:.2f}, "
                     f"simulated {spread.std():.2f}")
        upper = slice(width - 3, width)
        lines.append(f"  top three bits at frame boundaries: {boundary[upper][::-1].round(2).tolist()} "
                     f"over {entry['boundaries']} boundaries")
        summary[name] = {
            "words": entry["words"], "width": width,
            "model_word": float(modelled.sum()), "simulated_word": float(measured.sum()),
            "cycle_word": float(per_cycle.sum()),
            "model_top_bit": float(modelled[-1]), "simulated_top_bit": float(measured[-1]),
            "cycle_top_bit": float(per_cycle[-1]),
            "cycle_all_words": float(per_cycle.sum() * entry["words"]),
            "model_all_words": float(modelled.sum() * entry["words"] * entry["pairs"] / entry["cycles"]),
        }
    lines.append("")
    lines.append("Simulated toggles per cycle, all words of each datapath (whole design):")
    lines.append("  datapath          words  bits/word  per word  all words  top bit")
    for name in sorted(summary, key=lambda key: -summary[key]["cycle_all_words"]):
        item = summary[name]
        lines.append(f"  {name:16s} {item['words']:6d} {item['width']:10d} {item['cycle_word']:9.2f} "
                     f"{item['cycle_all_words']:10.2f} {item['cycle_top_bit']:8.3f}")

    return lines, summary


def model(arguments):
    lines, summary = statistics(arguments.samples)
    report = "\n".join(lines) + "\n"
    if arguments.report:
        Path(arguments.report).write_text(report)
        Path(arguments.report).with_suffix(".json").write_text(json.dumps(summary, indent=1) + "\n")
    print(report, end="")


# power share per unit

def read_netlist(path):
    """Cells of a flat netlist: name, master, and nets by pin."""
    text = Path(path).read_text()
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+(?:\[\d+\])?)\s*\)", body))
        cells[name.lstrip("\\")] = (master, {pin: net.strip().lstrip("\\") for pin, net in pins.items()})
    return cells


OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "A_DOUT", "L_HI", "L_LO", "COUT", "SUM", "S", "CO"}


def read_power(path):
    """Instance powers from an instance power report: name, internal, switching, leakage, total."""
    powers = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 5:
            try:
                powers[words[4].replace("\\", "")] = float(words[3])
            except ValueError:
                continue
    return powers


NETLISTS = {}


def unit_powers(level, netlist, report):
    """Power of each unit of a level, from its instance power report."""
    if level not in UNITS:
        raise Failure(f"no units for level {level}")
    for path in (netlist, report):
        if not Path(path).is_file():
            raise Failure(f"{path} is missing")
    if netlist not in NETLISTS:
        cells = read_netlist(netlist)
        driver = {}
        for name, (master, pins) in cells.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    driver[net] = name
        patterns = [(unit, re.compile(pattern)) for unit, pattern in UNITS[level]]

        def unit_of(name):
            for unit, pattern in patterns:
                if pattern.search(name):
                    return unit
            return None

        sequential = {name for name, (master, pins) in cells.items() if "CLK" in pins or master.startswith("RM_")
                      or master == "fal_lane"}
        owner = {}
        for name in sequential:
            unit = unit_of(name) or "other registers"
            stack = [net for pin, net in cells[name][1].items() if pin not in OUTPUT_PINS and pin != "CLK"]
            seen = set()
            while stack:
                net = stack.pop()
                source = driver.get(net)
                if source is None or source in sequential or source in seen:
                    continue
                seen.add(source)
                owner.setdefault(source, set()).add(unit)
                stack.extend(net for pin, net in cells[source][1].items() if pin not in OUTPUT_PINS)
        units = {}
        for name in cells:
            if name in sequential:
                master = cells[name][0]
                if master.startswith("RM_"):
                    units[name] = {"SRAM macros"}
                elif master == "fal_lane":
                    units[name] = {"hardened lanes"}
                else:
                    units[name] = {unit_of(name) or "other registers"}
            else:
                units[name] = owner.get(name, {"clock tree, buffers and other logic"})
        NETLISTS[netlist] = units
    units = NETLISTS[netlist]
    powers = read_power(report)
    if not powers:
        raise Failure(f"{report} holds no instance power")
    # Fill and decoupling cells are in the database but not in the netlist.
    unknown = set(powers) - set(units)
    unknown_power = sum(powers[name] for name in unknown)
    if unknown_power > 0.01 * sum(powers.values()):
        raise Failure(f"{len(unknown)} instances of {report} that draw {unknown_power * 1e3:.3f} mW are not in "
                      f"{netlist}, first {sorted(unknown)[0]}")
    totals = {"cells outside the netlist": unknown_power} if unknown else {}
    for name, power in powers.items():
        if name in unknown:
            continue
        for unit in units[name]:
            totals[unit] = totals.get(unit, 0.0) + power / len(units[name])
    return totals


def total_power(path):
    if not Path(path).is_file():
        raise Failure(f"power report {path} is missing")
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[:1] == ["Total"] and len(words) >= 5:
            return float(words[4])
    raise Failure(f"{path} has no total power")


# comparison of workloads

SIGNED_CHANGE = ["signed change and classification"]
SUMS = ["cell sum", "row prefix", "integral", "window sum"]


def compare(arguments):
    runs = {}
    for item in arguments.run:
        name, samples, lane_folder, top_folder = item.split(",")
        _, words = statistics(samples)
        lane_units = {}
        lane_total = 0.0
        pin_loads = total_power(Path(top_folder) / "power_pin_loads.rpt")
        for lane in range(LANES):
            folder = Path(lane_folder) / f"u_lane{lane}"
            for unit, power in unit_powers("fal_lane", arguments.lane_netlist, folder / "instance_power.rpt").items():
                lane_units[unit] = lane_units.get(unit, 0.0) + power
            lane_total += total_power(folder / "power.rpt")
            pin_loads += total_power(folder / "power_pin_loads.rpt")
        top_units = unit_powers("fal_top", arguments.top_netlist, Path(top_folder) / "instance_power.rpt")
        top_units.pop("hardened lanes", None)
        top_total = total_power(Path(top_folder) / "power.rpt")
        runs[name] = {
            "design_mw": (lane_total + top_total) * 1e3, "lanes_mw": lane_total * 1e3, "top_mw": top_total * 1e3,
            "pin_loads_mw": pin_loads * 1e3,
            "signed_change_mw": sum(lane_units.get(unit, 0.0) for unit in SIGNED_CHANGE) * 1e3,
            "sums_mw": sum(top_units.get(unit, 0.0) for unit in SUMS) * 1e3,
            "ring_mw": top_units.get("integral ring", 0.0) * 1e3,
            "converters_mw": lane_units.get("luminance converters", 0.0) * 1e3,
            "lane_sram_mw": lane_units.get("SRAM macros", 0.0) * 1e3,
            "top_sram_mw": top_units.get("SRAM macros", 0.0) * 1e3,
            "lane_units_mw": {unit: power * 1e3 for unit, power in lane_units.items()},
            "top_units_mw": {unit: power * 1e3 for unit, power in top_units.items()},
            "words": words,
        }

    lines = ["Workloads compared: power of the whole design and of the datapath units (gate-level activity),",
             "and datapath toggles per clock cycle, all words (dual-bit-type model / RTL simulation)", ""]
    lines.append("  workload      design mW  lanes mW  top mW  signed change mW  sums mW  ring mW  "
                 "converters mW  SRAMs lane/top mW  design without wires mW")
    for name, run in runs.items():
        lines.append(f"  {name:13s} {run['design_mw']:9.2f} {run['lanes_mw']:9.2f} {run['top_mw']:7.2f} "
                     f"{run['signed_change_mw']:17.3f} {run['sums_mw']:8.3f} {run['ring_mw']:8.3f} "
                     f"{run['converters_mw']:14.2f} {run['lane_sram_mw']:8.3f} / {run['top_sram_mw']:.3f}"
                     f"{run['pin_loads_mw']:15.2f}")
    lines.append("")
    lines.append("  workload      " + "  ".join(f"{name:>19s}" for name in DATAPATHS))
    for name, run in runs.items():
        cells = [f"{run['words'][path]['model_all_words']:8.2f} / {run['words'][path]['cycle_all_words']:8.2f}"
                 for path in DATAPATHS]
        lines.append(f"  {name:13s} " + "  ".join(f"{cell:>19s}" for cell in cells))
    lines.append("")

    comparable = [name for name in runs if name in arguments.same_geometry] or list(runs)
    verdict = {}
    for key, label in (("signed_change_mw", "signed change"), ("sums_mw", "sum datapaths"),
                       ("design_mw", "whole design")):
        most = max(comparable, key=lambda name: runs[name][key])
        verdict[key] = most
        lines.append(f"most power in the {label}, of {', '.join(comparable)}: {most} "
                     f"({runs[most][key]:.3f} mW)")
    for name, run in runs.items():
        run["toggles"] = {
            "signed change": {kind: run["words"]["signed change"][f"{kind}_all_words"] for kind in ("model", "cycle")},
            "sums": {kind: sum(run["words"][path][f"{kind}_all_words"] for path in SUMS) for kind in ("model", "cycle")},
        }
    for group in ("signed change", "sums"):
        for kind, label in (("model", "dual-bit-type model"), ("cycle", "RTL simulation")):
            ranking = sorted(comparable, key=lambda name: -runs[name]["toggles"][group][kind])
            verdict[f"{group} toggles, {kind}"] = ranking[0]
            lines.append(f"{group} toggles a cycle, {label}: " + ", ".join(
                f"{name} {runs[name]['toggles'][group][kind]:.2f}" for name in ranking))
    peak = arguments.peak
    if peak not in comparable:
        raise Failure(f"the peak workload {peak} is not among the compared runs")
    holds = verdict["signed_change_mw"] == peak and verdict["sums_mw"] == peak
    lines.append(f"the peak workload draws the most in both the signed-change and the sum datapaths: "
                 f"{'yes' if holds else 'no'}")
    if verdict["design_mw"] != peak:
        lines.append(f"the whole design draws more under {verdict['design_mw']} than under {peak}")
    report = "\n".join(lines) + "\n"
    Path(arguments.report).write_text(report)
    Path(arguments.report).with_suffix(".json").write_text(json.dumps(
        {"runs": runs, "verdict": verdict, "peak_holds": holds}, indent=1) + "\n")
    print(report, end="")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("activity", help="datapath word samples from a workload VCD")
    step.add_argument("vcd")
    step.add_argument("--out", required=True)
    step = commands.add_parser("model", help="dual-bit-type model against the simulated toggles")
    step.add_argument("samples")
    step.add_argument("--report")
    step = commands.add_parser("compare", help="power and toggles of the datapaths under each workload")
    step.add_argument("--run", action="append", required=True, metavar="NAME,SAMPLES,LANE_RUNS,TOP_RUN")
    step.add_argument("--lane-netlist", required=True)
    step.add_argument("--top-netlist", required=True)
    step.add_argument("--peak", default="peak")
    step.add_argument("--same-geometry", nargs="*", default=[], help="the runs whose verdicts are compared")
    step.add_argument("--report", required=True)
    arguments = parser.parse_args()
    try:
        {"activity": activity, "model": model, "compare": compare}[arguments.command](arguments)
    except Failure as failure:
        print(f"FAIL: {failure}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
