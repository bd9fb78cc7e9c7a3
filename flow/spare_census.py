#!/usr/bin/env python3
# ============================================================================
# spare_census.py : spare groups of a database against their start
# ============================================================================

import argparse
import re
import sys
from collections import Counter, defaultdict

from spares import (AREA_RANGE, COVER_LIMIT, FLOP, FOCUS_GROUPS, FOCUS_LIMIT, FOCUS_SETS, GROUP,
                    NOT_LOGIC, REACH_GROUPS, REACH_LIMIT, TIE_OUTPUT, TIES, WATCH_SETS, Layout,
                    group_extremes, parse_spare, reach, unit_of)

def census(args):
    final = Layout(args.final)
    start = Layout(args.start)
    failures = []
    lines = []

    def fail(message):
        failures.append(message)

    # Cells that a metal-only change has taken keep their place and master,
    # and their groups no longer count as complete
    used = set()
    if args.used:
        with open(args.used) as handle:
            for line in handle:
                fields = line.split("#", 1)[0].split()
                if fields:
                    used.add(fields[0])
    for name in sorted(used - set(start.insts)):
        fail(f"{name}: listed as used, but not a spare of the start database")
    used_indices = {parse_spare(name)[0] for name in used if parse_spare(name)}

    # Spares kept as created
    start_spares = {name for name in start.insts if name.startswith("spare_")}
    final_spares = {name for name in final.insts if name.startswith("spare_")}
    for name in sorted(start_spares - final_spares):
        fail(f"{name}: removed")
    for name in sorted(final_spares - start_spares):
        fail(f"{name}: not in the start database")
    for name in sorted(start_spares & final_spares):
        before, after = start.insts[name], final.insts[name]
        for key in ("master", "box", "orient"):
            if before[key] != after[key]:
                fail(f"{name}: {key} {before[key]} became {after[key]}")
        if final.supplies[name] != {"VDD": "VDD", "VSS": "VSS"}:
            fail(f"{name}: supplies {final.supplies[name]}")
        if after["status"] not in ("FIRM", "LOCKED"):
            fail(f"{name}: placement status {after['status']}, not fixed")
        # A used cell's siblings keep their nets, though their tie nets
        # lose the loads that the change took
        sibling = parse_spare(name) is not None and parse_spare(name)[0] in used_indices
        before_pins = {pin: (entry["net"], [] if sibling else sorted(entry["members"]))
                       for pin, entry in start.pins[name].items()}
        after_pins = {pin: (entry["net"], [] if sibling else sorted(entry["members"]))
                      for pin, entry in final.pins[name].items()}
        if before_pins != after_pins and name not in used:
            fail(f"{name}: connections changed")

    # Groups complete, tied and open
    groups = defaultdict(dict)
    for name in final_spares:
        parsed = parse_spare(name)
        if parsed is None:
            fail(f"{name}: not a spare name")
            continue
        groups[parsed[0]][parsed[1]] = name
    mix = dict(GROUP)
    complete = {}
    used_groups = set()
    for index, members in sorted(groups.items()):
        if used & set(members.values()):
            used_groups.add(index)
            continue
        missing = [role for role in mix if role not in members]
        extra = [role for role in members if role not in mix]
        wrong = [role for role, name in members.items() if role in mix and final.insts[name]["master"] != mix[role]]
        if missing or extra or wrong:
            fail(f"group {index}: missing {missing}, unknown {extra}, wrong master {wrong}")
            continue
        tie_of = {}
        for tie, loads in TIES.items():
            for role, pin in loads:
                tie_of[(role, pin)] = tie
        good = True
        for role, name in members.items():
            master = final.insts[name]["master"]
            for pin, entry in final.pins[name].items():
                if entry["direction"] == "OUTPUT":
                    if master in TIE_OUTPUT:
                        expected = {f"{members[t]}/{TIE_OUTPUT[master]}" for t in [role]}
                        expected |= {f"{members[r]}/{p}" for r, p in TIES[role]}
                        if set(entry["members"]) != expected:
                            fail(f"{name}/{pin}: tie net {entry['net']} reaches {sorted(set(entry['members']) ^ expected)}")
                            good = False
                        if not entry["dont_touch"]:
                            fail(f"{name}/{pin}: tie net {entry['net']} is not dont_touch")
                            good = False
                    elif entry["net"] != "-" and entry["members"] != [f"{name}/{pin}"]:
                        fail(f"{name}/{pin}: output drives {entry['members']}")
                        good = False
                    continue
                tie = tie_of.get((role, pin))
                if tie is None:
                    fail(f"{name}/{pin}: input with no tie in the mix")
                    good = False
                    continue
                driver = f"{members[tie]}/{TIE_OUTPUT[mix[tie]]}"
                if driver not in entry["members"]:
                    fail(f"{name}/{pin}: on {entry['net']}, not on its tie {members[tie]}")
                    good = False
            if not role.startswith("flop") and not final.insts[name]["dont_touch"]:
                fail(f"{name}: not dont_touch")
        if good:
            centres = [final.centre(name) for name in members.values()]
            complete[index] = group_extremes(centres)

    # Distances
    logic = final.logic_cells()
    points = [final.centre(name) for name in logic]
    extremes = list(complete.values())
    worst_cover = (0.0, None)
    for name, (x, y) in zip(logic, points):
        nearest = min((reach(group, x, y) for group in extremes), default=float("inf"))
        if nearest > worst_cover[0]:
            worst_cover = (nearest, name)
    # The placement bounds are the release's; after a change they are
    # printed, since a used group no longer counts
    judged = not used
    if judged and worst_cover[0] > COVER_LIMIT:
        fail(f"cover: {worst_cover[1]} is {worst_cover[0]:.1f} um from its nearest complete group")
    focus_lines = []
    for label, pattern in {**FOCUS_SETS, **WATCH_SETS}.items():
        regex = re.compile(pattern)
        members = [name for name in logic if regex.match(name) and FLOP.match(final.insts[name]["master"])]
        if not members:
            fail(f"focus set {label}: no register matches")
            continue
        fewest = min(sum(1 for group in extremes if reach(group, *final.centre(name)) <= FOCUS_LIMIT)
                     for name in members)
        focus_lines.append(f"  {label:<16} {len(members):6d} {fewest:12d}")
        if judged and label in FOCUS_SETS and fewest < FOCUS_GROUPS:
            fail(f"focus set {label}: a register has {fewest} complete groups within {FOCUS_LIMIT:.0f} um")

    # Area
    cell_area = sum(final.area(name) for name, inst in final.insts.items()
                    if inst["type"].startswith("CORE") and not NOT_LOGIC.match(inst["master"]))
    spare_area = sum(final.area(name) for name in final_spares)
    share = spare_area / cell_area if cell_area else 0.0
    if not AREA_RANGE[0] <= share <= AREA_RANGE[1]:
        fail(f"spare area {spare_area:.0f} um2 is {100 * share:.2f}% of the cell area")

    # Regions: the unit with most registers within 150 um of each group
    flops_by_unit = [(unit_of(name), final.centre(name)) for name in logic
                     if unit_of(name) and FLOP.match(final.insts[name]["master"])]
    regions = Counter()
    inventory = []
    for index, group in complete.items():
        around = Counter(unit for unit, (x, y) in flops_by_unit if reach(group, x, y) <= 150)
        region = around.most_common(1)[0][0] if around else "(none)"
        regions[region] += 1
        centres = [final.centre(name) for name in groups[index].values()]
        x = sum(point[0] for point in centres) / len(centres)
        y = sum(point[1] for point in centres) / len(centres)
        inventory.append(f"  {index:5d} {x:8.1f} {y:8.1f}  {region}")

    kinds = Counter(final.insts[name]["master"] for name in final_spares)
    lines.append(f"spare census of {args.final_name} against {args.start_name}")
    lines.append("")
    lines.append(f"{'groups':<28} {len(groups):10d}")
    lines.append(f"{'complete groups':<28} {len(complete):10d}")
    lines.append(f"{'groups in use':<28} {len(used_groups):10d}")
    if not judged:
        lines.append("cover and focus bounds not judged, because groups are in use")
    lines.append(f"{'spare cells':<28} {len(final_spares):10d}")
    lines.append(f"{'spare area (um2)':<28} {spare_area:10.0f}")
    lines.append(f"{'cell area (um2)':<28} {cell_area:10.0f}")
    lines.append(f"{'spare share (%)':<28} {100 * share:10.2f}")
    lines.append(f"{'worst cover distance (um)':<28} {worst_cover[0]:10.1f}   {worst_cover[1]}")
    lines.append("")
    lines.append("cells by kind")
    for master, count in sorted(kinds.items()):
        lines.append(f"  {master:<24} {count:6d}")
    lines.append("")
    lines.append(f"focus registers and the fewest complete groups within {FOCUS_LIMIT:.0f} um")
    lines.append(f"  {'set':<16} {'flops':>6} {'fewest':>12}")
    lines.extend(focus_lines)
    lines.append("")
    lines.append("groups by region (unit with most registers within 150 um)")
    for unit, count in sorted(regions.items(), key=lambda item: (-item[1], item[0])):
        lines.append(f"  {unit:<24} {count:6d}")
    lines.append("")
    lines.append("complete groups, centre in um")
    lines.append(f"  {'group':>5} {'x':>8} {'y':>8}  region")
    lines.extend(inventory)
    lines.append("")
    for message in failures[:50]:
        lines.append(f"FAIL {message}")
    if len(failures) > 50:
        lines.append(f"FAIL ... and {len(failures) - 50} more")
    lines.append(f"SPARES {'PASS' if not failures else 'FAIL'}")
    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)
    return 1 if failures else 0


# ----------------------------------------------------------------------------
# Reach of a change
# ----------------------------------------------------------------------------


def complete_groups(layout):
    """Extremes of every group that holds the whole mix"""
    groups = defaultdict(dict)
    for name in layout.insts:
        parsed = parse_spare(name)
        if parsed:
            groups[parsed[0]][parsed[1]] = name
    mix = dict(GROUP)
    found = []
    for members in groups.values():
        if all(role in members and layout.insts[members[role]]["master"] == master for role, master in mix.items()):
            found.append(group_extremes([layout.centre(name) for name in members.values()]))
    return found


def reach_check(args):
    final = Layout(args.final)
    extremes = complete_groups(final)
    logic = final.logic_cells()

    # Gates carry no unit name, so a unit is measured at its registers, and
    # every logic cell is counted in the whole block's row
    rows = defaultdict(list)
    for name in logic:
        x, y = final.centre(name)
        distances = sorted(reach(group, x, y) for group in extremes)
        sixth = distances[REACH_GROUPS - 1] if len(distances) >= REACH_GROUPS else float("inf")
        rows["(every logic cell)"].append((sixth, name))
        unit = unit_of(name)
        if unit and FLOP.match(final.insts[name]["master"]):
            rows[unit].append((sixth, name))

    lines = [f"reach of a change of 8 flops and 60 gates in {args.final_name}: "
             f"sixth-nearest complete group, limit {REACH_LIMIT:.0f} um", "",
             f"{'unit':<22} {'cells':>7} {'within':>8} {'median':>8} {'worst':>8}  worst cell"]
    failed = []
    for unit in sorted(rows):
        values = sorted(rows[unit])
        within = sum(1 for value, name in values if value <= REACH_LIMIT) / len(values)
        median = values[len(values) // 2][0]
        worst, worst_name = values[-1]
        lines.append(f"{unit:<22} {len(values):7d} {within:8.1%} {median:8.1f} {worst:8.1f}  {worst_name}")
        if worst > REACH_LIMIT:
            failed.append(unit)
    lines.append("")
    if failed:
        lines.append(f"FAIL sixth-nearest group beyond {REACH_LIMIT:.0f} um in {', '.join(failed)}")
    lines.append(f"SPARE REACH {'FAIL' if failed else 'PASS'}")
    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="spare cell census")
    commands = parser.add_subparsers(dest="command", required=True)
    census_parser = commands.add_parser("census")
    census_parser.add_argument("start")
    census_parser.add_argument("final")
    census_parser.add_argument("--out")
    census_parser.add_argument("--used")
    census_parser.add_argument("--start-name", default="the start database")
    census_parser.add_argument("--final-name", default="the final database")
    reach_parser = commands.add_parser("reach")
    reach_parser.add_argument("final")
    reach_parser.add_argument("--out")
    reach_parser.add_argument("--final-name", default="the final database")
    args = parser.parse_args()
    if args.command == "reach":
        return reach_check(args)
    return census(args)


if __name__ == "__main__":
    sys.exit(main())
