#!/usr/bin/env bash
# ============================================================================
# run.sh : build and run the ring and register tests
# ============================================================================

set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$repo/build/unit_ring}
seed=${SEED:-1}
phases=${PHASES:-"3.1 17.9 41.3"}
mkdir -p "$build"

files=(
    "$repo/tests/models/kit_cells.sv"
    "$repo/rtl/spp_clock_gate.sv"
    "$repo/rtl/spp_sync.sv"
    "$repo/rtl/spp_ring_node.sv"
    "$repo/rtl/spp_regs.sv"
    "$here/tb_ring.sv"
)

verilator --binary --timing -Wno-fatal -j 2 --top-module tb_ring \
    --Mdir "$build/obj" -o tb_ring "${files[@]}" > "$build/build.log"
iverilog -g2012 -s tb_ring -o "$build/tb_ring.vvp" "${files[@]}"

rm -f "$build"/run_*.log
for phase in $phases; do
    "$build/obj/tb_ring" +seed="$seed" +ring_phase="$phase" > "$build/run_verilator_$phase.log"
    vvp -n "$build/tb_ring.vvp" +seed="$seed" +ring_phase="$phase" > "$build/run_icarus_$phase.log"
done

for log in "$build"/run_*.log; do
    echo "== $(basename "$log")"
    grep -v "^- " "$log" | grep -v "finish called" | tail -12
done
! grep -qh "FAIL\|ERROR" "$build"/run_*.log
