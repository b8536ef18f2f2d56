#!/bin/bash
# Sequential equivalence of the top's measurement unit with release 2.1's:
# [induct|prove|bmc|fails] [CANDIDATE_FOLDER]. The unit is the lane counts'
# registers, the window, the ring's queue, both running maxima and the flash
# unit; the rest of the ring is cut off and its queue pushes are shared
# inputs. 'induct' is k-induction with the miter's invariants, on the window's
# and the ring's signals (PROOF_SCOPE=window, its default). 'prove' runs PDR,
# on the unit's ports as well by default. With 'fails' a copy of the
# candidate whose row prefix takes one carry-save bit wrong must fail the
# induction's base case (exit 0 when it does). A bounded run that finds
# nothing ends with exit 2. Exit codes: 0 equivalent, 1 a difference, 2 no
# answer.
set -euo pipefail

task=${1:-induct}
candidate=${2:-rtl}

if [ "$task" = fails ]; then
    bad=${PROOF_DIR:-build/measure_proof}/bad_rtl
    rm -rf "$bad" && mkdir -p "$bad" && cp rtl/*.sv "$bad/"
    sed -i '0,/(cell_increase\[9:0\] & cell_increase\[19:10\])/s//(cell_increase[9:0] | cell_increase[19:10])/' "$bad/fal_window.sv"
    ! cmp -s rtl/fal_window.sv "$bad/fal_window.sv"
    status=0
    PROOF_DIR=${PROOF_DIR:-build/measure_proof}/fails PROOF_DEPTH=16 "$0" induct "$bad" || status=$?
    if [ $status -ne 1 ]; then echo "measure proof: the bad copy gave exit $status, where it must be 1"; exit 1; fi
    echo "measure proof: the bad copy differs, as it must"
    exit 0
fi

release_commit=${RELEASE_COMMIT:-470772e}
work=${PROOF_DIR:-build/measure_proof/$task}
budget=${PROOF_BUDGET_S:-1800}
depth=${PROOF_DEPTH:-$([ "$task" = induct ] && echo 8 || echo 48)}
here=scripts/measure_proof
units="fal_clock_gate.sv fal_ring_queue.sv fal_window.sv fal_max.sv fal_flash.sv fal_measure.sv"

# With PROOF_SCOPE=window the ports compared are the window's and the ring's
# alone, and the running maxima and the flash unit, which read only what the
# window sends while it is valid, are left to the equal sources of both
# releases.
scope=${PROOF_SCOPE:-$([ "$task" = induct ] && echo window || echo measure)}
case $scope in
    measure) trim="" ;;
    window) trim="chformal -remove a:src=*fal_flash.sv* a:src=*fal_max.sv*" ;;
    *) echo "measure proof: unknown scope $scope"; exit 2 ;;
esac

rm -rf "$work"
mkdir -p "$work/release.git" "$work/candidate.rtl"

# both releases, with their assertions in the form that the front end reads
for unit in $units; do
    git show "$release_commit:rtl/$unit" > "$work/release.git/$unit"
    cp "$candidate/$unit" "$work/candidate.rtl/$unit"
done
python3 $here/immediate.py "$work/release" "$work"/release.git/*.sv
python3 $here/immediate.py "$work/candidate" "$work"/candidate.rtl/*.sv
cp $here/ring_stub.sv $here/cell_model.sv "$work/"
if [ "$scope" = window ]; then
    sed '/^      assert (release_active/,/^      assert (release_rec_data/d' $here/miter.sv > "$work/miter.sv"
else
    cp $here/miter.sv "$work/"
fi

# Release 2.1's own assertions are taken as the unit's environment, those of
# the candidate have to hold. The queue's inputs and the signals compared
# become ports of each flattened unit.
read_unit() {
    local folder=$1
    echo "read_slang $(for unit in $units; do echo -n "$folder/$unit "; done)ring_stub.sv cell_model.sv --top fal_measure"
    echo "proc"
    echo "flatten"
    echo "expose -input w:u_ring.push w:u_ring.push_above w:u_ring.push_partial"
    echo "expose w:taken w:pop w:u_ring.u_queue.count w:write_valid w:write_row w:write_column w:write_data"
    echo "expose w:window_valid w:window_area w:window_x w:window_y"
    echo "expose w:in_valid w:in_sof w:in_eof w:in_err w:in_enable w:in_abort w:open w:measure w:in_increase w:in_decrease"
    echo "expose w:u_window.row w:u_window.column w:u_window.sum_* w:u_window.prefix_* w:u_window.entry_*"
    echo "expose w:u_ring.u_queue.read_pointer w:u_ring.u_queue.write_pointer w:u_ring.u_queue.above w:u_ring.u_queue.partial"
    echo "$trim"
}

defines=""
case $task in
    prove) mode=prove; engine="abc pdr" ;;
    bmc) mode=bmc; engine="smtbmc yices" ;;
    induct) mode=prove; engine="smtbmc yices"; defines="-DINVARIANTS" ;;
    *) echo "measure proof: unknown task $task"; exit 2 ;;
esac

cat > "$work/measure.sby" <<SBY
[options]
mode $mode
depth $depth
multiclock on
timeout $budget

[engines]
$engine

[script]
plugin -i slang
$(read_unit release)
chformal -assert2assume
rename fal_measure fal_measure_release21
design -stash release21
$(read_unit candidate)
design -copy-from release21 -as fal_measure_release21 fal_measure_release21
read_verilog -sv -formal $defines miter.sv
hierarchy -top measure_miter
proc
flatten
setattr -unset keep w:*
opt_clean

[files]
$(for unit in $units; do echo "release/$unit release/$unit"; echo "candidate/$unit candidate/$unit"; done)
ring_stub.sv
cell_model.sv
miter.sv
SBY

status=0
(cd "$work" && timeout $((budget + 120)) sby -f measure.sby > sby.out 2>&1) || status=$?
tail -4 "$work/sby.out"
if grep -q "DONE (PASS" "$work/sby.out" && [ "$task" = bmc ]; then
    echo "measure proof: bmc: no difference in the first $depth time steps, which bounds the search and proves nothing beyond"
    exit 2
elif grep -q "DONE (PASS" "$work/sby.out"; then
    echo "measure proof: $task: PASS, $scope scope, in $SECONDS s"
    exit 0
elif grep -q "DONE (FAIL" "$work/sby.out"; then
    echo "measure proof: $task: a difference, trace in $work/measure/engine_0"
    exit 1
elif grep -q "returned FAIL for induction" "$work/sby.out"; then
    echo "measure proof: $task: the induction step fails with the base case passing, so the invariants are too weak"
    exit 2
fi
echo "measure proof: $task: no answer (sby exit $status), which never passes"
exit 2
