#!/usr/bin/env python3
# ============================================================================
# clock_report.py : holds the clock report to the block's bounds
# ============================================================================

import argparse
import fnmatch
import pathlib
import re
import sys
import tomllib

REPO = pathlib.Path(__file__).resolve().parent.parent
DEFAULT_LIMITS = REPO / "signoff" / "kokomo_spp.limits.toml"

TREE_COLUMNS = ["clock", "sinks", "flops", "latches", "srams", "buffers", "inverters", "gates", "other"]
DELAY_COLUMNS = ["clock", "corner", "min", "mean", "max", "skew", "flop_skew", "sram_early", "sram_late"]
SRAM_COLUMNS = ["pin", "clock", "corner", "arrival", "offset"]
UNCLOCKED_COLUMNS = ["pin"]
DESIGN_COLUMNS = ["figure", "value"]

DESIGN_FIGURES = [
    "die_width_um",
    "die_height_um",
    "core_width_um",
    "core_height_um",
    "core_area_um2",
    "cell_area_um2",
    "fill_area_um2",
    "macro_area_um2",
    "cell_utilization_pct",
    "cell_fill_utilization_pct",
    "design_utilization_pct",
    "design_fill_utilization_pct",
]

SECTIONS = {
    "Clock trees": TREE_COLUMNS,
    "Insertion delay (ns)": DELAY_COLUMNS,
    "SRAM arrival (ns)": SRAM_COLUMNS,
    "Unclocked sinks": UNCLOCKED_COLUMNS,
    "Utilization": DESIGN_COLUMNS,
}

HEADER_KEYS = ("design", "database", "parasitics")

# Rounding of the report's three-decimal figures, for the sums checked here
ROUNDING = 0.0015


# ============================================================================
# Report
# ============================================================================

class Report:
    def __init__(self):
        self.header = {}
        self.figures = {}
        self.trees = {}
        self.delays = {}
        self.srams = []
        self.unclocked = []
        self.unclocked_count = None
        self.spare_count = None
        self.sections = set()
        self.errors = []

    def error(self, text):
        self.errors.append(text)


# Plain decimals only, so that nan or inf in a report is an unparsed line
def number(text, blank=False):
    if blank and text == "-":
        return None
    if not re.fullmatch(r"-?[0-9]+(\.[0-9]+)?", text):
        raise ValueError
    return float(text)


def count(text):
    if not re.fullmatch(r"[0-9]+", text):
        raise ValueError
    return int(text)


def parse(path):
    report = Report()
    section = None
    columns = None
    expect_header = False

    for line_number, line in enumerate(path.read_text().splitlines(), 1):
        where = f"{path.name}:{line_number}"
        text = line.strip()
        if not text:
            continue

        if text in SECTIONS:
            if text in report.sections:
                report.error(f"{where}: section '{text}' given twice")
            report.sections.add(text)
            section = text
            columns = SECTIONS[text]
            expect_header = True
            continue

        if section is None:
            match = re.fullmatch(r"(\w+)\s+(\S+)", text)
            if not match or match.group(1) not in HEADER_KEYS:
                report.error(f"{where}: unparsed line: {text}")
                continue
            report.header[match.group(1)] = match.group(2)
            continue

        fields = text.split()
        if expect_header:
            expect_header = False
            if fields != columns:
                report.error(f"{where}: unexpected columns in '{section}': {text}")
            continue

        try:
            parse_row(report, section, fields, where)
        except ValueError:
            report.error(f"{where}: unparsed line: {text}")

    return report


def parse_row(report, section, fields, where):
    if section == "Clock trees":
        if fields[0] == "unclocked" and len(fields) == 2:
            report.unclocked_count = count(fields[1])
            return
        if fields[0] == "spare" and len(fields) == 2:
            report.spare_count = count(fields[1])
            return
        if len(fields) != len(TREE_COLUMNS):
            raise ValueError
        if fields[0] in report.trees:
            report.error(f"{where}: clock {fields[0]} given twice")
        report.trees[fields[0]] = dict(zip(TREE_COLUMNS[1:], (count(field) for field in fields[1:])))

    elif section == "Insertion delay (ns)":
        if len(fields) != len(DELAY_COLUMNS):
            raise ValueError
        values = [number(field) for field in fields[2:7]] + [number(field, blank=True) for field in fields[7:]]
        if (fields[0], fields[1]) in report.delays:
            report.error(f"{where}: {fields[0]} at {fields[1]} given twice")
        report.delays[(fields[0], fields[1])] = dict(zip(DELAY_COLUMNS[2:], values))

    elif section == "SRAM arrival (ns)":
        if len(fields) != len(SRAM_COLUMNS):
            raise ValueError
        report.srams.append((fields[0], fields[1], fields[2], number(fields[3]), number(fields[4])))

    elif section == "Unclocked sinks":
        if len(fields) != 1:
            raise ValueError
        report.unclocked.append(fields[0])

    elif section == "Utilization":
        if len(fields) != 2 or fields[0] not in DESIGN_FIGURES:
            raise ValueError
        if fields[0] in report.figures:
            report.error(f"{where}: {fields[0]} given twice")
        report.figures[fields[0]] = number(fields[1])


# ============================================================================
# Completeness
# ============================================================================

def complete(report, clocks, corners):
    for key in HEADER_KEYS:
        if key not in report.header:
            report.error(f"missing figure: {key}")
    for section in SECTIONS:
        if section not in report.sections:
            report.error(f"missing section: {section}")

    for clock in clocks:
        tree = report.trees.get(clock)
        if tree is None:
            report.error(f"missing figure: clock tree of {clock}")
            continue
        if tree["sinks"] != tree["flops"] + tree["latches"] + tree["srams"]:
            report.error(f"{clock}: {tree['sinks']} sinks are not the sum of flops, latches and SRAMs")
        if tree["sinks"] == 0:
            report.error(f"{clock}: reaches no sink")

        for corner in corners:
            delay = report.delays.get((clock, corner))
            if delay is None:
                report.error(f"missing figure: insertion delay of {clock} at {corner}")
                continue
            check_delay(report, clock, corner, delay, tree)

    for clock in report.trees:
        if clock not in clocks:
            report.error(f"clock {clock} is not a clock of the limits file")
    for clock, corner in report.delays:
        if clock not in clocks or corner not in corners:
            report.error(f"insertion delay of {clock} at {corner} is not expected")

    if report.spare_count is None:
        report.error("missing figure: spare flops")
    if report.unclocked_count is None:
        report.error("missing figure: unclocked sinks")
    elif report.unclocked_count != len(report.unclocked):
        report.error(f"{report.unclocked_count} unclocked sinks counted, {len(report.unclocked)} listed")

    for figure in DESIGN_FIGURES:
        if figure not in report.figures:
            report.error(f"missing figure: {figure}")


def check_delay(report, clock, corner, delay, tree):
    name = f"{clock} at {corner}"
    if not delay["min"] - ROUNDING <= delay["mean"] <= delay["max"] + ROUNDING:
        report.error(f"{name}: mean insertion delay lies outside its minimum and maximum")
    if abs(delay["max"] - delay["min"] - delay["skew"]) > ROUNDING:
        report.error(f"{name}: skew is not the maximum less the minimum")
    if delay["flop_skew"] > delay["skew"] + ROUNDING:
        report.error(f"{name}: flop skew exceeds the skew over every sink")

    rows = [row for row in report.srams if row[1] == clock and row[2] == corner]
    if len(rows) != tree["srams"]:
        report.error(f"{name}: {len(rows)} SRAM rows for {tree['srams']} SRAMs")
    if tree["srams"] == 0:
        if delay["sram_early"] is not None or delay["sram_late"] is not None:
            report.error(f"{name}: SRAM offsets given without SRAMs")
        return
    if delay["sram_early"] is None or delay["sram_late"] is None:
        report.error(f"missing figure: SRAM offsets of {name}")
        return
    if rows:
        offsets = [row[4] for row in rows]
        if abs(min(offsets) - delay["sram_early"]) > ROUNDING or abs(max(offsets) - delay["sram_late"]) > ROUNDING:
            report.error(f"{name}: SRAM offsets disagree with the SRAM rows")


# ============================================================================
# Bounds
# ============================================================================

def figures(report):
    found = {}
    for clock, tree in report.trees.items():
        for column, value in tree.items():
            found[f"{clock}.{column}"] = value
    for (clock, corner), delay in report.delays.items():
        for column, value in delay.items():
            found[f"{clock}.{corner}.{column}"] = value
    found.update(report.figures)
    if report.unclocked_count is not None:
        found["unclocked"] = report.unclocked_count
    if report.spare_count is not None:
        found["spare_flops"] = report.spare_count
    return found


def parse_bound(text):
    match = re.fullmatch(r"\s*([\w.*?\[\]-]+)\s*(<=|>=|==)\s*(-?[0-9]+(?:\.[0-9]+)?)\s*", text)
    if not match:
        raise argparse.ArgumentTypeError(f"bound '{text}' is not FIGURE<=VALUE, FIGURE>=VALUE or FIGURE==VALUE")
    return match.group(1), match.group(2), match.group(3)


# An equality holds to the last place written in the bound
def holds(value, operator, written):
    limit = float(written)
    if operator == "<=":
        return value <= limit
    if operator == ">=":
        return value >= limit
    places = len(written.partition(".")[2])
    return abs(value - limit) <= 0.5 * 10 ** -places


def apply_bounds(report, bounds):
    found = figures(report)
    results = []
    for pattern, operator, limit in bounds:
        names = [name for name in found if fnmatch.fnmatchcase(name, pattern) and found[name] is not None]
        if not names:
            report.error(f"bound {pattern}{operator}{limit} matches no figure")
            continue
        for name in sorted(names):
            value = found[name]
            passed = holds(value, operator, limit)
            results.append((passed, name, value, operator, limit))
    return results


# ============================================================================
# Limits file
# ============================================================================

def limits_clocks(path, mode):
    limits = tomllib.loads(path.read_text())
    clocks = []
    for clock in limits.get("timing", {}).get("clock", []):
        if mode in clock.get("modes", [mode]) and clock["name"] not in clocks:
            clocks.append(clock["name"])
    return clocks, limits.get("limits", {})


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Holds a clock report to the block's bounds.")
    parser.add_argument("report", type=pathlib.Path)
    parser.add_argument("--limits", type=pathlib.Path, default=DEFAULT_LIMITS)
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corners", default="slow,fast")
    parser.add_argument("--parasitics", choices=("spef", "global_route"),
                        help="parasitics the report must have been made with")
    parser.add_argument("--bound", action="append", default=[], type=parse_bound,
                        help="FIGURE<=VALUE, FIGURE>=VALUE or FIGURE==VALUE, FIGURE a glob such as 'clk.*.flop_skew'")
    args = parser.parse_args()

    if not args.report.is_file():
        print(f"clock report: {args.report} not found")
        print("CLOCK REPORT FAIL")
        return 1

    clocks, bars = limits_clocks(args.limits, args.mode)
    corners = [corner for corner in args.corners.split(",") if corner]
    if not clocks:
        print(f"clock report: {args.limits} names no clock in mode {args.mode}")
        print("CLOCK REPORT FAIL")
        return 1

    # A skew, latency or utilization bar in the limits file has no mapping to
    # a figure here, so one that appears fails the check rather than pass
    # unapplied.
    own = [key for key in bars if re.search(r"skew|latency|insertion|utili[sz]ation", key)]
    for key in own:
        print(f"clock report: {args.limits.name} sets {key} = {bars[key]}, which this check does not apply")

    report = parse(args.report)
    complete(report, clocks, corners)
    if args.parasitics and report.header.get("parasitics") != args.parasitics:
        report.error(f"parasitics are {report.header.get('parasitics', 'not given')}, not {args.parasitics}")
    results = apply_bounds(report, args.bound)

    print(f"clock report: {args.report}")
    print(f"clocks {', '.join(clocks)} from {args.limits.name}, corners {', '.join(corners)}, "
          f"parasitics {report.header.get('parasitics', '?')}")
    for passed, name, value, operator, limit in results:
        print(f"  {'pass' if passed else 'FAIL':4}  {name:32} {value:12g} {operator} {limit}")
    for text in report.errors:
        print(f"  error  {text}")

    failures = len(report.errors) + len(own) + sum(1 for result in results if not result[0])
    if failures:
        print(f"CLOCK REPORT FAIL ({failures})")
        return 1
    print("CLOCK REPORT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
