#!/bin/bash
# ============================================================================
# run.sh : result latency sweep of the RTL around the empty slots
# ============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work_dir=$(realpath -ms "${LATENCY_DIR:-$root/build/latency}")
sram_dir=${PDK_ROOT:?PDK_ROOT must point at the PDK}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

mkdir -p "$work_dir"
cd "$work_dir"
rm -f build.log sim.log

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

mapfile -t design < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json")
start=$(date +%s)

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
    --top-module latency_tb -Mdir obj -o latency_tb -I"$root/rtl" \
    "$root/tests/models/kit_cells.sv" \
    "$sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram_dir/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
    "$sram_dir/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "${design[@]/#/$root/}" \
    "$root/tests/latency/latency_tb.sv" > build.log 2>&1 \
    || { tail -30 build.log; exit 1; }
built=$(date +%s)
echo "build: $(( built - start )) s"

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

# The per-case rows stay in sim.log
./obj/latency_tb "$@" > sim.log 2>&1 || true
grep -v '^case ' sim.log
echo "simulation: $(( $(date +%s) - built )) s, $(grep -cE '^case +[0-9]' sim.log) case rows in $work_dir/sim.log"

grep -q '^LATENCY PASS' sim.log
