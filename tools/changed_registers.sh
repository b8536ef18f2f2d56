#!/bin/bash
# Registers whose next state differs between two netlists of a level:
# LEVEL RELEASED CHANGED CLOCKS MACROS HARDENED OUT
set -euo pipefail

level=$1
released=$2
changed=$3
clocks=$4
macros=$5
hardened=$6
out=$(realpath -m "$7")
threads=${THREADS:-4}

libraries=("$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
for macro in $macros; do
    libraries+=("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib")
done
for block in $hardened; do
    libraries+=("$(realpath build/$block/final/${block}_slow.lib)")
done

# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs one level below.
work=$(realpath -m "$(dirname "$out")/changed_registers")
rm -rf "$work"
mkdir -p "$work/in"
cp "$released" "$work/in/released.v"
cp "$changed" "$work/in/changed.v"

quoted() { local items=(); for word in "$@"; do items+=("'$word'"); done; local IFS=,; echo "[${items[*]}]"; }
cat > "$work/job.yaml" <<JOB
input_paths: ['in/released.v', 'in/changed.v']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: $(quoted "${libraries[@]}")
registers: paired
clock: $(quoted $clocks)
control_rule: off
max_reported_differences: 10000
budget_wall_s: 1800
threads: $threads
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

# Registers that exist only in the changed netlist have no partner, so the
# checker ends without a verdict (exit 2) and lists, in its diagnosis, the
# paired points that differ. Any other ending fails: a pass means nothing
# changed, and an undecided point or another reason leaves the list unsure.
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
python3 - "$status" report.json "$out" <<'PY'
import json, sys

status, report_path, out = int(sys.argv[1]), sys.argv[2], sys.argv[3]
report = json.load(open(report_path))
diagnosis = report.get("diagnosis") or {}
reasons = [reason["code"] for reason in report.get("reasons", [])]
failing = diagnosis.get("failing", [])
unmatched = diagnosis.get("unmatched", [])
problems = []
if status not in (1, 2):
    problems.append(f"checker exit {status}, where a difference was expected")
if status == 2 and reasons != ["unmatched-registers"]:
    problems.append(f"no verdict for {reasons}")
if diagnosis.get("undecided", 0):
    problems.append(f"{diagnosis['undecided']} points undecided")
if diagnosis.get("failing_found", 0) != len(failing) or report["comparison"].get("differences_truncated"):
    problems.append("the list of differing points is cut short")
if any(item["design"] != "candidate" for item in unmatched):
    problems.append("a released register has no partner: " + ", ".join(
        item["register"] for item in unmatched if item["design"] != "candidate"))
if problems:
    sys.exit("changed registers: " + "; ".join(problems))

registers = set()
for point in failing:
    name, _, pin = point["candidate"].rpartition(":")
    if pin != "data" or not name:
        sys.exit(f"changed registers: differing point {point['candidate']} is not a register's data")
    registers.add(name)
with open(out, "w") as handle:
    for name in sorted(registers):
        handle.write(name + "\n")
print(f"changed registers: {len(registers)} paired registers differ, "
      f"{len(unmatched)} registers are new")
PY
