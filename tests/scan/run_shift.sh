#!/bin/bash
# ============================================================================
# run_shift.sh : scan shift simulation of the stitched design
# ============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
stitch_odb=${STITCH_ODB:-$root/build/kokomo_spp/6_stitch.odb}
stitch_report=$(dirname "$stitch_odb")/reports/stitch.rpt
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

obj_stitched/shift "${plusargs[@]}" | tee shift_stitched.log
obj_broken/shift "${plusargs[@]}" | tee shift_broken.log

echo "run time: $(( $(date +%s) - start )) s"

# The broken copy must fail on its own chain only
grep -q "^SCAN SHIFT PASS" shift_stitched.log
grep -q "^chain 1: .*FAIL" shift_broken.log
if grep -q "^chain [023]: .*FAIL" shift_broken.log; then
    exit 1
fi
echo "scan shift: stitched netlist passes, broken copy fails on chain 1"
