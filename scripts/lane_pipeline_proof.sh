#!/bin/bash
# Sequential equivalence of the lane's converter and classifier with another release's, at their ports
# GOLDEN_COMMIT CANDIDATE_FOLDER WORK_FOLDER
set -uo pipefail

golden_commit=$1
candidate=$(realpath "$2")
work=$(realpath -m "$3")
threads=${THREADS:-4}
budget=${PROOF_BUDGET_S:-1800}
export TMPDIR=/tmp

# Exit codes: 0 equal, 1 a difference, 2 no answer (a tool failed or ran out
# of time), which never passes.
fail() { echo "lane pipeline proof: $2"; exit "$1"; }

for tool in sby yosys gcc git; do
    command -v $tool > /dev/null || fail 2 "$tool is not installed"
done

rm -rf "$work"
mkdir -p "$work/golden" "$work/convert" "$work/arithmetic" "$work/classify"
git archive "$golden_commit" rtl | tar -x -C "$work/golden" || fail 2 "no RTL at $golden_commit"
sed 's/^module fal_lane_convert/module golden_lane_convert/' "$work/golden/rtl/fal_lane_convert.sv" > "$work/golden_convert.sv"
sed 's/^module fal_lane_classify/module golden_lane_classify/' "$work/golden/rtl/fal_lane_classify.sv" > "$work/golden_classify.sv"

# result of one formal run: pass, fail or no answer
judge() {
    local name=$1 log=$2 status=$3
    if [ "$status" -eq 0 ] && grep -q "DONE (PASS" "$log"; then
        echo "lane pipeline proof: $name: proved"
        return 0
    fi
    if grep -q "DONE (FAIL" "$log"; then
        grep -h "failed assertion" "$log" | head -3
        echo "lane pipeline proof: $name: DIFFERENCE"
        return 1
    fi
    tail -5 "$log"
    echo "lane pipeline proof: $name: no answer (exit $status)"
    return 2
}

# A difference ends the run at once, since the later proofs would only take
# time. A proof without an answer lets the others run.
worst=0
note() {
    if [ "$1" -eq 1 ]; then fail 1 "NOT EQUIVALENT to $golden_commit"; fi
    if [ "$1" -gt "$worst" ]; then worst=$1; fi
}

# Converter, L1 to L3. The two converters take the same inputs, which may
# change in every cycle, the table's entries among them. Two cycles after
# any start the L3 registers (base, slope and offset) must agree. The
# registers start from any value, and k-induction decides for every cycle.
cat > "$work/convert/miter.sv" <<'EOF'
module convert_miter
  import fal_pkg::*;
(
  input  logic                      clk,
  input  logic [9:0]                code,
  input  logic [SEGMENTS-1:0][9:0]  breakpoint,
  input  logic [SEGMENTS-1:0][11:0] base,
  input  logic [SEGMENTS-1:0][11:0] slope
);

  logic [11:0] golden_luminance;
  logic [11:0] candidate_luminance;

  golden_lane_convert u_golden (.clk, .code, .breakpoint, .base, .slope, .luminance(golden_luminance));
  fal_lane_convert u_candidate (.clk, .code, .breakpoint, .base, .slope, .luminance(candidate_luminance));

  logic [1:0] filled = '0;

  always_ff @(posedge clk) begin
    if (filled != 2'd2) filled <= filled + 2'd1;
  end

  always_comb begin
    if (filled == 2'd2) begin
      assert (u_golden.base_l3 == u_candidate.base_l3);
      assert (u_golden.slope_l3 == u_candidate.slope_l3);
      assert (u_golden.offset_l3 == u_candidate.offset_l3);
    end
  end

endmodule
EOF
cat > "$work/convert/convert.sby" <<EOF
[options]
mode prove
depth 4

[engines]
smtbmc yices

[script]
plugin -i slang
read_slang fal_pkg.sv golden_convert.sv fal_lane_convert.sv miter.sv --top convert_miter
prep -top convert_miter

[files]
$candidate/fal_pkg.sv
$candidate/fal_lane_convert.sv
$work/golden_convert.sv
$work/convert/miter.sv
EOF
status=0
(cd "$work/convert" && timeout "$budget" sby -f convert.sby > convert.log 2>&1) || status=$?
judge "converter L1 to L3" "$work/convert/convert.log" $status
note $?

# Classifier, one cycle. DELTA_MIN and DARK_MAX may change in any cycle.
cat > "$work/classify/miter.sv" <<'EOF'
module classify_miter (
  input  logic              clk,
  input  logic [1:0][11:0]  current,
  input  logic [1:0][11:0]  previous,
  input  logic [11:0]       delta_min,
  input  logic [12:0]       dark_max
);

  logic [1:0] golden_increase;
  logic [1:0] golden_decrease;
  logic [1:0] candidate_increase;
  logic [1:0] candidate_decrease;

  golden_lane_classify u_golden (.clk, .current, .previous, .delta_min, .dark_max,
                                 .increase(golden_increase), .decrease(golden_decrease));
  fal_lane_classify u_candidate (.clk, .current, .previous, .delta_min, .dark_max,
                                 .increase(candidate_increase), .decrease(candidate_decrease));

  logic filled = 1'b0;

  always_ff @(posedge clk) begin
    filled <= 1'b1;
  end

  always_comb begin
    if (filled) begin
      assert (golden_increase == candidate_increase);
      assert (golden_decrease == candidate_decrease);
    end
  end

endmodule
EOF
cat > "$work/classify/classify.sby" <<EOF
[options]
mode prove
depth 3

[engines]
smtbmc yices

[script]
plugin -i slang
read_slang golden_classify.sv fal_lane_classify.sv miter.sv --top classify_miter
prep -top classify_miter

[files]
$candidate/fal_lane_classify.sv
$work/golden_classify.sv
$work/classify/miter.sv
EOF
status=0
(cd "$work/classify" && timeout "$budget" sby -f classify.sby > classify.log 2>&1) || status=$?
judge "classifier" "$work/classify/classify.log" $status
note $?

# Converter, L3 to the luminance. Each release's registers are turned into
# ports, and the candidate's L4 registers are looped from input to output,
# so that both sides become the luminance as a function of the L3 registers
# (golden: the L4 register's input, candidate: the output behind its L4
# registers). With the L3 registers proved equal above, the luminance then
# agrees from the third cycle after any start. Every value of the 34 bits is
# tried, because solvers do not decide products of unlike form (a plain
# miter was left undecided after 15 minutes).
cat > "$work/arithmetic/wrapper.v" <<'EOF'
module arithmetic_miter (
  input  [11:0] base,
  input  [11:0] slope,
  input  [9:0]  offset,
  output        differ
);

  wire [11:0] golden_next;
  wire [11:0] candidate_luminance;
  wire [13:0] lower;
  wire [16:0] upper;

  golden_convert u_golden (
    .\base_l3.q (base), .\slope_l3.q (slope), .\offset_l3.q (offset),
    .\luminance.d (golden_next)
  );

  candidate_convert u_candidate (
    .\base_l3.q (base), .\slope_l3.q (slope), .\offset_l3.q (offset),
    .\lower_l4.d (lower), .\lower_l4.q (lower),
    .\upper_l4.d (upper), .\upper_l4.q (upper),
    .luminance (candidate_luminance)
  );

  assign differ = golden_next != candidate_luminance;

endmodule
EOF
cat > "$work/arithmetic/miter.ys" <<EOF
plugin -i slang
read_slang $work/golden/rtl/fal_pkg.sv $work/golden/rtl/fal_lane_convert.sv --top fal_lane_convert
rename fal_lane_convert golden_convert
read_slang $candidate/fal_pkg.sv $candidate/fal_lane_convert.sv --top fal_lane_convert
rename fal_lane_convert candidate_convert
proc
opt_clean
expose -evert-dff golden_convert candidate_convert
read_verilog $work/arithmetic/wrapper.v
hierarchy -check -top arithmetic_miter
flatten
techmap
opt -fast
aigmap
opt_clean
write_aiger -ascii $work/arithmetic/miter.aag
EOF
status=0
script_dir=$(dirname "$(realpath "$0")")
gcc -O2 -pthread -o "$work/arithmetic/exhaustive_miter" "$script_dir/exhaustive_miter.c" > "$work/arithmetic/build.log" 2>&1 \
    || { cat "$work/arithmetic/build.log"; fail 2 "the exhaustive checker does not build"; }
timeout 300 yosys -q -l "$work/arithmetic/yosys.log" "$work/arithmetic/miter.ys" > /dev/null 2>&1 || status=$?
if [ $status -ne 0 ]; then
    tail -5 "$work/arithmetic/yosys.log"
    echo "lane pipeline proof: converter L3 to luminance: no answer (no miter, exit $status)"
    note 2
else
    # Any input beyond the 34 register bits in the cone would be an input
    # that the golden's or the candidate's luminance reads besides L3.
    (cd "$work/arithmetic" && timeout "$budget" ./exhaustive_miter miter.aag "$threads" > exhaustive.log 2>&1) || status=$?
    cat "$work/arithmetic/exhaustive.log"
    if [ $status -eq 0 ] && grep -q "EQUAL on all 2^34 values" "$work/arithmetic/exhaustive.log"; then
        echo "lane pipeline proof: converter L3 to luminance: proved"
    elif [ $status -eq 1 ]; then
        echo "lane pipeline proof: converter L3 to luminance: DIFFERENCE"
        note 1
    else
        echo "lane pipeline proof: converter L3 to luminance: no answer (exit $status)"
        note 2
    fi
fi

case $worst in
    0) echo "lane pipeline proof: EQUIVALENT to $golden_commit at the converter's and the classifier's ports" ;;
    1) fail 1 "NOT EQUIVALENT to $golden_commit" ;;
    *) fail 2 "no answer, which never passes" ;;
esac
