#!/usr/bin/env python3
# ============================================================================
# test_census.py : spare census on a small layout, good and broken
# ============================================================================

import copy
import pathlib
import sys
import tempfile

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "flow"))
import spare_census  # noqa: E402
import spares  # noqa: E402

DBU = 1000
WIDTHS = {
    "sg13g2_sdfrbpq_1": 16.8, "sg13g2_inv_1": 1.44, "sg13g2_buf_1": 1.92,
    "sg13g2_nand2_1": 1.92, "sg13g2_nor2_1": 1.92, "sg13g2_xor2_1": 3.84,
    "sg13g2_mux2_1": 4.8, "sg13g2_a21oi_1": 2.4, "sg13g2_o21ai_1": 2.4,
    "sg13g2_tiehi": 1.92, "sg13g2_tielo": 1.92,
}
OUTPUT_PINS = dict(spares.OUTPUTS, **spares.TIE_OUTPUT)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# Twelve groups 80 um apart among logic whose area puts the spares at 1.7%
# of the cells
GROUP_PLACES = [(100 + 80 * column, 100 + 80 * row) for row in range(3) for column in range(4)]
FOCUS_FLOPS = ["u_ring_node.status_x", "u_result_out.m_result_tvalid", "u_tile_in.row_x",
               "u_moments.sv_zero_s1"]


def build():
    insts = {}
    pins = {}
    for index, (x, y) in enumerate(GROUP_PLACES):
        cursor = x - 35.0
        names = {}
        for role, master in spares.GROUP:
            name = spares.spare_name(index, role)
            names[role] = name
            width = WIDTHS[master]
            insts[name] = {"master": master, "type": "CORE",
                           "box": (round(cursor * DBU), round(y * DBU), round((cursor + width) * DBU),
                                   round((y + 3.78) * DBU)),
                           "orient": "R0", "status": "FIRM", "dont_touch": not role.startswith("flop")}
            cursor += width
        for tie, loads in spares.TIES.items():
            master = dict(spares.GROUP)[tie]
            net = f"{names[tie]}_net"
            members = [f"{names[tie]}/{spares.TIE_OUTPUT[master]}"] + [f"{names[role]}/{pin}" for role, pin in loads]
            pins.setdefault(names[tie], {})[spares.TIE_OUTPUT[master]] = {
                "direction": "OUTPUT", "net": net, "dont_touch": True, "members": members}
            for role, pin in loads:
                pins.setdefault(names[role], {})[pin] = {
                    "direction": "INPUT", "net": net, "dont_touch": True, "members": members}
        for role, master in spares.GROUP:
            if master in spares.OUTPUTS:
                pins.setdefault(names[role], {})[spares.OUTPUTS[master]] = {
                    "direction": "OUTPUT", "net": "-", "dont_touch": False, "members": []}

    # Logic cells around the groups, and the focus registers beside the first
    for index in range(60):
        x = 60 + (index % 10) * 31
        y = 45 + (index // 10) * 40
        insts[f"_{index:06d}_"] = {"master": "sg13g2_nand2_1", "type": "CORE",
                                   "box": (x * DBU, y * DBU, (x + 40) * DBU, (y + 70) * DBU),
                                   "orient": "R0", "status": "PLACED", "dont_touch": False}
    for index, name in enumerate(FOCUS_FLOPS):
        x, y = 172 + 4 * index, 138
        insts[name] = {"master": "sg13g2_sdfrbpq_1", "type": "CORE",
                       "box": (x * DBU, y * DBU, (x + 16800 // DBU) * DBU, y * DBU + 3780),
                       "orient": "R0", "status": "PLACED", "dont_touch": False}
    return insts, pins


def write(path, insts, pins):
    with open(path, "w") as handle:
        handle.write(f"units\t{DBU}\n")
        handle.write("die\t0\t0\t800000\t500000\n")
        for name, inst in insts.items():
            x0, y0, x1, y1 = inst["box"]
            handle.write("\t".join(["inst", name, inst["master"], inst["type"], str(x0), str(y0), str(x1),
                                    str(y1), inst["orient"], inst["status"], str(int(inst["dont_touch"])),
                                    "0"]) + "\n")
        for name in insts:
            if name.startswith("spare_"):
                ground = "-" if insts[name].get("ground_open") else "VSS"
                handle.write(f"supply\t{name}\tVDD\tVDD\nsupply\t{name}\tVSS\t{ground}\n")
        for name, entries in pins.items():
            for pin, entry in entries.items():
                handle.write("\t".join(["pin", name, pin, entry["direction"], entry["net"],
                                        str(int(entry["dont_touch"])), " ".join(entry["members"])]) + "\n")


class Arguments:
    def __init__(self, start, final, used=None):
        self.start = start
        self.final = final
        self.used = used
        self.out = None
        self.start_name = "start"
        self.final_name = "final"


def census(folder, label, start, final, used=None):
    start_path = folder / f"{label}_start.tsv"
    final_path = folder / f"{label}_final.tsv"
    write(start_path, *start)
    write(final_path, *final)
    used_path = None
    if used is not None:
        used_path = folder / f"{label}_used.tsv"
        used_path.write_text("".join(f"{name}  test change\n" for name in used))
    return spare_census.census(Arguments(str(start_path), str(final_path), used_path and str(used_path)))

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------


def moved(layout):
    insts, pins = copy.deepcopy(layout)
    box = list(insts["spare_g002_xor"]["box"])
    box[0] += 480
    box[2] += 480
    insts["spare_g002_xor"]["box"] = tuple(box)
    return insts, pins


def group_removed(layout):
    insts, pins = copy.deepcopy(layout)
    for name in [name for name in insts if name.startswith("spare_g003_")]:
        del insts[name]
        pins.pop(name, None)
    return insts, pins


def resized(layout):
    insts, pins = copy.deepcopy(layout)
    insts["spare_g001_nand0"]["master"] = "sg13g2_nand2_2"
    return insts, pins


def output_used(layout):
    insts, pins = copy.deepcopy(layout)
    pins["spare_g004_mux"]["X"] = {"direction": "OUTPUT", "net": "n42", "dont_touch": False,
                                   "members": ["spare_g004_mux/X", "_000007_/A"]}
    return insts, pins


def tie_reused(layout):
    insts, pins = copy.deepcopy(layout)
    entry = pins["spare_g000_tielo1"]["L_LO"]
    entry["members"] = entry["members"] + ["_000003_/B"]
    for role, pin in spares.TIES["tielo1"]:
        pins[spares.spare_name(0, role)][pin]["members"] = entry["members"]
    return insts, pins


def clock_on_net(layout):
    insts, pins = copy.deepcopy(layout)
    pins["spare_g005_flop1"]["CLK"] = {"direction": "INPUT", "net": "clk_leaf", "dont_touch": False,
                                       "members": ["clkbuf_1/X", "spare_g005_flop1/CLK"]}
    return insts, pins


def unfixed(layout):
    insts, pins = copy.deepcopy(layout)
    insts["spare_g006_aoi"]["status"] = "PLACED"
    return insts, pins


def ground_open(layout):
    insts, pins = copy.deepcopy(layout)
    insts["spare_g007_oai"]["ground_open"] = True
    return insts, pins


def main():
    good = build()
    cases = [
        ("unchanged", good, 0, None),
        ("output used and listed", output_used(good), 0, ["spare_g004_mux"]),
        ("output used, another cell listed", output_used(good), 1, ["spare_g004_aoi"]),
        ("cell moved one site", moved(good), 1, None),
        ("group removed", group_removed(good), 1, None),
        ("gate resized", resized(good), 1, None),
        ("output drives logic", output_used(good), 1, None),
        ("tie net reaches logic", tie_reused(good), 1, None),
        ("flop clock on a clock net", clock_on_net(good), 1, None),
        ("cell no longer fixed", unfixed(good), 1, None),
        ("ground pin open", ground_open(good), 1, None),
    ]
    failures = []
    with tempfile.TemporaryDirectory() as name:
        folder = pathlib.Path(name)
        for index, (label, final, expected, used) in enumerate(cases):
            result = census(folder, f"case{index}", good, final, used)
            verdict = "pass" if result == expected else "WRONG"
            print(f"=== {label}: census exit {result}, expected {expected}: {verdict}")
            if result != expected:
                failures.append(label)
    if failures:
        print("census test FAIL: " + ", ".join(failures))
        return 1
    print("census test PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
