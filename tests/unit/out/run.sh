#!/usr/bin/env bash
# ============================================================================
# run.sh : build and run the result output and pass-through tests
# ============================================================================

set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$repo/build/unit_out}
seed=${SEED:-1}
mkdir -p "$build"

# result output
result_files=(
    "$repo/tests/models/kit_cells.sv"
    "$repo/rtl/spp_clock_gate.sv"
    "$repo/rtl/spp_result_out.sv"
    "$here/tb_result_out.sv"
)

verilator --binary --timing -Wno-fatal -j 2 --top-module tb_result_out \
    --Mdir "$build/result_out_obj" -o tb_result_out "${result_files[@]}" > "$build/result_out_build.log"
"$build/result_out_obj/tb_result_out" +seed="$seed" | tee "$build/result_out_verilator.log"

iverilog -g2012 -s tb_result_out -o "$build/tb_result_out.vvp" "${result_files[@]}"
vvp -n "$build/tb_result_out.vvp" +seed="$seed" | tee "$build/result_out_icarus.log"

# pass-through
passthrough_files=(
    "$repo/tests/models/kit_cells.sv"
    "$repo/rtl/spp_clock_gate.sv"
    "$repo/rtl/spp_passthrough.sv"
    "$here/tb_passthrough.sv"
)

verilator --binary --timing -Wno-fatal -j 2 --top-module tb_passthrough \
    --Mdir "$build/passthrough_obj" -o tb_passthrough "${passthrough_files[@]}" > "$build/passthrough_build.log"
"$build/passthrough_obj/tb_passthrough" +seed="$seed" | tee "$build/passthrough_verilator.log"

iverilog -g2012 -s tb_passthrough -o "$build/tb_passthrough.vvp" "${passthrough_files[@]}"
vvp -n "$build/tb_passthrough.vvp" +seed="$seed" | tee "$build/passthrough_icarus.log"

grep -h "PASS\|FAIL" "$build"/*_verilator.log "$build"/*_icarus.log
! grep -qh "FAIL\|ERROR" "$build"/*_verilator.log "$build"/*_icarus.log
