#!/usr/bin/env bash
# ============================================================================
# run.sh : build and run the front-end unit testbench
# ============================================================================

set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${OUT:-$root/build/unit_front}
lengths=${POINTS:-32 64 128}
seed=${SEED:-1}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

mkdir -p "$out"

sources=(
    "$root/tests/models/kit_cells.sv"
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
    "$root/rtl/spp_tables_pkg.sv"
    "$root/rtl/spp_clock_gate.sv"
    "$root/rtl/spp_sram_512x64.sv"
    "$root/rtl/spp_tile_in.sv"
    "$root/rtl/spp_recohere.sv"
    "$root/rtl/spp_corner_turn.sv"
    "$here/tb_front.sv"
)

# Runs: name, vector mode, tiles, result room low percent, sustained check.
# The config run changes BLOCKS and SCALE at random times.
runs=(
    "sustained sustained 8  0  1"
    "half      half      6  0  0"
    "bubbles   random    8  0  0"
    "room      random    8  30 0"
    "burst     burst     6  20 0"
    "malformed malformed 10 10 0"
    "config    random    20 10 0"
)

status=0
for points in $lengths; do

    # Build
    verilator --binary --timing -Wno-fatal -j 2 +define+FUNCTIONAL --top-module tb_front \
        -GFFT_POINTS="$points" --Mdir "$out/obj_$points" -o sim "${sources[@]}" \
        > "$out/build_$points.log" 2>&1 || { cat "$out/build_$points.log"; exit 1; }

    # Run
    for run in "${runs[@]}"; do
        read -r name mode tiles room sustained <<< "$run"
        folder="$out/${name}_$points"
        changes=0
        if [ "$name" = config ]; then
            changes=1
        fi
        arguments=$(python3 "$here/gen_vectors.py" --mode "$mode" --tiles "$tiles" \
            --points "$points" --seed "$seed" --out "$folder")
        # shellcheck disable=SC2086
        "$out/obj_$points/sim" +vectors="$folder" $arguments +room="$room" \
            +sustained="$sustained" +seed="$seed" +config_changes="$changes" \
            > "$folder/sim.log" 2>&1 || true
        echo "== $name (N = $points)"
        grep "^front:\|^FAIL" "$folder/sim.log" || cat "$folder/sim.log"
        grep -q "^front: [0-9]* passed, 0 failed$" "$folder/sim.log" || status=1
    done
done
exit $status
