#!/usr/bin/env bash
# ============================================================================
# run.sh : build and run the back-end unit testbench
# ============================================================================

set -euo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
work="${1:-$root/build/unit_back}"
seed="${SEED:-1}"
sram="${PDK_ROOT:?PDK_ROOT must point at the PDK}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"

mkdir -p "$work"
python3 "$here/gen_vectors.py" --out "$work/vectors" --seed "$seed"

verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 2 \
    +define+FUNCTIONAL \
    --top-module spp_back_tb \
    --Mdir "$work/obj" -o spp_back_tb \
    "$root/tests/models/kit_cells.sv" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$root/rtl/spp_clock_gate.sv" \
    "$root/rtl/spp_sram_64x64.sv" \
    "$root/rtl/spp_sram_512x64.sv" \
    "$root/rtl/spp_cross_spectral.sv" \
    "$root/rtl/spp_accumulator.sv" \
    "$here/spp_back_tb.sv" > "$work/build.log" 2>&1 || { tail -40 "$work/build.log"; exit 1; }

"$work/obj/spp_back_tb" +vectors="$work/vectors" +seed="$seed" | tee "$work/sim.log"
grep -q "back: 1 passed, 0 failed" "$work/sim.log"
