#!/usr/bin/env python3
"""Mutants of the release 2.0 clock gates: copies of the RTL, the bench's verdicts and their power."""

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

UNMUTATED = "unmutated"
DESIGNS = ("fal_lane", "fal_top")
LANES = 4
FIELDS = ("name", "kind", "level", "file", "copies", "cells", "original", "replacement")


class Failure(Exception):
    pass


# mutant list

def read_list(path):
    mutants = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        values = line.split("\t")
        if len(values) != len(FIELDS):
            raise Failure(f"{path}:{number}: {len(values)} fields, expected {len(FIELDS)}")
        mutant = dict(zip(FIELDS, values))
        if mutant["kind"] not in ("open", "reset", "control"):
            raise Failure(f"{path}:{number}: unknown kind {mutant['kind']}")
        if mutant["level"] not in ("lane", "top"):
            raise Failure(f"{path}:{number}: unknown level {mutant['level']}")
        mutants.append(mutant)
    names = [mutant["name"] for mutant in mutants]
    if len(set(names)) != len(names) or UNMUTATED in names:
        raise Failure(f"{path}: mutant names repeat or use '{UNMUTATED}'")
    return mutants


def apply(mutant, rtl):
    """Replace the mutant's text in the copy of rtl/, where it must stand exactly once."""
    path = Path(rtl) / Path(mutant["file"]).name
    text = path.read_text()
    found = text.count(mutant["original"])
    if found != 1:
        raise Failure(f"{mutant['name']}: '{mutant['original']}' found {found} times in {mutant['file']}")
    path.write_text(text.replace(mutant["original"], mutant["replacement"]))


# prepared runs

def bench_of(design):
    description = json.loads(Path(f"designs/{design}.json").read_text())
    return description["files"], description["bench"]


def designs_of(out):
    """The designs whose bench lists were prepared in out, both levels' if not recorded."""
    chosen = Path(out) / "designs.json"
    if chosen.is_file():
        return tuple(json.loads(chosen.read_text())["designs"])
    return DESIGNS


def prepare(arguments):
    out = Path(arguments.out)
    variants = [{"name": UNMUTATED}] + read_list(arguments.list)
    models = [str(Path(model).resolve()) for model in arguments.models]
    for model in models:
        if not Path(model).is_file():
            raise Failure(f"simulation model {model} is missing")
    source_folder = arguments.rtl.rstrip("/") + "/"
    out.mkdir(parents=True, exist_ok=True)
    (out / "designs.json").write_text(json.dumps({"rtl": arguments.rtl, "designs": list(arguments.designs)}) + "\n")
    runs = 0
    for variant in variants:
        folder = out / variant["name"]
        rtl = folder / "rtl"
        if rtl.exists():
            shutil.rmtree(rtl)
        shutil.copytree(arguments.rtl, rtl)
        if variant["name"] != UNMUTATED:
            apply(variant, rtl)
        for design in arguments.designs:
            files, bench = bench_of(design)
            sources = []
            for name in files + bench["files"]:
                source = rtl / Path(name).name if name.startswith(source_folder) else Path(name)
                sources.append(str(source.resolve()))
            for index, plusargs in enumerate(bench["plusargs"], 1):
                run = folder / design / f"run{index:02d}"
                run.mkdir(parents=True, exist_ok=True)
                seed = re.search(r"\+seed=(\d+)", plusargs)
                if not seed:
                    raise Failure(f"{design}: bench run '{plusargs}' names no seed")
                (run / "files.f").write_text("\n".join(models + sources) + "\n")
                (run / "plusargs.f").write_text("\n".join(plusargs.split()) + "\n")
                (run / "seed").write_text(seed.group(1) + "\n")
                for stale in ("sim.log", "sim.rc"):
                    (run / stale).unlink(missing_ok=True)
                runs += 1
    print(f"{len(variants) - 1} mutants and the unmutated RTL, {runs} runs in {out}")


# verdicts

STARTED = re.compile(r"^[\d.]+ ns: test \S+, seed", re.M)


def run_verdict(run):
    """pass, fail, time-out or crash, with the line that tells."""
    rc_file, log_file = run / "sim.rc", run / "sim.log"
    if not rc_file.is_file() or not log_file.is_file():
        return "not run", ""
    code = int(rc_file.read_text().split()[0])
    log = log_file.read_text(errors="replace")
    errors = [line for line in log.splitlines() if line.startswith("ERROR")]
    if code in (124, 137):
        return "time-out", f"exit {code}"
    if "\nBENCH FAIL" in "\n" + log:
        return "fail", errors[0] if errors else "BENCH FAIL"
    if code == 0 and "\nBENCH PASS" in "\n" + log:
        return "pass", ""
    # An error that stops a started bench is a failed run. Without the bench's
    # first line the sources did not build, and that is no verdict on the mutant.
    if code == 1 and STARTED.search(log) and errors:
        return "fail", errors[0]
    tail = [line for line in log.splitlines() if line.strip()][-1:] or ["empty log"]
    return "crash", f"exit {code}: {tail[0]}"


def variant_runs(out, name):
    runs = []
    for design in designs_of(out):
        _, bench = bench_of(design)
        for index, plusargs in enumerate(bench["plusargs"], 1):
            folder = Path(out) / name / design / f"run{index:02d}"
            verdict, reason = run_verdict(folder)
            runs.append({"design": design, "run": f"run{index:02d}", "plusargs": plusargs,
                         "verdict": verdict, "reason": reason[:160]})
    return runs


def baseline(arguments):
    runs = variant_runs(arguments.out, UNMUTATED)
    bad = [run for run in runs if run["verdict"] != "pass"]
    for run in runs:
        print(f"{UNMUTATED} {run['design']} {run['run']} {run['plusargs']}: {run['verdict']} {run['reason']}")
    stamp = Path(arguments.out) / UNMUTATED / "passed"
    if bad:
        stamp.unlink(missing_ok=True)
        raise Failure(f"{len(bad)} of {len(runs)} runs of the unmutated RTL did not pass, so no mutant is judged")
    stamp.write_text(f"{len(runs)} runs passed\n")


def mutant_verdict(runs):
    failed = [run for run in runs if run["verdict"] == "fail"]
    broken = [run for run in runs if run["verdict"] in ("crash", "time-out", "not run")]
    if failed:
        return "killed", failed, broken
    if broken:
        return broken[0]["verdict"], failed, broken
    return "survived", failed, broken


def short_run(plusargs):
    words = dict(word[1:].split("=", 1) for word in plusargs.split() if "=" in word)
    return f"{words.get('test')}/{words.get('seed')}"


def killing_runs(failed, designs=DESIGNS):
    """The failing runs by test and seed, once if both levels' lists fail alike."""
    by_design = {design: [short_run(run["plusargs"]) for run in failed if run["design"] == design]
                 for design in designs}
    if len(designs) == 1:
        return " ".join(by_design[designs[0]])
    if all(runs == by_design[designs[0]] for runs in by_design.values()):
        return " ".join(by_design[designs[0]]) + (" (both lists)" if len(designs) == 2 else " (all lists)")
    return "; ".join(f"{design} {' '.join(runs) or 'none'}" for design, runs in by_design.items())


def judge(arguments):
    out = Path(arguments.out)
    if not (out / UNMUTATED / "passed").is_file():
        raise Failure("the unmutated RTL has not passed every run")
    mutants = read_list(arguments.list)
    designs = designs_of(out)
    result = {}
    lists = "both levels' bench lists" if designs == DESIGNS else \
        ", ".join(designs) + (" bench list" if len(designs) == 1 else " bench lists")
    lines = [f"{arguments.title} ({lists}, {len(variant_runs(out, UNMUTATED))} runs a mutant)", ""]
    header = f"{'mutant':26s} {'kind':8s} {'level':6s} {'copies':24s} {'verdict':9s} {'failed':>6s}  failing runs (test/seed)"
    lines += [header, "-" * len(header)]
    problems = []
    for mutant in mutants:
        runs = variant_runs(out, mutant["name"])
        verdict, failed, broken = mutant_verdict(runs)
        first = ""
        if failed:
            run = failed[0]
            first = f"{killing_runs(failed, designs)}; first: {run['design']} {run['plusargs']}: {run['reason']}"
        elif broken:
            run = broken[0]
            first = f"{run['design']} {run['plusargs']}: {run['verdict']} {run['reason']}"
        lines.append(f"{mutant['name']:26s} {mutant['kind']:8s} {mutant['level']:6s} {mutant['copies']:24s} "
                     f"{verdict:9s} {len(failed):>6d}  {first}")
        if broken:
            problems.append(f"{mutant['name']}: {len(broken)} runs crashed, timed out or did not run")
        if mutant["kind"] == "control" and verdict != "killed":
            problems.append(f"{mutant['name']}: the control mutant was not killed")
        result[mutant["name"]] = dict(mutant, verdict=verdict, runs=runs)
    lines.append("")
    survivors = [name for name, entry in result.items() if entry["verdict"] == "survived"]
    lines.append(f"killed {sum(entry['verdict'] == 'killed' for entry in result.values())}, "
                 f"survived {len(survivors)}: {' '.join(survivors) or 'none'}")
    lines += [f"FAIL: {problem}" for problem in problems]
    report = "\n".join(lines) + "\n"
    (out / "report.txt").write_text(report)
    (out / "report.json").write_text(json.dumps(result, indent=1) + "\n")
    (out / "survivors.txt").write_text("".join(f"{name}\n" for name in survivors))
    print(report, end="")
    if problems:
        raise Failure(f"{len(problems)} problems, see {out / 'report.txt'}")


# routed netlists

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)(?=\s*[,)]|\s*$)", re.S)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def instances(text):
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: plain(net) for pin, net in PIN.findall(body)}
        yield cell, plain(name), pins, match


def cell_pattern(pattern):
    return re.compile(re.escape(pattern).replace(r"\*", r"[^.]+") + r"$")


def gate_cells(text, mutant):
    pattern = cell_pattern(mutant["cells"])
    found = [(name, pins, match) for cell, name, pins, match in instances(text)
             if cell.startswith("sg13g2_slgcp") and pattern.match(name)]
    copies = int(mutant["copies"].split()[0])
    if len(found) != copies:
        raise Failure(f"{mutant['name']}: {len(found)} gate cells match {mutant['cells']}, expected {copies}")
    return found


def tie(arguments):
    """A copy of a routed netlist with the mutant's gate cells held open (GATE tied high)."""
    mutant = {entry["name"]: entry for entry in read_list(arguments.list)}[arguments.mutant]
    text = Path(arguments.netlist).read_text()
    pieces, last = [], 0
    for name, pins, match in gate_cells(text, mutant):
        body = match.group(0)
        tied, count = re.subn(r"\.GATE\(\s*[^()]*?\s*\)", ".GATE(1'b1)", body)
        if count != 1:
            raise Failure(f"{name}: {count} GATE pins")
        pieces += [text[last:match.start()], tied]
        last = match.end()
        print(f"{arguments.mutant}: {name} GATE {pins.get('GATE')} -> 1'b1")
    pieces.append(text[last:])
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text("".join(pieces))


OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK"}


def gated_registers(text, mutant):
    """Registers clocked by each of the mutant's gate cells, through the clock buffers behind them."""
    cells = list(instances(text))
    loads = {}
    for cell, name, pins, _ in cells:
        for pin, net in pins.items():
            if pin not in OUTPUTS:
                loads.setdefault(net, []).append((cell, name, pin, pins))
    counts = {}
    for gate, pins, _ in gate_cells(text, mutant):
        registers, others, nets = [], [], [pins["GCLK"]]
        while nets:
            net = nets.pop()
            for cell, name, pin, cell_pins in loads.get(net, []):
                if name == gate:
                    continue
                if re.match(r"sg13g2_(buf|inv|clkbuf)", cell) and pin == "A":
                    nets.append(cell_pins.get("X") or cell_pins.get("Y"))
                elif pin == "CLK" and re.match(r"sg13g2_s?df", cell):
                    registers.append(name)
                else:
                    others.append(f"{name}.{pin}")
        if others:
            raise Failure(f"{gate}: the gated clock also reaches {', '.join(others[:5])}")
        counts[gate] = registers
    return counts


def registers(arguments):
    result = {}
    text = {"lane": Path(arguments.lane_netlist).read_text(), "top": Path(arguments.top_netlist).read_text()}
    for mutant in read_list(arguments.list):
        counts = gated_registers(text[mutant["level"]], mutant)
        result[mutant["name"]] = {gate: len(names) for gate, names in counts.items()}
        print(f"{mutant['name']}: {sum(result[mutant['name']].values())} registers behind "
              f"{len(counts)} gate cells")
    Path(arguments.out).write_text(json.dumps(result, indent=1) + "\n")


# gated clock edges of an RTL run

def vcd_clocks(path, mutant):
    """VCD codes of the gated_clk of each copy of the mutant's gate, by scope."""
    gate = mutant["cells"].rsplit(".u_cell", 1)[0]
    prefix = r"fal_tb\.dut\." + (r"u_lane\d+\." if mutant["level"] == "lane" else "")
    pattern = re.compile(prefix + re.escape(gate).replace(r"\*", r"[^.]+") + "$")
    scope, codes = [], {}
    with open(path, errors="replace") as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var" and words[4] == "gated_clk" and pattern.match(".".join(scope)):
                codes[".".join(scope)] = words[3]
            elif words[0] == "$enddefinitions":
                break
    return codes


def edges(arguments):
    """Rising edges of the gated clocks of each named mutant's gate in one RTL run."""
    listed = {entry["name"]: entry for entry in read_list(arguments.list)}
    wanted, scopes = {}, {}
    for name in arguments.mutant:
        mutant = listed[name]
        codes = vcd_clocks(arguments.vcd, mutant)
        copies = int(mutant["copies"].split()[0]) * (LANES if mutant["level"] == "lane" else 1)
        if len(codes) != copies:
            raise Failure(f"{arguments.vcd}: {len(codes)} gated clocks of {mutant['cells']}, expected {copies}")
        scopes[name] = codes
        wanted.update({code: scope for scope, code in codes.items()})
    patterns = "".join(f"{value}{code}\n" for code in wanted for value in "01xz")
    changes = subprocess.run(["grep", "-a", "-x", "-F", "-f", "-", arguments.vcd], input=patterns,
                             capture_output=True, text=True, env={"LC_ALL": "C"})
    if changes.returncode not in (0, 1):
        raise Failure(f"grep failed on {arguments.vcd}: {changes.stderr.strip()}")
    rising = {code: 0 for code in wanted}
    level = {code: "x" for code in wanted}
    for line in changes.stdout.splitlines():
        value, code = line[0], line[1:]
        if value == "1" and level[code] == "0":
            rising[code] += 1
        level[code] = value
    log = Path(arguments.vcd).parent / "workload.log"
    finish = re.findall(r"^([\d.]+) ns: ", log.read_text(), re.M) if log.is_file() else []
    result = {"vcd": arguments.vcd, "end_ns": float(finish[-1]) if finish else None,
              "edges": {name: {scope: rising[code] for scope, code in codes.items()} for name, codes in scopes.items()}}
    Path(arguments.out).write_text(json.dumps(result, indent=1) + "\n")
    for name, counts in result["edges"].items():
        print(f"{name}: {sum(counts.values())} gated clock edges in {len(counts)} gates")


# power

GROUP_LINE = re.compile(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)")


def total_mw(report):
    path = Path(report)
    if not path.is_file():
        raise Failure(f"power report {path} is missing")
    for line in path.read_text().splitlines():
        match = GROUP_LINE.match(line)
        if match and match.group(1) == "Total":
            return float(match.group(5)) * 1e3
    raise Failure(f"{path} has no Total line")


def instance_power(report):
    """Internal, switching, leakage and total power of each instance, in W."""
    path = Path(report)
    if not path.is_file():
        raise Failure(f"instance power report {path} is missing")
    result = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) == 5:
            try:
                values = [float(word) for word in words[:4]]
            except ValueError:
                continue
            result[re.sub(r"\\(.)", r"\1", words[4])] = values
    if not result:
        raise Failure(f"{path} names no instance")
    return result


def design_power(folder, lane_folder=None, top_folder=None):
    lane_folder = Path(lane_folder) if lane_folder else Path(folder) / "lane"
    top_folder = Path(top_folder) if top_folder else Path(folder) / "top"
    lanes = [total_mw(lane_folder / f"u_lane{lane}/power.rpt") for lane in range(LANES)]
    top = total_mw(top_folder / "power.rpt")
    return {"lanes": lanes, "top": top, "design": top + sum(lanes)}


def clock_activity(activity, net):
    with open(activity) as handle:
        duration = None
        for line in handle:
            words = line.split()
            if words[:1] == ["duration_ns"]:
                duration = float(words[1])
            elif words and words[0] == net:
                return int(words[1]), duration
    raise Failure(f"{activity} has no net {net}")


def derived(mutant, edge_runs, netlist, held_report, activity):
    """Power of the extra gated clock edges of a reset-term mutant, at the registers' clock-pin energy."""
    reference, changed = (json.loads(Path(run).read_text())["edges"][mutant["name"]] for run in edge_runs)
    if set(reference) != set(changed):
        raise Failure(f"{mutant['name']}: the two runs count different gates")
    extra = sum(changed.values()) - sum(reference.values())
    text = Path(netlist).read_text()
    held = instance_power(held_report)
    energy, count = [], 0
    for gate, names in gated_registers(text, mutant).items():
        pins = next(pins for _, name, pins, _ in instances(text) if name == gate)
        toggles, duration = clock_activity(activity, pins["GCLK"])
        if toggles == 0:
            raise Failure(f"{gate}: its gated clock does not toggle in {activity}, so no energy an edge")
        rising = toggles / 2.0
        for name in names:
            if name not in held:
                raise Failure(f"{held_report} lacks register {name}")
        # energy of one edge at the registers' clock pins, in J
        energy.append(sum(held[name][0] for name in names) * duration * 1e-9 / rising)
        count += len(names)
    per_edge = sum(energy) / len(energy)
    return {"extra_edges": extra, "energy_pj_per_gate_edge": per_edge * 1e12, "registers": count,
            "duration_ns": duration, "delta_mw": extra * per_edge / (duration * 1e-9) * 1e3}


def power(arguments):
    out = Path(arguments.out)
    mutants = {entry["name"]: entry for entry in read_list(arguments.list)}
    registers_json = json.loads(Path(arguments.registers).read_text())
    reference = design_power(out / UNMUTATED)
    result = {"unmutated": reference}
    lines = ["Power of the surviving gate mutants at sign-off's workload (the bench's workload run from time 0),",
             "open engine, routed layout and its parasitics; lanes one by one, the top with its four lanes", "",
             f"unmutated: lanes {' '.join(f'{value:.4f}' for value in reference['lanes'])} mW, "
             f"top own {reference['top']:.4f} mW, with lanes {reference['design']:.4f} mW", ""]
    if arguments.build_reference:
        lane_folder, top_folder = arguments.build_reference
        build = design_power(None, lane_folder, top_folder)
        lines[-1:-1] = [f"the build's own bench_workload run: lanes {' '.join(f'{value:.4f}' for value in build['lanes'])} "
                        f"mW, top own {build['top']:.4f} mW, with lanes {build['design']:.4f} mW "
                        f"({reference['design'] - build['design']:+.4f} mW here)"]
        result["build_reference"] = build
    header = (f"{'mutant':22s} {'how':9s} {'gates':>5s} {'registers':>9s} {'lane change (mW each)':>38s} "
              f"{'top own':>9s} {'with lanes':>10s}")
    lines += [header, "-" * len(header)]
    for name in arguments.simulated:
        mutant = mutants[name]
        figures = design_power(out / name)
        lane_change = [a - b for a, b in zip(figures["lanes"], reference["lanes"])]
        top_change = figures["top"] - reference["top"]
        design_change = figures["design"] - reference["design"]
        gates = registers_json[name]
        result[name] = dict(figures, lane_change=lane_change, top_change=top_change, design_change=design_change,
                            registers=sum(gates.values()), gates=len(gates), how="simulated")
        lines.append(f"{name:22s} {'simulated':9s} {len(gates):5d} {sum(gates.values()):9d} "
                     f"{' '.join(f'{value:+9.4f}' for value in lane_change):>38s} {top_change:+9.4f} "
                     f"{design_change:+10.4f}")
    for item in arguments.derived:
        name, reference_edges, mutant_edges = item.split(",")
        mutant = mutants[name]
        level = mutant["level"]
        netlist = arguments.lane_netlist if level == "lane" else arguments.top_netlist
        held = arguments.lane_held if level == "lane" else arguments.top_held
        activity = arguments.lane_activity if level == "lane" else arguments.top_activity
        figures = derived(mutant, (reference_edges, mutant_edges), netlist, held, activity)
        gates = registers_json[name]
        result[name] = dict(figures, gates=len(gates), how="derived")
        # Lane edges are counted over the four lanes, so a lane gets a quarter.
        each = figures["delta_mw"] / LANES if level == "lane" else None
        lane_text = f"{each:+.6f} each" if each is not None else ""
        top_text = "" if level == "lane" else f"{figures['delta_mw']:+.6f}"
        lines.append(f"{name:22s} {'derived':9s} {len(gates):5d} {sum(gates.values()):9d} {lane_text:>38s} "
                     f"{top_text:>9s} {figures['delta_mw']:+10.6f}")
        lines.append(f"{'':22s} {figures['extra_edges']:+d} gated clock edges, "
                     f"{figures['energy_pj_per_gate_edge']:.3f} pJ a gate's edge at its registers' clock pins")
    lines += ["", "Simulated rows are differences of the engine's totals, which it gives to five digits (0.0001 mW "
              "for a lane, 0.001 mW for the top).",
              "Derived rows price the change in gated clock edges of an RTL workload run at the registers' clock-pin",
              "energy of the unmutated layout (register data held); they are not simulated at gate level."]
    report = "\n".join(lines) + "\n"
    (out / "power.txt").write_text(report)
    (out / "power.json").write_text(json.dumps(result, indent=1) + "\n")
    print(report, end="")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("prepare", help="mutated copies of rtl/ and the file lists of every bench run")
    step.add_argument("--list", required=True)
    step.add_argument("--out", required=True)
    step.add_argument("--models", nargs="+", required=True, help="cell and SRAM models, read first")
    step.add_argument("--rtl", default="rtl", help="RTL folder copied for each mutant")
    step.add_argument("--designs", nargs="+", default=list(DESIGNS),
                      help="design descriptions whose bench lists run, and whose sources under --rtl are mutated")
    step = commands.add_parser("baseline", help="every run of the unmutated RTL must pass")
    step.add_argument("--out", required=True)
    step = commands.add_parser("judge", help="killed or survived, from the runs' logs and exit codes")
    step.add_argument("--list", required=True)
    step.add_argument("--out", required=True)
    step.add_argument("--title", default="Mutants of the release 2.0 clock gates on the locked bench at RTL",
                      help="first words of the report's header")
    step = commands.add_parser("tie", help="a routed netlist with the mutant's gate cells held open")
    step.add_argument("--list", required=True)
    step.add_argument("--mutant", required=True)
    step.add_argument("--netlist", required=True)
    step.add_argument("--out", required=True)
    step = commands.add_parser("registers", help="registers behind each mutant's gate cells")
    step.add_argument("--list", required=True)
    step.add_argument("--lane-netlist", required=True)
    step.add_argument("--top-netlist", required=True)
    step.add_argument("--out", required=True)
    step = commands.add_parser("edges", help="rising edges of a gate's gated clocks in an RTL VCD")
    step.add_argument("vcd")
    step.add_argument("--list", required=True)
    step.add_argument("--mutant", nargs="+", required=True)
    step.add_argument("--out", required=True)
    step = commands.add_parser("power", help="power of each surviving mutant against the unmutated run")
    step.add_argument("--list", required=True)
    step.add_argument("--out", required=True)
    step.add_argument("--registers", required=True)
    step.add_argument("--simulated", nargs="*", default=[])
    step.add_argument("--derived", nargs="*", default=[], metavar="MUTANT,REFERENCE_EDGES,MUTANT_EDGES")
    step.add_argument("--lane-netlist", required=True)
    step.add_argument("--top-netlist", required=True)
    step.add_argument("--lane-held", help="the lane's open-engine instance power with register data held")
    step.add_argument("--top-held")
    step.add_argument("--build-reference", nargs=2, metavar=("OPEN_LANE_RUNS", "OPEN_TOP_RUN"),
                      help="the build's own open-engine runs of the same workload, for comparison")
    step.add_argument("--lane-activity")
    step.add_argument("--top-activity")
    arguments = parser.parse_args()
    try:
        {"prepare": prepare, "baseline": baseline, "judge": judge, "tie": tie, "registers": registers,
         "edges": edges, "power": power}[arguments.command](arguments)
    except Failure as failure:
        print(f"FAIL: {failure}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
