#!/usr/bin/env bash
# ============================================================================
# run.sh : zero-delay clear under Verilator and Icarus
# ============================================================================

set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
work=${ZERO_DELAY_DIR:-$(mktemp -d)}
mkdir -p "$work"
cd "$work"

echo "== Verilator $(verilator --version | cut -d' ' -f2), scan_mode driven by the bench"
verilator --binary --timing -Wno-fatal --Mdir driven --top-module zero_delay_tb "$here/zero_delay.sv" -o zero_delay > driven.log 2>&1
./driven/zero_delay | grep wait

echo "== Verilator, scan_mode tied low"
verilator --binary --timing -Wno-fatal -DTIED_SCAN_MODE --Mdir tied --top-module zero_delay_tb "$here/zero_delay.sv" -o zero_delay > tied.log 2>&1
./tied/zero_delay | grep wait

echo "== Icarus $(iverilog -V 2>&1 | head -1 | cut -d' ' -f4), scan_mode driven by the bench"
iverilog -g2012 -o zero_delay.vvp "$here/zero_delay.sv"
vvp -n zero_delay.vvp | grep wait
