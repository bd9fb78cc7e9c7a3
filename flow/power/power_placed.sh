#!/bin/bash
# ============================================================================
# power_placed.sh : placed-netlist power from the three bench runs
# ============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)

export POWER_ODB=${PLACE_ODB:-$root/build/kokomo_spp/5_place.odb}
export POWER_DIR=${POWER_DIR:-$root/build/power_placed}
export POWER_PARASITICS=placement

exec "$root/flow/power/power_runs.sh"
