#!/bin/bash
# Equivalence of a level's netlist with its RTL: LEVEL NETLIST STAGES CLOCKS MACROS RTL...
set -euo pipefail

level=$1
netlist=$2
stages=$3
clocks=$4
macros=$5
shift 5
threads=${THREADS:-4}
budget=${PROOF_BUDGET_S:-1800}

libraries=("$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
for macro in $macros; do
    libraries+=("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib")
done

# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the real build folder with its inputs one level below.
work=$(realpath -m "${PROOF_DIR:-build/$level/equivalence}")
rm -rf "$work"
mkdir -p "$work/in"

lib_words=()
for library in "${libraries[@]}"; do lib_words+=(--lib "$library"); done
for block in ${BLACKBOXES:-}; do lib_words+=(--blackbox "$block"); done
# Scan is held off (scan_en 0) and the scan outputs are left out of both
# sides, since the RTL ties them low and the chains replace the ties.
gatesyn ref --top "$level" "${lib_words[@]}" --remove-port scan_out --threads "$threads" \
    --findings "$work/in/reference.findings" -o "$work/in/reference.v" "$@" \
    > "$work/reference.log" 2>&1 || { tail -20 "$work/reference.log"; exit 1; }

# The netlist copy keeps scan_out only as an inner wire.
perl -0777 -pe 's/(module\s+\w+\s*\([^;]*?)(,\s*scan_out\b|\bscan_out\s*,)/$1/s;
                s/^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out;/$1wire$2 scan_out;/m' \
    "$netlist" > "$work/in/netlist.v"
if grep -qE '^\s*output.*\<scan_out\>' "$work/in/netlist.v"; then
    echo "equivalence: scan_out is still a port of the netlist copy"
    exit 1
fi
cp -r "$stages" "$work/in/stages"

# Values that the RTL leaves open may take any value in the netlist.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/in/reference.findings"; then
    golden_x=dont_care
fi
control_rule=""
if [ "$(wc -w <<< "$clocks")" -gt 1 ]; then
    control_rule="control_rule: off"
fi

quoted() { local out=(); for word in "$@"; do out+=("'$word'"); done; local IFS=,; echo "[${out[*]}]"; }
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: $(quoted "${libraries[@]}")
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: $(quoted $clocks)
constants: {scan_en: 0}
hints: ['in/stages']
budget_wall_s: $budget
threads: $threads
report_json: 'report.json'
log_file: 'eqcheck.log'
$control_rule
EOF

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
if [ "$status" -ne 0 ]; then
    echo "equivalence: $level not proved (eqcheck exit $status, 1 differs, 2 no answer)"
    exit 1
fi
