#!/bin/bash
# ============================================================================
# power_placed.sh : placed-netlist power from the three bench runs
# ============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
script_dir=$root/flow/power
place_odb=${PLACE_ODB:-$root/build/kokomo_spp/5_place.odb}
work_dir=${POWER_DIR:-$root/build/power_placed}
jobs=${POWER_JOBS:-3}
runs="sustained half idle"

cell_lib=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

mkdir -p "$work_dir"
cd "$work_dir"

# ----------------------------------------------------------------------------
# Netlist and cell models
# ----------------------------------------------------------------------------

POWER_ODB=$place_odb POWER_NETLIST=$work_dir/5_place.v \
    openroad -no_init -exit "$script_dir/write_netlist.tcl" > write_netlist.log 2>&1

python3 "$script_dir/liberty_models.py" \
    --liberty "$cell_lib" \
    --netlist 5_place.v \
    --skip RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist \
    --output cell_models.sv

# ----------------------------------------------------------------------------
# Gate-level simulation
# ----------------------------------------------------------------------------

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
    --trace --trace-underscore --build-jobs "$jobs" \
    +define+FUNCTIONAL --top-module kokomo_spp_tb -Mdir obj -o gls \
    cell_models.sv 5_place.v \
    "$sram_models/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$sram_models/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
    "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$root/tb/kokomo_spp_tb.sv" \
    "$script_dir/power_window.sv" > build.log 2>&1

# The bench reads its cases relative to the repository root
for run in $runs; do
    (cd "$root" && "$work_dir/obj/gls" +test=$run +period_ns=8.7 +power_vcd="$work_dir/$run.full.vcd" \
        > "$work_dir/$run.sim.log" 2>&1 || true) &
done
wait

# Keep the window only, from its first dump to its end mark
for run in $runs; do
    end_ps=$(awk '/^POWER window/ {printf "%d", $8 * 1000 + 0.5}' $run.sim.log)
    if [ -z "$end_ps" ]; then
        echo "no activity window in $run.sim.log" >&2
        exit 1
    fi
    awk -v end="$end_ps" '/^#/ { if (substr($0, 2) + 0 > end) exit } { print }' $run.full.vcd > $run.vcd
    rm -f $run.full.vcd
done

# ----------------------------------------------------------------------------
# Power per run
# ----------------------------------------------------------------------------

for run in $runs; do
    POWER_ODB=$place_odb POWER_VCD=$work_dir/$run.vcd POWER_RUN=$run POWER_OUT=$work_dir \
        openroad -no_init -threads 1 -exit "$script_dir/power.tcl" > power_$run.log 2>&1 &
done
wait

python3 "$script_dir/power_check.py" \
    --liberty "$cell_lib" \
    --sustained sustained.power.txt,sustained.sim.log \
    --half half.power.txt,half.sim.log \
    --idle idle.power.txt,idle.sim.log \
    --output power_summary.txt
