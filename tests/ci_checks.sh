#!/usr/bin/env bash
# ============================================================================
# ci_checks.sh : function, flow and floorplan checks through placement
# ============================================================================

set -uo pipefail

cd "$(dirname "$0")/.."

# A failed step does not stop the later ones, so that one run shows every
# fault; the script still fails at the end.
failed=()
step() {
    local name=$1
    shift
    echo "=== $name"
    if ! "$@"; then
        failed+=("$name")
    fi
}

step model    python3 tests/test_model.py
step tables   python3 model/gen_tables.py --check
step spares   python3 tests/spares/test_census.py
# The sign-off configurations are read, and nothing is run, so that one that
# sign-off cannot read fails here rather than in make signoff
validate_configs() {
    local config
    for config in signoff/kokomo_spp.toml signoff/kokomo_spp_reset_eco.toml signoff/kokomo_spp_metal.toml; do
        signoff validate "$config" || { echo "$config: not valid"; return 1; }
    done
}
step configs  validate_configs
step function signoff run signoff/kokomo_spp.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_function
step reset_x  make reset-x-rtl
step latency  make latency
step flow     make place check-place picture

if [[ -f build/kokomo_spp/5_place.odb ]]; then
    step early     signoff run signoff/kokomo_spp.toml --early build/kokomo_spp/5_place.odb --out build/signoff/ci_early
    step floorplan make check-floorplan
else
    failed+=(early floorplan)
fi

if (( ${#failed[@]} > 0 )); then
    echo "failed: ${failed[*]}"
    exit 1
fi
echo "ci: every check passed"
