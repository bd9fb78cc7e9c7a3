#!/bin/bash
# ============================================================================
# run_shift.sh : scan shift simulation of the stitched design
# ============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
stitch_odb=${STITCH_ODB:-$root/build/kokomo_spp/6_stitch.odb}
# The stitch stage's report gives the chain lengths; with release 1.2's
# layout under the reset mend it lies in release 1.2's build (STITCH_REPORT)
stitch_report=${STITCH_REPORT:-$(dirname "$stitch_odb")/reports/stitch.rpt}
work_dir=${SCAN_DIR:-$root/build/scan_shift}
sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cell_lib=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib

mkdir -p "$work_dir"
cd "$work_dir"
start=$(date +%s)

# ----------------------------------------------------------------------------
# Netlists and cell models
# ----------------------------------------------------------------------------

netlist=$(basename "$stitch_odb" .odb).v
POWER_ODB=$stitch_odb POWER_NETLIST=$work_dir/$netlist \
    openroad -no_init -exit "$root/flow/power/write_netlist.tcl" > write_netlist.log 2>&1

python3 "$root/flow/power/liberty_models.py" \
    --liberty "$cell_lib" \
    --netlist "$netlist" \
    --skip RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist \
    --output cell_models.sv

python3 "$root/tests/scan/scan_chains.py" --netlist "$netlist" \
    --break-chain 1 --output broken.v | tee chains.txt

# Lengths as the stitch report states them, checked against the trace
lengths=$(awk '$1 ~ /^[0-3]$/ && NF == 5 {print $1, $2}' "$stitch_report")
plusargs=()
while read -r chain flops; do
    if ! grep -q "^chain $chain: $flops flops" chains.txt; then
        echo "chain $chain: the report gives $flops flops, the netlist differs" >&2
        exit 1
    fi
    plusargs+=("+chain$chain=$flops")
done <<< "$lengths"
if (( ${#plusargs[@]} != 4 )); then
    echo "no chain lengths in $stitch_report" >&2
    exit 1
fi

# ----------------------------------------------------------------------------
# Build both benches, two jobs each
# ----------------------------------------------------------------------------

build() {
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
        --build-jobs 2 +define+FUNCTIONAL --top-module scan_shift_tb \
        -Mdir "obj_$1" -o shift \
        cell_models.sv "$2" \
        "$sram_models/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
        "$sram_models/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
        "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
        "$root/tests/scan/scan_shift_tb.sv" > "build_$1.log" 2>&1 \
        || { tail -20 "build_$1.log"; return 1; }
}

build stitched "$netlist" &
stitched_build=$!
build broken broken.v &
broken_build=$!
wait $stitched_build
wait $broken_build

# ----------------------------------------------------------------------------
# Shift
# ----------------------------------------------------------------------------

# The stitched netlist with both reset pins high, then with each held low
# through the whole shift (the shift mode leaves them free)
obj_stitched/shift "${plusargs[@]}" | tee shift_stitched.log
obj_stitched/shift "${plusargs[@]}" +rst_n=0 | tee shift_rst_n_low.log
obj_stitched/shift "${plusargs[@]}" +ring_rst_n=0 | tee shift_ring_rst_n_low.log
obj_broken/shift "${plusargs[@]}" | tee shift_broken.log

echo "run time: $(( $(date +%s) - start )) s"

status=0
for run in stitched rst_n_low ring_rst_n_low; do
    if ! grep -q "^SCAN SHIFT PASS" "shift_$run.log"; then
        echo "scan shift: the stitched netlist fails with $run" >&2
        status=1
    fi
done

# The broken copy must fail on its own chain only
if ! grep -q "^chain 1: .*FAIL" shift_broken.log \
        || grep -q "^chain [023]: .*FAIL" shift_broken.log; then
    echo "scan shift: the broken copy does not fail on chain 1 alone" >&2
    status=1
fi
if (( status != 0 )); then
    exit 1
fi
echo "scan shift: stitched netlist passes with reset pins high, rst_n low and ring_rst_n low; broken copy fails on chain 1"
