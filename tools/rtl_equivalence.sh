#!/bin/bash
# Register-by-register proof of a level's RTL against release 2.1's:
# LEVEL CLOCKS RESETS MACROS GOLDEN_SOURCES CANDIDATE_SOURCES
set -euo pipefail

level=$1
clocks=$2
resets=$3
macros=$4
golden_sources=$5
candidate_sources=$6
threads=${THREADS:-4}
budget=${PROOF_BUDGET_S:-600}
# Under the default step budget the search for a trace stopped after 6 s at
# the top's configuration registers and the run ended without an answer, and
# 10^8 steps left the top's bit-level form undecided. The steps are set far
# above both, so that the wall budget is what binds.
steps=${PROOF_STEPS:-100000000000}
declared=$(realpath "${DECLARED_REGISTERS:-signoff/declared_registers.txt}")

# Exit codes: 0 equivalent, 1 a difference, 2 no answer, 3 registers added or
# removed that signoff/declared_registers.txt does not declare, or declared ones
# that are not there.
fail() { echo "rtl equivalence: $level: $2"; exit "$1"; }

libraries=("$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
for macro in $macros; do
    libraries+=("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib")
done
box_words=()
for block in ${BLACKBOXES:-}; do box_words+=(--blackbox "$block"); done

# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the real build folder with its inputs one level below.
work=$(realpath -m "${PROOF_DIR:-build/$level/rtl_equivalence}")
rm -rf "$work"
mkdir -p "$work/in"
started=$SECONDS

# word-level reference and bit-level form of each release
for side in golden candidate; do
    if [ $side = golden ]; then sources=$golden_sources; else sources=$candidate_sources; fi
    lib_words=()
    for library in "${libraries[@]}"; do lib_words+=(--lib "$library"); done
    gatesyn ref --top "$level" "${lib_words[@]}" "${box_words[@]}" --threads "$threads" \
        --findings "$work/in/$side.findings" -o "$work/in/$side.ref.v" $sources \
        > "$work/$side.ref.log" 2>&1 || { tail -20 "$work/$side.ref.log"; fail 2 "no reference of the $side"; }
    gatesyn tools/rtl_gates.tcl level "$level" out "$work/in/$side.gates.v" rtl "$sources" macros "$macros" \
        blackboxes "${BLACKBOXES:-}" threads "$threads" \
        > "$work/$side.gates.log" 2>&1 || { tail -20 "$work/$side.gates.log"; fail 2 "no bit-level form of the $side"; }
done

# registers that one release has and the other lacks, against the declared list
python3 - "$level" "$declared" "$work" <<'PY' || exit $?
import re, sys

level, declared_path, work = sys.argv[1:]
cell = re.compile(r"^\s*\\\$_[A-Z]*(?:DFF|LATCH)[A-Z0-9]*_[A-Z0-9_]*\s+\\?(\S+?)\$_[A-Z0-9_]+_\s*\(")
bit = re.compile(r"\[\d+\]$")

def registers(side):
    names = set()
    with open(f"{work}/in/{side}.gates.v") as netlist:
        for line in netlist:
            match = cell.match(line)
            if match:
                names.add(bit.sub("", match.group(1)))
    with open(f"{work}/registers.{side}.txt", "w") as listing:
        listing.writelines(name + "\n" for name in sorted(names))
    return names

golden = registers("golden")
candidate = registers("candidate")
found = {("added", name) for name in candidate - golden} | {("removed", name) for name in golden - candidate}

declared = []
problems = []
with open(declared_path) as table:
    for number, line in enumerate(table, 1):
        words = line.split("#", 1)[0].split(None, 3)
        if not words:
            continue
        if len(words) < 4 or words[1] not in ("added", "removed"):
            problems.append(f"{declared_path}:{number}: wants LEVEL added|removed REGISTER REASON")
        elif words[0] == level:
            declared.append((words[1], words[2], re.compile(re.escape(words[2]).replace(r"\*", ".*") + "$")))

for change, name in sorted(found):
    if not any(change == kind and pattern.match(name) for kind, _, pattern in declared):
        problems.append(f"register {name} is {change} in the candidate and not declared")
for kind, text, pattern in declared:
    if not any(change == kind and pattern.match(name) for change, name in found):
        problems.append(f"declared {kind} register {text} is not {kind}")
if problems:
    print("\n".join(f"rtl equivalence: {level}: {problem}" for problem in problems))
    sys.exit(3)
print(f"rtl equivalence: {level}: {len(golden)} registers in the golden, {len(candidate)} in the candidate, "
      f"{len(found)} of them added or removed, as declared")
PY
declared_count=$(grep -cE "^$level[[:space:]]" "$declared" || true)

quoted() { local items=(); for word in "$@"; do items+=("'$word'"); done; local IFS=,; echo "[${items[*]}]"; }
reset_map() { local items=(); for port in "$@"; do items+=("$port: 0"); done; local IFS=,; echo "{${items[*]}}"; }

# The control rule is off at both levels. The only clock controls that the
# candidate adds are the kit's latch-based gates, whose enables sign-off
# times against the gate, and the top has two clocks.
prove() {
    local name=$1 golden=$2 candidate=$3 settings=$4 status=0 start=$SECONDS
    cat > "$work/$name.yaml" <<JOB
input_paths:
  - $golden
  - $candidate
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: $(quoted "${libraries[@]}")
clock: $(quoted $clocks)
control_rule: off
budget_wall_s: $budget
budget_steps: $steps
threads: $threads
report_json: '$name.json'
log_file: '$name.log'
$settings
JOB
    (cd "$work" && eqcheck --config "$name.yaml" > "$name.out" 2>&1) || status=$?
    echo "rtl equivalence: $level: $name: $(grep -h 'Verdict:' "$work/$name.out" | sed 's/.*Verdict: //; s/).*/)/') in $((SECONDS - start)) s"
    return $status
}

# Each bit-level form is first proved equal to the reference of its own RTL.
# An x of the RTL may take any value there, which is what the fixed values
# of the bit-level form rest on.
for side in golden candidate; do
    golden_x=free
    if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/in/$side.findings"; then golden_x=dont_care; fi
    status=0
    prove "${side}_form" "['in/$side.ref.v', 'in/$side.ref.v.boxes']" "['in/$side.gates.v', 'in/$side.ref.v.boxes']" \
        "mode: replace
golden_x: $golden_x
coarse_cells: true
fine_cells: both" || status=$?
    [ $status -eq 0 ] || fail 2 "the bit-level form of the $side is not proved equal to its RTL (eqcheck exit $status)"
done

# the claim: registers paired one to one, each kit clock gate as an enable
golden_inputs="['in/golden.gates.v', 'in/golden.ref.v.boxes']"
candidate_inputs="['in/candidate.gates.v', 'in/candidate.ref.v.boxes']"
status=0
prove paired "$golden_inputs" "$candidate_inputs" "registers: paired
clock_gates: as_enables
fine_cells: both
constants: {scan_en: 0}" || status=$?

claim="register by register"
if [ $status -eq 2 ] && [ "$declared_count" -gt 0 ] && \
   python3 -c 'import json, sys; sys.exit([r["code"] for r in json.load(open(sys.argv[1]))["reasons"]] != ["unmatched-registers"])' \
       "$work/paired.json"; then
    # A register without a partner is free in a paired comparison, so what it
    # drives can't be decided. With declared registers, the level is
    # proved from reset with the registers free instead.
    status=0
    prove from_reset "$golden_inputs" "$candidate_inputs" "registers: free
mode: reset
reset: $(reset_map $resets)
reset_cycles: 2
clock_gates: as_enables
fine_cells: both
constants: {scan_en: 0}" || status=$?
    claim="from reset with registers free, since the declared registers have no partner"
    report=from_reset
else
    report=paired
fi

case $status in
    0) ;;
    1) grep -h "diagnosis" "$work/$report.out" | head -6 | sed 's/^.*diagnosis: /  /'
       fail 1 "not equivalent to release 2.1 (eqcheck exit 1)" ;;
    *) grep -h "diagnosis" "$work/$report.out" | head -6 | sed 's/^.*diagnosis: /  /'
       fail 2 "no answer (eqcheck exit $status), which never passes" ;;
esac

gates() { grep -c '^\s*sg13g2_slgcp_1 ' "$work/in/$1.gates.v" || true; }
echo "rtl equivalence: $level: eqcheck's claim: $(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["claim"])' "$work/$report.json")"
echo "rtl equivalence: $level: EQUIVALENT to release 2.1, $claim; clock gates $(gates golden) in the golden and" \
     "$(gates candidate) in the candidate, as enables with scan_en at 0, in $((SECONDS - started)) s"
