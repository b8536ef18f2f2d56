#!/bin/bash
# The candidate's measurement unit with its whole ring, proved to keep its own
# assertions when driven as the lanes drive it: [prove|bmc|fails]
# [CANDIDATE_FOLDER]. Above all the queue's: each cell's entry is there when
# the window takes it, a cycle earlier than in release 2.1. With 'fails' a
# copy whose scheduler runs only three cells ahead must fail the proof (exit 0
# when it does). Exit codes: 0 proved, 1 an assertion fails, 2 no answer.
set -euo pipefail

task=${1:-prove}
candidate=${2:-rtl}

if [ "$task" = fails ]; then
    bad=${PROOF_DIR:-build/ring_margin}/bad_rtl
    rm -rf "$bad" && mkdir -p "$bad" && cp rtl/*.sv "$bad/"
    sed -i 's/    .DEPTH (1 << QUEUE_POINTER)/    .DEPTH ((1 << QUEUE_POINTER) - 1)/' "$bad/fal_ring.sv"
    ! cmp -s rtl/fal_ring.sv "$bad/fal_ring.sv"
    status=0
    PROOF_DIR=${PROOF_DIR:-build/ring_margin}/fails "$0" prove "$bad" || status=$?
    if [ $status -ne 1 ]; then echo "ring margin: the bad copy gave exit $status, where it must be 1"; exit 1; fi
    echo "ring margin: the bad copy fails, as it must"
    exit 0
fi
work=${PROOF_DIR:-build/ring_margin/$task}
budget=${PROOF_BUDGET_S:-1800}
depth=${PROOF_DEPTH:-40}
here=scripts/measure_proof
units="fal_clock_gate.sv fal_ram_512x64.sv fal_ring_address.sv fal_ring_queue.sv fal_ring_fetch.sv fal_ring_bank.sv
       fal_ring.sv fal_window.sv fal_max.sv fal_flash.sv fal_measure.sv"

rm -rf "$work"
mkdir -p "$work"
python3 $here/immediate.py --drop-past "$work/candidate" $(for unit in $units; do echo "$candidate/$unit"; done)
cp $here/cell_model.sv $here/macro_stub.sv $here/margin.sv "$work/"

case $task in
    prove) mode=prove; engine="abc pdr" ;;
    bmc) mode=bmc; engine="smtbmc yices" ;;
    *) echo "ring margin: unknown task $task"; exit 2 ;;
esac

# The maxima's and the flash unit's assertions rest on the window sums and
# are left to the bench here.
cat > "$work/margin.sby" <<SBY
[options]
mode $mode
depth $depth
multiclock on
timeout $budget

[engines]
$engine

[script]
plugin -i slang
read_slang $(for unit in $units; do echo -n "candidate/$unit "; done)cell_model.sv macro_stub.sv --top fal_measure
proc
flatten
expose w:in_valid w:in_sof w:in_eof w:open w:cell_valid w:u_window.row
chformal -remove a:src=*fal_flash.sv* a:src=*fal_max.sv*
read_verilog -sv -formal margin.sv
hierarchy -top margin_check
proc
flatten
setundef -undriven -anyseq
setattr -unset keep w:*
opt_clean

[files]
$(for unit in $units; do echo "candidate/$unit candidate/$unit"; done)
cell_model.sv
macro_stub.sv
margin.sv
SBY

status=0
(cd "$work" && timeout $((budget + 120)) sby -f margin.sby > sby.out 2>&1) || status=$?
tail -4 "$work/sby.out"
if grep -q "DONE (PASS" "$work/sby.out" && [ "$task" = bmc ]; then
    echo "ring margin: bmc: no failure in the first $depth time steps, which bounds the search and proves nothing beyond"
    exit 2
elif grep -q "DONE (PASS" "$work/sby.out"; then
    echo "ring margin: PASS in $SECONDS s"
    exit 0
elif grep -q "DONE (FAIL" "$work/sby.out"; then
    echo "ring margin: an assertion fails, trace in $work/margin/engine_0"
    exit 1
fi
echo "ring margin: no answer (sby exit $status), which never passes"
exit 2
