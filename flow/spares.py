#!/usr/bin/env python3
# ============================================================================
# spares.py : spare cell groups and their plan
# ============================================================================

import argparse
import bisect
import re
import sys
from collections import Counter, defaultdict

# ----------------------------------------------------------------------------
# Group mix and ties
# ----------------------------------------------------------------------------

GROUP = [
    ("flop0",  "sg13g2_sdfrbpq_1"),
    ("flop1",  "sg13g2_sdfrbpq_1"),
    ("inv",    "sg13g2_inv_1"),
    ("buf",    "sg13g2_buf_1"),
    ("nand0",  "sg13g2_nand2_1"),
    ("nand1",  "sg13g2_nand2_1"),
    ("nor0",   "sg13g2_nor2_1"),
    ("nor1",   "sg13g2_nor2_1"),
    ("xor",    "sg13g2_xor2_1"),
    ("mux",    "sg13g2_mux2_1"),
    ("aoi",    "sg13g2_a21oi_1"),
    ("oai",    "sg13g2_o21ai_1"),
    ("tiehi0", "sg13g2_tiehi"),
    ("tielo0", "sg13g2_tielo"),
    ("tielo1", "sg13g2_tielo"),
    ("tielo2", "sg13g2_tielo"),
]

# Each tie cell drives at most eight inputs, the Liberty fanout limit. Flops
# get reset, scan enable and clock inactive, so that a spare flop never
# toggles and never shifts.
TIES = {
    "tielo0": [("flop0", "D"), ("flop0", "SCD"), ("flop0", "SCE"), ("flop0", "CLK"),
               ("flop1", "D"), ("flop1", "SCD"), ("flop1", "SCE"), ("flop1", "CLK")],
    "tiehi0": [("flop0", "RESET_B"), ("flop1", "RESET_B"), ("nand0", "A"), ("nand0", "B"),
               ("nand1", "A"), ("nand1", "B"), ("oai", "A1"), ("oai", "A2")],
    "tielo1": [("inv", "A"), ("buf", "A"), ("nor0", "A"), ("nor0", "B"),
               ("nor1", "A"), ("nor1", "B"), ("xor", "A"), ("xor", "B")],
    "tielo2": [("mux", "A0"), ("mux", "A1"), ("mux", "S"), ("aoi", "A1"), ("aoi", "A2"),
               ("aoi", "B1"), ("oai", "B1")],
}
TIE_OUTPUT = {"sg13g2_tiehi": "L_HI", "sg13g2_tielo": "L_LO"}
OUTPUTS = {"sg13g2_sdfrbpq_1": "Q", "sg13g2_inv_1": "Y", "sg13g2_buf_1": "X",
           "sg13g2_nand2_1": "Y", "sg13g2_nor2_1": "Y", "sg13g2_xor2_1": "X",
           "sg13g2_mux2_1": "X", "sg13g2_a21oi_1": "Y", "sg13g2_o21ai_1": "Y"}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

COVER_LIMIT = 200.0       # every logic cell to its nearest complete group
FOCUS_LIMIT = 100.0       # focus registers to their nearest two groups
FOCUS_GROUPS = 2
REACH_LIMIT = 400.0       # a change of 8 flops and 60 gates: six groups
REACH_GROUPS = 6
AREA_RANGE = (0.015, 0.020)

# The plan keeps room below each limit for the cells that the tree, the
# repairs and legalization add or move after this step.
COVER_PLAN = 190.0
FOCUS_PLAN = 85.0
REACH_PLAN = 390.0
GROUP_COUNT = 120
GROUP_LIMIT = 124

FOCUS_SETS = {
    "register_node":  r"^u_(ring_node|regs)\.",
    "result_output":  r"^u_result_out\.m_result_",
    "tile_framing":   r"^u_tile_in\.(row|column|mode|tile_error|tile_malformed|tile_header|"
                      r"tile_done|tile_valid|tile_pulse|beat_pending|beat_last|beat_user|"
                      r"s_tile_tready|pair_issued)",
}

# Reported with the focus sets; the density step gives them their groups
WATCH_SETS = {
    "moments_codes":  r"^u_moments\.(sv_zero|sh_zero|saturated|cross_zero|correlation_zero|"
                      r"correlation_full|zdr_s[5-8]|power_s[5-8]|mom_word)",
}

# Units where control changes are likeliest weigh double in the extra groups
CONTROL_UNITS = {"u_ring_node", "u_regs", "u_tile_in", "u_result_out", "u_moments"}

NOT_LOGIC = re.compile(r"^sg13g2_(fill|decap|antenna)")
FLOP = re.compile(r"^sg13g2_s?dfr|^sg13g2_dll")

# ----------------------------------------------------------------------------
# Database dump
# ----------------------------------------------------------------------------


class Layout:
    def __init__(self, path):
        self.rows = []
        self.blockages = []
        self.insts = {}
        self.pins = defaultdict(dict)
        self.supplies = defaultdict(dict)
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.rstrip("\n").split("\t")
                kind = fields[0]
                if kind == "units":
                    self.dbu = int(fields[1])
                elif kind == "die":
                    self.die = tuple(int(value) for value in fields[1:5])
                elif kind == "row":
                    name, x0, y0, x1, y1, site, orient = fields[1:8]
                    self.rows.append((int(y0), int(x0), int(x1), int(y1) - int(y0), int(site), orient))
                elif kind == "blockage":
                    self.blockages.append((fields[1] == "1", *(int(value) for value in fields[2:6])))
                elif kind == "inst":
                    name, master, mtype, x0, y0, x1, y1, orient, status, touch, halo = fields[1:12]
                    self.insts[name] = {
                        "master": master, "type": mtype,
                        "box": (int(x0), int(y0), int(x1), int(y1)),
                        "orient": orient, "status": status, "dont_touch": touch == "1",
                    }
                elif kind == "supply":
                    inst, pin, net = fields[1:4]
                    self.supplies[inst][pin] = net
                elif kind == "pin":
                    inst, pin, direction, net, touch, members = fields[1:7]
                    self.pins[inst][pin] = {
                        "direction": direction, "net": net, "dont_touch": touch == "1",
                        "members": members.split() if members else [],
                    }
                else:
                    raise SystemExit(f"{path}:{number}: unknown record '{kind}'")
        for attribute in ("dbu", "die"):
            if not hasattr(self, attribute):
                raise SystemExit(f"{path}: no '{attribute}' record")
        self.rows.sort()

    def centre(self, name):
        x0, y0, x1, y1 = self.insts[name]["box"]
        return ((x0 + x1) / 2 / self.dbu, (y0 + y1) / 2 / self.dbu)

    def area(self, name):
        x0, y0, x1, y1 = self.insts[name]["box"]
        return (x1 - x0) * (y1 - y0) / self.dbu ** 2

    def logic_cells(self):
        return [name for name, inst in self.insts.items()
                if inst["type"].startswith("CORE") and not name.startswith("spare_")
                and not NOT_LOGIC.match(inst["master"]) and inst["status"] != "NONE"]


def spare_name(group, role):
    return f"spare_g{group:03d}_{role}"


def parse_spare(name):
    match = re.match(r"^spare_g(\d+)_(\w+)$", name)
    return (int(match.group(1)), match.group(2)) if match else None


def unit_of(name):
    match = re.match(r"^(u_\w+?)\.", name)
    return match.group(1) if match else None

# ----------------------------------------------------------------------------
# Distances
# ----------------------------------------------------------------------------

# The largest Manhattan distance from a point to any member of a group is
# the largest of four sums, so a group is kept as the extremes of x + y and
# x - y over its members.


def group_extremes(points):
    sums = [x + y for x, y in points]
    diffs = [x - y for x, y in points]
    return (min(sums), max(sums), min(diffs), max(diffs))


def reach(extremes, x, y):
    low_sum, high_sum, low_diff, high_diff = extremes
    return max(x + y - low_sum, high_sum - x - y, x - y - low_diff, high_diff - x + y)


class Bins:
    """Cell centres gathered in square bins, with the bin's half-perimeter as slack"""

    def __init__(self, points, size):
        self.size = size
        self.cells = defaultdict(list)
        for point in points:
            self.cells[(int(point[0] // size), int(point[1] // size))].append(point)
        self.keys = sorted(self.cells)
        self.centres = [((key[0] + 0.5) * size, (key[1] + 0.5) * size) for key in self.keys]
        self.slack = size

# ----------------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------------


class Sites:
    """Rows less fixed cells, blockages and the cells taken so far"""

    def __init__(self, layout):
        self.dbu = layout.dbu
        self.rows = []
        self.free = []
        occupied = defaultdict(list)
        row_ys = sorted({row[0] for row in layout.rows})
        tallest = max(row[3] for row in layout.rows)
        for inst in layout.insts.values():
            if inst["status"] not in ("FIRM", "LOCKED", "COVER"):
                continue
            x0, y0, x1, y1 = inst["box"]
            first = bisect.bisect_right(row_ys, y0 - tallest)
            for row_y in row_ys[first:]:
                if row_y >= y1:
                    break
                if row_y + tallest > y0:
                    occupied[row_y].append((x0, x1))
        for soft, x0, y0, x1, y1 in layout.blockages:
            for row_y in row_ys:
                if y0 <= row_y < y1:
                    occupied[row_y].append((x0, x1))
        for row_y, row_x0, row_x1, height, site, orient in layout.rows:
            spans = sorted(span for span in occupied[row_y] if span[1] > row_x0 and span[0] < row_x1)
            free = []
            cursor = row_x0
            for x0, x1 in spans:
                if x0 > cursor:
                    free.append([cursor, x0])
                cursor = max(cursor, x1)
            if cursor < row_x1:
                free.append([cursor, row_x1])
            self.rows.append({"y": row_y, "x0": row_x0, "x1": row_x1, "height": height,
                              "site": site, "orient": orient})
            self.free.append(free)
        self.row_centres = [(row["y"] + row["height"] / 2) / self.dbu for row in self.rows]

    def snap(self, x, y):
        """Nearest point of any row to (x, y), in um"""
        best = None
        for index, row in enumerate(self.rows):
            row_x = min(max(x * self.dbu, row["x0"]), row["x1"]) / self.dbu
            cost = abs(row_x - x) + abs(self.row_centres[index] - y)
            if best is None or cost < best[0]:
                best = (cost, row_x, self.row_centres[index])
        return best[1], best[2]

    def take(self, x, y, width, window=40.0):
        """Places a cell of the given width on free sites nearest (x, y), in um"""
        width_dbu = round(width * self.dbu)
        target = x * self.dbu - width_dbu / 2
        while True:
            best = None
            low = bisect.bisect_left(self.row_centres, y - window)
            high = bisect.bisect_right(self.row_centres, y + window)
            for index in range(low, high):
                row = self.rows[index]
                dy = abs(self.row_centres[index] - y)
                if best is not None and dy >= best[0]:
                    continue
                for span_index, (x0, x1) in enumerate(self.free[index]):
                    first = row["x0"] + -(-(x0 - row["x0"]) // row["site"]) * row["site"]
                    last = row["x0"] + ((x1 - width_dbu - row["x0"]) // row["site"]) * row["site"]
                    if last < first:
                        continue
                    start = min(max(target, first), last)
                    start = row["x0"] + round((start - row["x0"]) / row["site"]) * row["site"]
                    start = min(max(start, first), last)
                    cost = abs(start - target) / self.dbu + dy
                    if best is None or cost < best[0]:
                        best = (cost, index, span_index, start)
            if best is not None:
                break
            window *= 2
            if window > 2000:
                raise SystemExit(f"no free site for a cell of {width} um near ({x:.1f}, {y:.1f})")
        cost, index, span_index, start = best
        x0, x1 = self.free[index][span_index]
        pieces = []
        if start > x0:
            pieces.append([x0, start])
        if start + width_dbu < x1:
            pieces.append([start + width_dbu, x1])
        self.free[index][span_index:span_index + 1] = pieces
        row = self.rows[index]
        return start, row["y"], row["orient"]

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------


def master_widths(lef_path):
    widths = {}
    masters = {master for role, master in GROUP}
    current = None
    with open(lef_path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                current = words[1]
            elif current in masters and len(words) >= 4 and words[0] == "SIZE":
                widths[current] = float(words[1])
    missing = masters - set(widths)
    if missing:
        raise SystemExit(f"{lef_path}: no size for {' '.join(sorted(missing))}")
    return widths


class Planner:
    def __init__(self, layout, widths, log):
        self.layout = layout
        self.widths = widths
        self.log = log
        self.sites = Sites(layout)
        self.cells = []
        self.groups = []
        logic = layout.logic_cells()
        self.points = [layout.centre(name) for name in logic]
        self.areas = [layout.area(name) for name in logic]
        self.bins = Bins(self.points, 10.0)
        self.nearest = [[] for centre in self.bins.centres]
        flops = {(int(x // 10), int(y // 10)) for name, (x, y) in zip(logic, self.points)
                 if FLOP.match(layout.insts[name]["master"])}
        self.flop_bins = [index for index, key in enumerate(self.bins.keys) if key in flops]
        self.focus = {}
        for label, pattern in FOCUS_SETS.items():
            regex = re.compile(pattern)
            members = [layout.centre(name) for name in logic
                       if regex.match(name) and FLOP.match(layout.insts[name]["master"])]
            if not members:
                raise SystemExit(f"focus set {label}: no register matches {pattern}")
            self.focus[label] = members

        # Control weight of each 40 um bin, from the units of the registers
        # around it
        flop_units = defaultdict(Counter)
        for name in logic:
            unit = unit_of(name)
            if unit and FLOP.match(layout.insts[name]["master"]):
                x, y = layout.centre(name)
                flop_units[(int(x // 40), int(y // 40))][unit] += 1
        self.weights = {}
        for key in {(int(x // 40), int(y // 40)) for x, y in self.points}:
            around = Counter()
            for dx in (-1, 0, 1):
                for dy in (-1, 0, 1):
                    around.update(flop_units.get((key[0] + dx, key[1] + dy), {}))
            top = around.most_common(1)
            self.weights[key] = 2.0 if top and top[0][0] in CONTROL_UNITS else 1.0

    def add_group(self, x, y, reason):
        index = len(self.groups)
        if index >= GROUP_LIMIT:
            raise SystemExit(f"more than {GROUP_LIMIT} groups needed ({reason} near {x:.0f}, {y:.0f})")
        x, y = self.sites.snap(x, y)
        placed = []
        for role, master in sorted(GROUP, key=lambda item: -self.widths[item[1]]):
            start, row_y, orient = self.sites.take(x, y, self.widths[master])
            placed.append((role, master, start, row_y, orient))
        centres = []
        for role, master, start, row_y, orient in placed:
            cx = start / self.layout.dbu + self.widths[master] / 2
            cy = row_y / self.layout.dbu + 1.89
            centres.append((cx, cy))
            self.cells.append((index, role, master, start, row_y, orient))
        extremes = group_extremes(centres)
        self.groups.append({"target": (x, y), "extremes": extremes, "reason": reason})
        for nearest, centre in zip(self.nearest, self.bins.centres):
            bisect.insort(nearest, reach(extremes, *centre))
            del nearest[REACH_GROUPS:]
        return self.groups[-1]

    def distances(self, x, y):
        return sorted(reach(group["extremes"], x, y) for group in self.groups)

    def cover(self):
        while True:
            worst = [centre for nearest, centre in zip(self.nearest, self.bins.centres)
                     if not nearest or nearest[0] + self.bins.slack > COVER_PLAN]
            if not worst:
                return
            # Groups go where the most uncovered logic lies together
            best = max(worst, key=lambda point: sum(
                1 for other in worst if abs(other[0] - point[0]) + abs(other[1] - point[1]) <= COVER_PLAN / 2))
            near = [other for other in worst
                    if abs(other[0] - best[0]) + abs(other[1] - best[1]) <= COVER_PLAN / 2]
            self.add_group(sum(p[0] for p in near) / len(near), sum(p[1] for p in near) / len(near), "cover")

    def focus_sets(self):
        for label, members in self.focus.items():
            while True:
                short = [member for member in members
                         if sum(1 for distance in self.distances(*member) if distance <= FOCUS_PLAN) < FOCUS_GROUPS]
                if not short:
                    break
                best = max(short, key=lambda point: sum(
                    1 for other in short if abs(other[0] - point[0]) + abs(other[1] - point[1]) <= FOCUS_PLAN - 15))
                near = [other for other in short
                        if abs(other[0] - best[0]) + abs(other[1] - best[1]) <= FOCUS_PLAN - 15]
                self.add_group(sum(p[0] for p in near) / len(near), sum(p[1] for p in near) / len(near), label)

    def reach(self):
        """Groups where they bring the most registers within reach of six"""
        while len(self.groups) < GROUP_COUNT:
            short = defaultdict(float)
            for index in self.flop_bins:
                nearest = self.nearest[index]
                sixth = nearest[REACH_GROUPS - 1] if len(nearest) >= REACH_GROUPS else float("inf")
                if sixth + self.bins.slack > REACH_PLAN:
                    x, y = self.bins.centres[index]
                    key = (int(x // 40), int(y // 40))
                    short[key] += self.weights.get(key, 1.0)
            if not short:
                return
            span = int(REACH_PLAN // 40) - 1
            best = None
            for key in short:
                score = sum(short.get((key[0] + dx, key[1] + dy), 0.0)
                            for dx in range(-span, span + 1)
                            for dy in range(-(span - abs(dx)), span - abs(dx) + 1))
                if best is None or score > best[0]:
                    best = (score, key)
            self.add_group((best[1][0] + 0.5) * 40, (best[1][1] + 0.5) * 40, "reach")

    def extras(self):
        heavy = defaultdict(float)
        for (x, y), area in zip(self.points, self.areas):
            key = (int(x // 40), int(y // 40))
            heavy[key] += area * self.weights[key]
        while len(self.groups) < GROUP_COUNT:
            best = None
            for key in heavy:
                cx, cy = (key[0] + 0.5) * 40, (key[1] + 0.5) * 40
                load = sum(heavy.get((key[0] + dx, key[1] + dy), 0.0)
                           for dx in range(-3, 4) for dy in range(-3, 4) if abs(dx) + abs(dy) <= 4)
                nearby = sum(1 for group in self.groups if reach(group["extremes"], cx, cy) <= 160)
                score = load / (1 + nearby) ** 2
                if best is None or score > best[0]:
                    best = (score, cx, cy)
            self.add_group(best[1], best[2], "density")


def plan(args):
    layout = Layout(args.dump)
    planner = Planner(layout, master_widths(args.lef), sys.stdout)

    # A lattice of points 2 s apart in x and y, offset by s in alternate rows,
    # covers the plane within s in Manhattan distance
    x0, y0, x1, y1 = (value / layout.dbu for value in layout.die)
    spacing = COVER_PLAN - 30
    lattice = []
    row = 0
    y = y0 + spacing / 2
    while y < y1:
        x = x0 + spacing / 2 + (spacing if row % 2 else 0)
        while x < x1:
            lattice.append((x, y))
            x += 2 * spacing
        y += spacing
        row += 1
    for x, y in lattice:
        nearby = sum(1 for point in planner.bins.centres if abs(point[0] - x) + abs(point[1] - y) <= spacing)
        if nearby >= 20:
            planner.add_group(x, y, "lattice")
    counts = [len(planner.groups)]
    print(f"lattice: {len(planner.groups)} groups", flush=True)
    planner.focus_sets()
    counts.append(len(planner.groups))
    planner.cover()
    counts.append(len(planner.groups))
    planner.reach()
    counts.append(len(planner.groups))
    planner.extras()
    counts.append(len(planner.groups))
    print("groups after lattice, focus sets, cover, reach and density: " + ", ".join(str(n) for n in counts))

    with open(args.out, "w") as handle:
        for index, role, master, start, row_y, orient in planner.cells:
            handle.write(f"cell\t{spare_name(index, role)}\t{master}\t{start}\t{row_y}\t{orient}\n")
        for index in range(len(planner.groups)):
            for tie, loads in TIES.items():
                master = dict(GROUP)[tie]
                pins = " ".join(f"{spare_name(index, role)}/{pin}" for role, pin in loads)
                handle.write(f"net\t{spare_name(index, tie)}_net\t{spare_name(index, tie)}/{TIE_OUTPUT[master]}\t{pins}\n")
    print(f"spare plan: {len(planner.groups)} groups, {len(planner.cells)} cells, {args.out}")

def main():
    parser = argparse.ArgumentParser(description="spare cell plan")
    parser.add_argument("dump")
    parser.add_argument("lef")
    parser.add_argument("out")
    plan(parser.parse_args())
    return 0


if __name__ == "__main__":
    sys.exit(main())
