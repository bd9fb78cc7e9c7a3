#!/bin/bash
# ============================================================================
# grid_current.sh : power grid current density against the LEF limits
# ============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
script_dir=$root/flow/power
grid_odb=${GRID_ODB:?GRID_ODB names the database}
work_dir=${GRID_DIR:?GRID_DIR names the output folder}
activity=${GRID_ACTIVITY:?GRID_ACTIVITY names the sustained activity file}
parasitics=${GRID_PARASITICS:-spef}
spef=${GRID_SPEF:-}
tech_lef=${GRID_TECH_LEF:-$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef}

case $parasitics in
    placement)      clock_tree=estimate ;;
    spef)           clock_tree=database ;;
    global_routing) clock_tree=database ;;
    *)
        echo "GRID_PARASITICS must be placement, spef or global_routing, not $parasitics" >&2
        exit 1
        ;;
esac

for input in "$grid_odb" "$tech_lef"; do
    if [ ! -s "$input" ]; then
        echo "no input $input" >&2
        exit 1
    fi
done
if [ ! -s "$activity" ]; then
    echo "no activity $activity, which make power-final writes" >&2
    exit 1
fi
if [ "$parasitics" = spef ] && { [ -z "$spef" ] || [ ! -s "$spef" ]; }; then
    echo "no parasitics file ${spef:-(GRID_SPEF unset)}" >&2
    exit 1
fi

mkdir -p "$work_dir"
rm -f "$work_dir"/grid_current.txt "$work_dir"/grid_design.txt \
    "$work_dir"/*.em.csv "$work_dir"/*.sp "$work_dir"/*.shapes.txt "$work_dir"/*.ir.rpt

# ----------------------------------------------------------------------------
# Grid analysis
# ----------------------------------------------------------------------------

POWER_ODB=$grid_odb POWER_VCD=$activity POWER_PARASITICS=$parasitics POWER_SPEF=$spef \
POWER_CLOCK_TREE=$clock_tree GRID_OUT=$work_dir \
    openroad -no_init -threads 2 -exit "$script_dir/grid_current.tcl" > "$work_dir/grid_current.log" 2>&1 || {
    tail -20 "$work_dir/grid_current.log" >&2
    exit 1
}

# ----------------------------------------------------------------------------
# Current density per layer
# ----------------------------------------------------------------------------

python3 "$script_dir/grid_current.py" \
    --lef "$tech_lef" \
    --dir "$work_dir" \
    --nets VDD VSS \
    --output "$work_dir/grid_current.txt"
