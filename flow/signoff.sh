#!/usr/bin/env bash
# ============================================================================
# signoff.sh : whole sign-off run and the project's own checks
# ============================================================================

set -uo pipefail

cd "$(dirname "$0")/.."

# The layout and the hand-off views are built first, and a failed build
# stops the run, since every later step reads them. Sign-off compares the
# views built here with the committed ones.
make gds || exit 1
make views-timing || exit 1

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# It runs beside the project's checks and records the main figures in
# runs/signoff.csv. The layout of record (LAYOUT = release_eco, the
# Makefile's default) is signed off as an ECO on release 1.2's database,
# with its [frozen] table and targets; a new layout of the RTL (LAYOUT =
# rtl) by the block's configuration alone.
case "${LAYOUT:-release_eco}" in
    release_eco) config=kokomo_spp_reset_eco ;;
    rtl)         config=kokomo_spp ;;
    *)           echo "signoff.sh: unknown LAYOUT '$LAYOUT'"; exit 1 ;;
esac
mkdir -p build/signoff
signoff run signoff/$config.toml --record > build/signoff/$config.log 2>&1 &
signoff_job=$!

# ----------------------------------------------------------------------------
# Project checks
# ----------------------------------------------------------------------------

failed=()
step() {
    local name=$1
    shift
    echo "=== $name"
    if ! "$@"; then
        failed+=("$name")
    fi
}

step scan_shift   make scan-shift-final
step spares       make spare-census
step spare_reach  make spare-reach
step reset_x      make reset-x
step clocks       make clock-report
step cell_bounds  make cell-bounds
step power        make views
step grid_current make grid-current
step views_check  make views-check

echo "=== signoff"
wait $signoff_job
signoff_status=$?
tail -60 build/signoff/$config.log
if (( signoff_status != 0 )); then
    failed+=(signoff)
fi

if (( ${#failed[@]} > 0 )); then
    echo "failed: ${failed[*]}"
    exit 1
fi
echo "signoff: every step passed"
