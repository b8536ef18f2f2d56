#!/bin/bash
# Register-by-register proof of the top's units whose registers release 3.0
# keeps, each against release 2.1's RTL: [UNIT..] or 'fails'. With 'fails' a
# copy of each unit with one wrong gate must give a difference (exit 1).
set -euo pipefail

release_commit=${RELEASE_COMMIT:-470772e}
work=${PROOF_DIR:-build/unit_equivalence}
ring_sram=RM_IHPSG13_1P_512x64_c2_bm_bist

sources() {
    case $1 in
        fal_ring) echo "fal_clock_gate.sv fal_ram_512x64.sv fal_ring_address.sv fal_ring_queue.sv fal_ring_fetch.sv fal_ring_bank.sv fal_ring.sv" ;;
        fal_max) echo "fal_clock_gate.sv fal_max.sv" ;;
        *) echo "unit equivalence: no sources known for $1" >&2; exit 2 ;;
    esac
}
macros() { [ "$1" = fal_ring ] && echo $ring_sram || true; }
listed() { local folder=$1; shift; for file in "$@"; do echo -n "$folder/$file "; done; }

mkdir -p "$work"
rm -rf "$work/release" && mkdir -p "$work/release"
git archive "$release_commit" rtl | tar -x -C "$work/release"

# one proof; the tool script prints its verdict and exits 0, 1, 2 or 3
prove() {
    local unit=$1 candidate=$2 folder=$3
    local files
    files=$(sources "$unit")
    PROOF_DIR=$folder BLACKBOXES="" tools/rtl_equivalence.sh "$unit" clk rst_n "$(macros "$unit")" \
        "$(listed "$work/release/rtl" $files)" "$(listed "$candidate" $files)"
}

if [ "${1:-}" = fails ]; then
    rm -rf "$work/bad" && mkdir -p "$work/bad"
    cp -r rtl "$work/bad/ring" && cp -r rtl "$work/bad/max"
    # the partial sum's +2 becomes +1, and the compare's upper groups never pass a carry
    sed -i '0,/, 1'"'"'b1};/s//, 1'"'"'b0};/' "$work/bad/ring/fal_ring.sv"
    sed -i "s/11'h7ff/11'h000/" "$work/bad/max/fal_max.sv"
    ! cmp -s rtl/fal_ring.sv "$work/bad/ring/fal_ring.sv"
    ! cmp -s rtl/fal_max.sv "$work/bad/max/fal_max.sv"
    for unit in ring max; do
        status=0
        prove fal_$unit "$work/bad/$unit" "$work/fal_${unit}_bad" || status=$?
        if [ $status -ne 1 ]; then echo "unit equivalence: the bad fal_$unit gave exit $status, where it must be 1"; exit 1; fi
        echo "unit equivalence: the bad fal_$unit differs, as it must"
    done
    exit 0
fi

for unit in "${@:-fal_ring fal_max}"; do
    for name in $unit; do prove "$name" rtl "$work/$name"; done
done
