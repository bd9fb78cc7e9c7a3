#!/usr/bin/env python3
# ============================================================================
# cell_bounds.py : clk tree cells and routed hold cells against their bounds
# ============================================================================
"""Reads the clock cell census of the final database (flow/clock_cells.tcl)
and the names of the hold cells in the detailed route stage's database and
in the final one (flow/hold_cells.tcl with HOLD_CELLS_NAMES). The routed
hold cells are those of the final database that the detailed route stage's
database does not hold: the eco stages added them. It fails when the clk
tree has more buffers, inverters and delay cells than --max-tree or the
routed hold cells number more than --max-routed-hold, and when a count
cannot be read."""

import argparse
import re
import sys


def tree_cells(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"tree cells \(buffers, inverters, delay cells\) (\d+),", line)
            if match:
                return int(match.group(1))
    sys.exit(f"cell-bounds: FAIL, no tree cell count in {path}")


def names(path):
    with open(path) as handle:
        found = {line.strip() for line in handle if line.strip()}
    if not found:
        sys.exit(f"cell-bounds: FAIL, no hold cell in {path}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("clock_cells")
    parser.add_argument("route_hold_names")
    parser.add_argument("final_hold_names")
    parser.add_argument("--max-tree", type=int, required=True)
    parser.add_argument("--max-routed-hold", type=int, required=True)
    args = parser.parse_args()

    tree = tree_cells(args.clock_cells)
    routed_start = names(args.route_hold_names)
    final = names(args.final_hold_names)
    routed = final - routed_start
    by_prefix = {}
    for name in routed:
        prefix = "eco_setup_hold_" if name.startswith("eco_setup_hold_") else re.sub(r"\d+$", "", name)
        by_prefix[prefix] = by_prefix.get(prefix, 0) + 1

    failed = False
    for what, value, bound in (("clk tree cells", tree, args.max_tree),
                               ("routed hold cells", len(routed), args.max_routed_hold)):
        failed |= value > bound
        print(f"{'pass' if value <= bound else 'FAIL'} {what}: {value} (at most {bound})")
    print(f"     hold cells: {len(routed_start)} after detailed route, {len(final)} final, "
          f"{len(routed_start - final)} of the first gone; routed ones by name: "
          + ", ".join(f"{prefix}* {count}" for prefix, count in sorted(by_prefix.items())))
    print("cell-bounds: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
