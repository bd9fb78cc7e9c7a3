#!/bin/bash
# ============================================================================
# run.sh : stand-in for sign-off's bench runs while the simulator fault of
#          signoff/pending (rows kokomo_spp:bench and :gatesim) stands
# ============================================================================
#
#   tests/bench_stand_in/run.sh rtl            every bench run on the RTL
#   tests/bench_stand_in/run.sh gates ODB      every bench run on a netlist
#
# The locked bench waits #(start - $realtime) before it asserts a reset,
# which is #0 when the start needs no moving. After a resumption from #0,
# Verilator 5.046 leaves the OR of a reset pin and scan_mode at its old
# value until the next clock edge. This script builds a copy of the locked
# bench with that one wait skipped when it is zero, with the bench check's
# Verilator flags, and runs every run of design.json; each must end with
# BENCH PASS. STAND_IN_PATCH=0 builds the locked bench unchanged, which
# fails run test=reset_min on this design.

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
mode=${1:-rtl}
work_dir=${STAND_IN_DIR:-$root/build/bench_stand_in/$mode}
patch=${STAND_IN_PATCH:-1}
sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cell_lib=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib

if [[ $mode == gates ]]; then
    odb=${2:?"usage: run.sh gates ODB"}
    odb=$(cd "$(dirname "$odb")" && pwd)/$(basename "$odb")
fi

mkdir -p "$work_dir"
work_dir=$(cd "$work_dir" && pwd)
cd "$work_dir"
rm -rf obj ./*.log

# ----------------------------------------------------------------------------
# Bench copy
# ----------------------------------------------------------------------------

wait_line='        #(start - $realtime);'
count=$(grep -cxF -- "$wait_line" "$root/tb/kokomo_spp_tb.sv" || true)
if [[ $count != 1 ]]; then
    echo "bench stand-in: the locked bench has $count lines '$wait_line', expected 1" >&2
    exit 1
fi
if [[ $patch == 1 ]]; then
    awk -v line="$wait_line" '$0 == line { print "        if (start > $realtime) #(start - $realtime);"; next } { print }' \
        "$root/tb/kokomo_spp_tb.sv" > kokomo_spp_tb.sv
    echo "bench: the locked bench with the zero wait before a reset skipped"
else
    cp "$root/tb/kokomo_spp_tb.sv" kokomo_spp_tb.sv
    echo "bench: the locked bench unchanged"
fi

# ----------------------------------------------------------------------------
# Design: the RTL of design.json, or the netlist of a database
# ----------------------------------------------------------------------------

read -r -a rtl_files <<< "$(python3 -c "import json,sys; d=json.load(open(sys.argv[1])); print(' '.join(d['files']))" "$root/design.json")"
read -r -a runs <<< "$(python3 -c "import json,sys; d=json.load(open(sys.argv[1])); print(' '.join(p.split('=',1)[1] for p in d['bench']['plusargs']))" "$root/design.json")"
if (( ${#runs[@]} == 0 )); then
    echo "bench stand-in: no runs in design.json" >&2
    exit 1
fi

case $mode in
    rtl)
        design=()
        for file in "${rtl_files[@]}"; do
            design+=("$root/$file")
        done
        cat "${design[@]}" > design_cells.v
        ;;
    gates)
        POWER_ODB=$odb POWER_NETLIST=$work_dir/netlist.v \
            openroad -no_init -exit "$root/flow/power/write_netlist.tcl" > write_netlist.log 2>&1
        design=("$work_dir/netlist.v")
        cp netlist.v design_cells.v
        ;;
    *)
        echo "usage: run.sh rtl | run.sh gates ODB" >&2
        exit 1
        ;;
esac

# Models of the kit cells that the design instantiates, from Liberty
python3 "$root/flow/power/liberty_models.py" \
    --liberty "$cell_lib" \
    --netlist design_cells.v \
    --skip RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist \
    --output cell_models.sv > models.log

# The bench check's flags
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL \
    --x-initial unique --x-assign unique --build-jobs 4 \
    --top-module kokomo_spp_tb -Mdir obj -o bench -I"$root/rtl" \
    cell_models.sv \
    "$sram_models/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$sram_models/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
    "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "${design[@]}" kokomo_spp_tb.sv > build.log 2>&1 \
    || { tail -20 build.log; exit 1; }

# ----------------------------------------------------------------------------
# Runs, from the repository root as sign-off runs them
# ----------------------------------------------------------------------------

failed=()
for run in "${runs[@]}"; do
    log=$work_dir/run.test=$run.log
    (cd "$root" && "$work_dir/obj/bench" +verilator+seed+1 +test=$run +period_ns=8.7 > "$log" 2>&1) || true
    last=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1 || true)
    if [[ $last == "BENCH PASS" ]] && ! grep -q "^BENCH FAIL" "$log"; then
        echo "test=$run: BENCH PASS"
    else
        echo "test=$run: ${last:-no BENCH line} ($(grep -c '^MISMATCH' "$log" || true) mismatches)"
        failed+=("$run")
    fi
done

if (( ${#failed[@]} > 0 )); then
    echo "BENCH STAND-IN FAIL ($mode): ${failed[*]}"
    exit 1
fi
echo "BENCH STAND-IN PASS ($mode): ${#runs[@]} runs"
