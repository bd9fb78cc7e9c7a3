#!/bin/bash
# ============================================================================
# run.sh : reset X simulation of the RTL or a gate-level netlist
# ============================================================================

set -euo pipefail

usage="usage: run.sh rtl [TREE] | run.sh gates NETLIST.v|DESIGN.odb"

root=$(cd "$(dirname "$0")/../.." && pwd)
mode=${1:-}
source=${2:-}
cell_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
work_dir=$(realpath -ms "${RESET_X_DIR:-$root/build/reset_x}/$mode")

sram_models=(
    "$sram_dir/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
    "$sram_dir/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
    "$sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)

if [[ -n $source ]]; then
    source=$(realpath -ms "$source")
fi

mkdir -p "$work_dir"
cd "$work_dir"
rm -f build.log sim.log reset_x.vvp
start=$(date +%s)

# ----------------------------------------------------------------------------
# Design files
# ----------------------------------------------------------------------------

case $mode in
    rtl)
        # The file list of design.json, taken from TREE when a copy is given
        tree=${source:-$root}
        mapfile -t design < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json")
        files=("${design[@]/#/$tree/}" "$root/tests/models/kit_cells.sv")
        echo "RTL: ${#design[@]} files from $tree"
        ;;

    gates)
        if [[ ! -f $source ]]; then
            echo "no netlist at '$source'" >&2
            exit 1
        fi
        case $source in
            *.odb)
                POWER_ODB=$source POWER_NETLIST=$work_dir/written.v \
                    openroad -no_init -exit "$root/flow/power/write_netlist.tcl" > write_netlist.log 2>&1 \
                    || { tail -20 write_netlist.log; exit 1; }
                netlist=written.v
                ;;
            *.v)
                netlist=$source
                ;;
            *)
                echo "$usage" >&2
                exit 1
                ;;
        esac

        # Fill, decap and antenna cells hold no logic
        awk '/^ *sg13g2_(fill_[0-9]+|decap_[0-9]+|antennanp) / {skip = 1}
             !skip {print}
             skip && /; *$/ {skip = 0}' "$netlist" > netlist.v
        before=$(grep -cE '^\s*sg13g2_\w+\s' "$netlist" || true)
        after=$(grep -cE '^\s*sg13g2_\w+\s' netlist.v || true)
        if (( after == 0 )); then
            echo "no standard cells in $netlist" >&2
            exit 1
        fi
        echo "netlist: $source, $after cells simulated, $(( before - after )) fill, decap and antenna cells dropped"

        # The kit's flops have no delay from clock to Q. Behind a clock tree or
        # a clock gate, a flop then sees data launched at the same edge by a
        # flop nearer the root, so every flop's state UDP gets 0.1 ns.
        sed -E 's/^(\s*ihp_dff_\w+) \(/\1 #(0.1) (/' "$cell_dir/sg13g2_stdcell.v" > cell_models.v
        patched=$(grep -cE '^\s*ihp_dff_\w+ #\(0\.1\)' cell_models.v || true)
        if (( patched == 0 )); then
            echo "no flop found to delay in $cell_dir/sg13g2_stdcell.v" >&2
            exit 1
        fi
        echo "cell models: clock-to-Q delay of 0.1 ns on $patched flop primitives"

        files=(netlist.v cell_models.v "$cell_dir/sg13g2_udp.v")
        ;;

    *)
        echo "$usage" >&2
        exit 1
        ;;
esac

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

# Icarus cannot run the concurrent assertions of the RTL, and the kit's
# edge-sensitive ifnone paths and timing checks give warnings only.
iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -s reset_x_tb -o reset_x.vvp \
    "${files[@]}" "${sram_models[@]}" "$root/tests/reset_x/reset_x_tb.sv" > build.log 2>&1 \
    || { grep -v -e 'ifnone with an edge' -e 'Timing checks are not supported' build.log | tail -20; exit 1; }
built=$(date +%s)
echo "build: $(( built - start )) s"

vvp -n reset_x.vvp > sim.log 2>&1 || true
cat sim.log
echo "simulation: $(( $(date +%s) - built )) s"

grep -q '^RESET X PASS' sim.log
