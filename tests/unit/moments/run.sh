#!/usr/bin/env bash
# ============================================================================
# run.sh : build and run the moments unit testbench
# ============================================================================

set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${OUT:-$root/build/unit_moments}
simulator=${SIM:-verilator}
seed=${SEED:-1}
count=${COUNT:-100000}

mkdir -p "$out"

sources=(
    "$root/tests/models/kit_cells.sv"
    "$root/rtl/spp_tables_pkg.sv"
    "$root/rtl/spp_clock_gate.sv"
    "$root/rtl/spp_moments_log2.sv"
    "$root/rtl/spp_moments_magnitude.sv"
    "$root/rtl/spp_moments.sv"
    "$here/tb_spp_moments.sv"
)

# Vectors
python3 "$here/gen_vectors.py" --seed "$seed" --count "$count" --out "$out/vectors.txt"

# Build
case "$simulator" in
    verilator)
        verilator --binary --timing -Wno-fatal -j 2 --top-module tb_spp_moments \
            --Mdir "$out/obj" -o sim "${sources[@]}" > "$out/build.log" 2>&1 \
            || { cat "$out/build.log"; exit 1; }
        command=("$out/obj/sim")
        ;;
    icarus)
        iverilog -g2012 -s tb_spp_moments -o "$out/sim.vvp" "${sources[@]}"
        command=(vvp -n "$out/sim.vvp")
        ;;
    *)
        echo "unknown simulator $simulator" >&2
        exit 1
        ;;
esac

# Run
"${command[@]}" +vectors="$out/vectors.txt" +seed="$seed" \
    +advance="${ADVANCE:-70}" +valid="${VALID:-80}" | tee "$out/sim.log"
grep -q "^moments: [0-9]* passed, 0 failed$" "$out/sim.log"
