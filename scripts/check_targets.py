#!/usr/bin/env python3
# Targets outside sign-off

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from floorplan_data import CheckError, read_def, read_libraries  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "targets"
PLATFORM_LEF = "/opt/orfs/flow/platforms/asap7/lef"

SLVT_SHARE_PCT = 32.0
CHANNEL_UM = 12.0
IR_TOTAL_PCT = 2.0
IR_SHARE_PCT = {"partition": 1.2, "top": 0.8}

# Cells that carry no logic, so no threshold share
NOT_LOGIC = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class Report:
    def __init__(self):
        self.failed = []
        self.passed = 0

    def item(self, name, good, text):
        print(f"{'pass' if good else 'FAIL'} {name}: {text}", flush=True)
        if good:
            self.passed += 1
        else:
            self.failed.append(name)


# Share of SLVT cells in each level's own cells
def check_slvt(report, def_paths):
    for path in def_paths:
        design = read_def(path)
        cells = [component.master for component in design.components.values()
                 if component.master.endswith(("_R", "_L", "_SL", "_SRAM")) and not NOT_LOGIC.match(component.master)]
        if not cells:
            raise CheckError(f"{path} holds no kit cells")
        slvt = sum(1 for master in cells if master.endswith("_SL"))
        share = 100.0 * slvt / len(cells)
        report.item(f"slvt/{design.name}", share <= SLVT_SHARE_PCT,
                    f"{slvt} of {len(cells)} cells are SLVT, {share:.1f}% (at most {SLVT_SHARE_PCT:g}%)")


# Area of a rectilinear outline shrunk by a margin on every side
def shrunk_area(corners, margin):
    area = 0
    for (x0, y0), (x1, y1) in zip(corners, corners[1:] + corners[:1]):
        area += x0 * y1 - x1 * y0
    area = abs(area) / 2
    perimeter = sum(abs(x1 - x0) + abs(y1 - y0) for (x0, y0), (x1, y1) in zip(corners, corners[1:] + corners[:1]))
    turns = len(corners)
    concave = (turns - 4) // 2
    convex = turns - concave
    return area - perimeter * margin + (convex - concave) * margin * margin


def box_of(component, master, units):
    width, height = round(master.width * units), round(master.height * units)
    if component.orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)


# Gap between two boxes that face each other across empty space
def facing_gap(one, two):
    if one[1] < two[3] and two[1] < one[3]:
        if one[2] <= two[0]:
            return "x", two[0] - one[2]
        if two[2] <= one[0]:
            return "x", one[0] - two[2]
    if one[0] < two[2] and two[0] < one[2]:
        if one[3] <= two[1]:
            return "y", two[1] - one[3]
        if two[3] <= one[1]:
            return "y", one[1] - two[3]
    return None, None


def between(one, two, axis):
    if axis == "x":
        return (min(one[2], two[2]), max(one[1], two[1]), max(one[0], two[0]), min(one[3], two[3]))
    return (max(one[0], two[0]), min(one[3], two[3]), min(one[2], two[2]), max(one[1], two[1]))


def overlap(one, two):
    return one[0] < two[2] and two[0] < one[2] and one[1] < two[3] and two[1] < one[3]


# Utilization of the L and width of the plain channels
def check_top(report, def_path, lefs, blocks):
    library = read_libraries(lefs)
    design = read_def(def_path)
    units = design.units
    corners = design.die
    if len(corners) != 6:
        report.item("top/outline", False, f"the die has {len(corners)} corners, where an L has 6")
        return
    report.item("top/outline", True, "the die is an L")

    # Core margin from the rows' bounding box
    if not design.rows:
        raise CheckError(f"{def_path} has no rows")
    site = library.sites[design.rows[0][0]]
    row_left = min(row[1] for row in design.rows)
    row_bottom = min(row[2] for row in design.rows)
    row_right = max(row[1] + row[3] * (row[5] or round(site[0] * units)) for row in design.rows)
    row_top = max(row[2] + round(site[1] * units) for row in design.rows)
    die_left = min(x for x, _ in corners)
    die_bottom = min(y for _, y in corners)
    die_right = max(x for x, _ in corners)
    die_top = max(y for _, y in corners)
    margins = [row_left - die_left, row_bottom - die_bottom, die_right - row_right, die_top - row_top]
    margin = max(margins)
    core = shrunk_area(corners, margin)

    # Cells, taps and partitions over the L core
    used = 0
    placed = {}
    for component in design.components.values():
        master = library.masters.get(component.master)
        if master is None:
            raise CheckError(f"master {component.master} is in no LEF")
        box = box_of(component, master, units)
        if master.kind.startswith("BLOCK") or master.kind == "CORE WELLTAP" or master.kind.startswith("CORE") and master.signals():
            used += (box[2] - box[0]) * (box[3] - box[1])
        if component.master in blocks:
            placed[component.name] = box
    print(f"note top/utilization: {100.0 * used / core:.1f}% of the L core ({core / units / units:.0f} um2, "
          f"margin {margin / units:g} um); the specification sets no bound on it", flush=True)
    missing = [name for name in blocks if name not in {design.components[instance].master for instance in placed}]
    if missing:
        report.item("top/partitions", False, f"no instance of {' '.join(missing)}")
        return

    # Channels between partitions, and between a partition and the core's edge
    # under the notch
    floors = []
    for (x0, y0), (x1, y1) in zip(corners, corners[1:] + corners[:1]):
        if y0 == y1 and y0 not in (die_bottom, die_top):
            floors.append(("notch floor", (min(x0, x1), y0 - margin, max(x0, x1), die_top)))
    names = sorted(placed)
    pairs = [(one, two, placed[one], placed[two], "xy") for index, one in enumerate(names) for two in names[index + 1:]]
    pairs += [(name, floor, placed[name], box, "y") for name in names for floor, box in floors]
    found = 0
    for one, two, box_one, box_two, axes in pairs:
        axis, gap = facing_gap(box_one, box_two)
        if axis is None or axis not in axes:
            continue
        space = between(box_one, box_two, axis)
        if any(overlap(space, box) for name, box in placed.items() if name not in (one, two)):
            continue
        found += 1
        report.item(f"channel/{one}/{two}", gap <= CHANNEL_UM * units,
                    f"{gap / units:g} um wide along {axis} (at most {CHANNEL_UM:g} um)")
    if not found:
        report.item("channel", False, "no two partitions face each other")


# Drop of each rail, shared between the levels
def drops(path):
    # The top's own IR summary (make ir-cuyo_rou) holds a line a rail: drop NET PERCENT MV PLACE
    if Path(path).suffix == ".txt":
        found = {}
        for line in Path(path).read_text().splitlines():
            fields = line.split()
            if len(fields) < 4 or fields[0] != "drop":
                raise CheckError(f"{path}: unread line '{line}'")
            found[fields[1]] = float(fields[2])
        if not found:
            raise CheckError(f"{path} holds no ir drop per rail")
        return "cuyo_rou", found
    data = json.loads(Path(path).read_text())
    items = data.get("checks", {}).get("ir", {}).get("items", [])
    found = {}
    for item in items:
        match = re.fullmatch(r"drop/(\S+)", item.get("name", ""))
        number = re.match(r"\s*([-\d.eE+]+)\s*%", item.get("text", ""))
        if match and number:
            found[match[1]] = float(number[1])
    if not found:
        raise CheckError(f"{path} holds no ir drop per rail; run sign-off's ir check first")
    return data.get("top") or data.get("name"), found


def check_ir(report, top_path, partition_paths):
    top_name, top = drops(top_path)
    partitions = [drops(path) for path in partition_paths]
    for name, found in [(top_name, top)]:
        for net, value in sorted(found.items()):
            report.item(f"ir/{name}/{net}", value <= IR_SHARE_PCT["top"],
                        f"{value:.3g}% (at most {IR_SHARE_PCT['top']:g}%)")
    for name, found in partitions:
        for net, value in sorted(found.items()):
            report.item(f"ir/{name}/{net}", value <= IR_SHARE_PCT["partition"],
                        f"{value:.3g}% (at most {IR_SHARE_PCT['partition']:g}%)")
    for net, value in sorted(top.items()):
        worst = [(found[net], name) for name, found in partitions if net in found]
        if len(worst) != len(partitions):
            report.item(f"ir/total/{net}", False, f"some partition report has no drop on {net}")
            continue
        partition_drop, partition = max(worst)
        total = value + partition_drop
        report.item(f"ir/total/{net}", total <= IR_TOTAL_PCT,
                    f"{value:.3g}% at the top and {partition_drop:.3g}% in {partition}, {total:.3g}% "
                    f"(at most {IR_TOTAL_PCT:g}%)")


# Show that broken inputs fail
SELFTESTS = [
    ("slvt", lambda report: check_slvt(report, [CASES / "slvt_heavy.def"]), ["slvt/epoch_bank"]),
    ("top", lambda report: check_top(report, CASES / "top_wide_channel.def",
                                     [PLATFORM_LEF + "/asap7_tech_1x_201209.lef", PLATFORM_LEF + "/asap7sc7p5t_28_R_1x_220121a.lef",
                                      CASES / "top_blocks.lef"],
                                     ["epoch_bank", "slot_tracker"]),
     ["channel/u_bank1/u_bank2"]),
    ("ir", lambda report: check_ir(report, CASES / "ir_top.json", [CASES / "ir_bank.json"]),
     ["ir/cuyo_rou/VDD", "ir/total/VDD"]),
    ("ir-own", lambda report: check_ir(report, CASES / "ir_top_own.txt", [CASES / "ir_bank.json"]),
     ["ir/cuyo_rou/VDD", "ir/total/VDD"]),
]


def selftest():
    missed = []
    for name, run, expected in SELFTESTS:
        print(f"self-test {name}: the broken input must fail", flush=True)
        report = Report()
        run(report)
        for item in expected:
            caught = item in report.failed
            print(f"self-test {name}: {item} {'failed as it must' if caught else 'was NOT caught'}", flush=True)
            if not caught:
                missed.append(item)
    if missed:
        print("SELFTEST FAIL")
        return 1
    print("SELFTEST PASS: every broken input failed")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Hold the layouts and sign-off reports to targets that sign-off does not measure.")
    commands = parser.add_subparsers(dest="command", required=True)
    slvt = commands.add_parser("slvt", help="SLVT share of each level's cells")
    slvt.add_argument("defs", nargs="+")
    top = commands.add_parser("top", help="L utilization and plain channel widths of the top")
    top.add_argument("def_path")
    top.add_argument("--lef", nargs="+", required=True, help="technology LEF and the partitions' LEFs")
    top.add_argument("--blocks", nargs="+", default=["epoch_bank", "slot_tracker"])
    ir = commands.add_parser("ir", help="IR drop shared between the top and the partitions")
    ir.add_argument("top_report")
    ir.add_argument("partition_reports", nargs="+")
    commands.add_parser("selftest", help="run on the broken cases in tests/cases and expect failures")
    arguments = parser.parse_args()

    try:
        if arguments.command == "selftest":
            return selftest()
        report = Report()
        if arguments.command == "slvt":
            check_slvt(report, arguments.defs)
        elif arguments.command == "top":
            check_top(report, arguments.def_path, arguments.lef, arguments.blocks)
        else:
            check_ir(report, arguments.top_report, arguments.partition_reports)
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"TARGETS FAIL: the check could not run: {error}")
        return 2
    if report.failed or not report.passed:
        print(f"TARGETS FAIL: {len(report.failed)} failed, {report.passed} passed")
        return 1
    print(f"TARGETS PASS: {report.passed} passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
