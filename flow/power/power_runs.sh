#!/bin/bash
# ============================================================================
# power_runs.sh : netlist power from the three bench runs
# ============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
script_dir=$root/flow/power
power_odb=${POWER_ODB:?POWER_ODB names the database}
work_dir=${POWER_DIR:?POWER_DIR names the output folder}
parasitics=${POWER_PARASITICS:-placement}
spef=${POWER_SPEF:-}
jobs=${POWER_JOBS:-2}
report_dir=${POWER_REPORT_DIR:-$work_dir}
runs="sustained half idle"

cell_lib=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# The placed design has no clock tree, so the check adds an estimate of it
case $parasitics in
    placement)      clock_tree=estimate ;;
    spef)           clock_tree=database ;;
    global_routing) clock_tree=database ;;
    *)
        echo "POWER_PARASITICS must be placement, spef or global_routing, not $parasitics" >&2
        exit 1
        ;;
esac

# Inputs are checked before the long simulation starts
if [ ! -s "$power_odb" ]; then
    echo "no database $power_odb" >&2
    exit 1
fi
if [ "$parasitics" = spef ]; then
    if [ -z "$spef" ] || [ ! -s "$spef" ]; then
        echo "no parasitics file ${spef:-(POWER_SPEF unset)}" >&2
        exit 1
    fi
    spef=$(cd "$(dirname "$spef")" && pwd)/$(basename "$spef")
fi
power_odb=$(cd "$(dirname "$power_odb")" && pwd)/$(basename "$power_odb")

mkdir -p "$work_dir" "$report_dir"
work_dir=$(cd "$work_dir" && pwd)
report_dir=$(cd "$report_dir" && pwd)
flow_version=$(git -C "$root" describe --always --dirty 2>/dev/null || echo unknown)
cd "$work_dir"
rm -f power_summary.txt ./*.power.txt ./*.power.txt.part ./*.power.rpt ./*.sim.log ./*.vcd
rm -f "$report_dir"/kokomo_spp_power_*.rpt

# Wait for a free job slot
throttle() {
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        wait -n || true
    done
}

# ----------------------------------------------------------------------------
# Netlist and cell models
# ----------------------------------------------------------------------------

POWER_ODB=$power_odb POWER_NETLIST=$work_dir/netlist.v \
    openroad -no_init -exit "$script_dir/write_netlist.tcl" > write_netlist.log 2>&1

python3 "$script_dir/liberty_models.py" \
    --liberty "$cell_lib" \
    --netlist netlist.v \
    --skip RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist \
    --output cell_models.sv

# ----------------------------------------------------------------------------
# Gate-level simulation
# ----------------------------------------------------------------------------

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
    --trace --trace-underscore -j "$jobs" \
    +define+FUNCTIONAL --top-module kokomo_spp_tb -Mdir obj -o gls \
    cell_models.sv netlist.v \
    "$sram_models/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$sram_models/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
    "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$root/tb/kokomo_spp_tb.sv" \
    "$script_dir/power_window.sv" > build.log 2>&1

# The bench reads its cases relative to the repository root
for run in $runs; do
    throttle
    (cd "$root" && "$work_dir/obj/gls" +test=$run +period_ns=8.7 +power_vcd="$work_dir/$run.full.vcd" \
        > "$work_dir/$run.sim.log" 2>&1 || true) &
done
wait

# Keep the window only, from its first dump to its end mark. Real values of
# the bench are dropped, because read_vcd stops at a real value whose signal
# code starts with "#".
for run in $runs; do
    end_ps=$(awk '/^POWER window/ {printf "%d", $8 * 1000 + 0.5}' $run.sim.log)
    if [ -z "$end_ps" ] || [ ! -s $run.full.vcd ]; then
        echo "no activity window in $run.sim.log" >&2
        exit 1
    fi
    awk -v end="$end_ps" '/^#/ { if (substr($0, 2) + 0 > end) exit } /^r/ { next } { print }' $run.full.vcd > $run.vcd
    rm -f $run.full.vcd
done

# ----------------------------------------------------------------------------
# Power per run
# ----------------------------------------------------------------------------

for run in $runs; do
    throttle
    POWER_ODB=$power_odb POWER_VCD=$work_dir/$run.vcd POWER_RUN=$run POWER_OUT=$work_dir \
    POWER_PARASITICS=$parasitics POWER_SPEF=$spef POWER_CLOCK_TREE=$clock_tree \
        openroad -no_init -threads 1 -exit "$script_dir/power.tcl" > power_$run.log 2>&1 &
done
wait

python3 "$script_dir/power_check.py" \
    --liberty "$cell_lib" \
    --clock-tree "$clock_tree" \
    --sustained sustained.power.txt,sustained.sim.log \
    --half half.power.txt,half.sim.log \
    --idle idle.power.txt,idle.sim.log \
    --output power_summary.txt \
    --reports "$report_dir" \
    --database "$power_odb" \
    --root "$root" \
    --flow "$flow_version"
