#!/bin/bash
# ============================================================================
# faults.sh : damaged views that the read-back check must fail
# ============================================================================

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
views=${VIEWS_DIR:?}
rtl_top=${RTL_TOP:-rtl/kokomo_spp.sv}
corner=slow_1p08V_125C
work=$views/check/fault
mkdir -p "$work"
cd "$root"

missed=0

# expect_failure NAME COMMAND...: the command must exit non-zero and print FAIL
expect_failure() {
    local name=$1
    shift
    echo "=== $name"
    if "$@" > "$work/$name.txt" 2>&1; then
        echo "not caught: the check passed"
        missed=1
    elif ! grep -q '^FAIL$' "$work/$name.txt"; then
        echo "not caught: the check stopped without a verdict"
        missed=1
    else
        grep -v ' ok$' "$work/$name.txt" | grep -v -E '^(OpenSTA|License|This|under|$)'
    fi
}

# ----------------------------------------------------------------------------
# Liberty with one setup arc 100 ps larger
# ----------------------------------------------------------------------------

python3 - "$views/kokomo_spp_$corner.lib" "$work/kokomo_spp_$corner.lib" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
pin = text.index('pin("pt_in_data[5]")')
start = text.index('timing_type : setup_rising;', pin)
for edge in ('rise', 'fall'):
    match = re.compile(edge + r'_constraint\(scalar\) \{\s*values\("([-0-9.]+)').search(text, start)
    value = float(match.group(1)) + 0.100
    text = text[:match.start(1)] + '%.5f' % value + text[match.end(1):]
open(sys.argv[2], 'w').write(text)
PY

READBACK_STEP=block VIEWS_CORNER=$corner VIEWS_LIB=$work/kokomo_spp_$corner.lib \
    VIEWS_SDC=$views/kokomo_spp_func.sdc READBACK_OUT=$work/block_$corner.txt \
    sta -no_init -exit tests/views/readback.tcl > "$work/block_$corner.log" 2>&1
expect_failure liberty_arc env READBACK_STEP=compare READBACK_FLAT=$views/check/flat_$corner.txt \
    READBACK_BLOCK=$work/block_$corner.txt sta -no_init -exit tests/views/readback.tcl

# ----------------------------------------------------------------------------
# Liberty with one clock-to-output arc 85 ps early, as an ideal clock port
# made it at the slow corner
# ----------------------------------------------------------------------------

python3 - "$views/kokomo_spp_$corner.lib" "$work/kokomo_spp_${corner}_out.lib" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
pin = text.index('pin("pt_out_valid")')
start = text.index('timing_type : rising_edge;', pin)
end = text.index('pin(', start)
for table in ('cell_rise', 'cell_fall'):
    pattern = re.compile(table + r'\(\w+\) \{\s*index_1\("[^"]*"\);\s*values\("([^"]+)"\)')
    match = pattern.search(text, start, end)
    assert match, table
    values = ','.join('%.5f' % (float(v) - 0.085) for v in match.group(1).split(','))
    text = text[:match.start(1)] + values + text[match.end(1):]
open(sys.argv[2], 'w').write(text)
PY

READBACK_STEP=block VIEWS_CORNER=$corner VIEWS_LIB=$work/kokomo_spp_${corner}_out.lib \
    VIEWS_SDC=$views/kokomo_spp_func.sdc READBACK_OUT=$work/block_${corner}_out.txt \
    sta -no_init -exit tests/views/readback.tcl > "$work/block_${corner}_out.log" 2>&1
expect_failure output_arc env READBACK_STEP=compare READBACK_FLAT=$views/check/flat_$corner.txt \
    READBACK_BLOCK=$work/block_${corner}_out.txt sta -no_init -exit tests/views/readback.tcl

# ----------------------------------------------------------------------------
# LEF without one pin
# ----------------------------------------------------------------------------

python3 - "$views/kokomo_spp.lef" "$work/kokomo_spp.lef" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text, count = re.subn(r'  PIN pt_in_data\[5\]\n.*?  END pt_in_data\[5\]\n', '', text, flags=re.S)
assert count == 1
open(sys.argv[2], 'w').write(text)
PY

expect_failure lef_pin tclsh tests/views/lef_pins.tcl "$work/kokomo_spp.lef" "$rtl_top"

# ----------------------------------------------------------------------------
# Missing view
# ----------------------------------------------------------------------------

expect_failure missing_table env READBACK_STEP=compare READBACK_FLAT=$views/check/flat_$corner.txt \
    READBACK_BLOCK=$work/absent.txt sta -no_init -exit tests/views/readback.tcl

if (( missed )); then
    echo "views-fault: a damaged view passed"
    exit 1
fi
echo "views-fault: every damaged view failed the check"
