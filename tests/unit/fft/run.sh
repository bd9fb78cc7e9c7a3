#!/usr/bin/env bash
# ============================================================================
# run.sh : build and run the Doppler FFT unit test
# ============================================================================

set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$repo/build/unit_fft}
simulators=${SIMULATORS:-"verilator icarus"}
mkdir -p "$build"

sources=(
    "$repo/tests/models/kit_cells.sv"
    "$repo/rtl/spp_tables_pkg.sv"
    "$repo/rtl/spp_clock_gate.sv"
    "$repo/rtl/spp_fft_round.sv"
    "$repo/rtl/spp_fft_stage.sv"
    "$repo/rtl/spp_fft_twiddle.sv"
    "$repo/rtl/spp_fft.sv"
    "$here/tb_spp_fft.sv"
)

# Runs as "points:seed:tiles:stall percent"
runs=${RUNS:-"64:1:4:25 64:2:4:60 64:3:2:0 32:4:3:25 128:5:3:25"}

rm -f "$build"/run_*.log
built=" "

for run in $runs; do
    IFS=: read -r points seed tiles stall <<< "$run"
    name="n${points}_s${seed}"
    work="$build/$name"
    mkdir -p "$work"

    python3 "$here/fft_vectors.py" --points "$points" --seed "$seed" --tiles "$tiles" --out "$work"
    read -r steps bins < "$work/counts.txt"
    plusargs=(+seed="$seed" +steps="$steps" +bins="$bins" +stall="$stall"
              +stimulus="$work/stimulus.hex" +expected="$work/expected.hex")

    for simulator in $simulators; do
        if [ "$simulator" = icarus ]; then
            iverilog -g2012 -s tb_spp_fft -P tb_spp_fft.FFT_POINTS="$points" \
                -o "$build/tb_spp_fft_$points.vvp" "${sources[@]}"
            vvp -n "$build/tb_spp_fft_$points.vvp" "${plusargs[@]}" | tee "$build/run_${name}_icarus.log"
        else
            if [[ "$built" != *" $points "* ]]; then
                verilator --binary --timing -Wno-fatal -j 2 --top-module tb_spp_fft \
                    -GFFT_POINTS="$points" --Mdir "$build/obj_$points" -o tb_spp_fft \
                    "${sources[@]}" > "$build/build_$points.log"
                built="$built$points "
            fi
            "$build/obj_$points/tb_spp_fft" "${plusargs[@]}" | tee "$build/run_${name}_verilator.log"
        fi
    done
done

! grep -qh "FAIL\|ERROR" "$build"/run_*.log
grep -qh "PASS" "$build"/run_*.log
