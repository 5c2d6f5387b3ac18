#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from floorplan_data import CheckError, read_def, read_libraries, read_settings  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent

# Targets of each level
# Utilization counts cells, taps and macros over the core, and may lie 3 points
# either side of the target, which covers the spread between the core sizing
# estimate and the placed netlist. Chains of one clock may differ by 2 flops or
# 2% of the longest, whichever is more.
UTILIZATION_TOLERANCE = 3.0
BALANCE_FLOPS = 2
BALANCE_SHARE = 0.02

LEVELS = {
    "epoch_bank": {
        "utilization": 50.0,
        "top_layer": "M6",
        "chains": 2,
        "sides": [(r".*", {"north"})],
        "columns": {"west": {"FN"}, "east": {"N"}},
    },
    "slot_tracker": {
        "utilization": 54.0,
        "top_layer": "M6",
        "chains": 4,
        "sides": [(r".*", {"east", "south"})],
        "columns": None,
    },
    "cuyo_rou": {
        "utilization": None,
        "top_layer": "M7",
        "chains": 16,
        "sides": [
            (r"(clk|rst_n)", {"notch corner"}),
            (r"(raster|ticket)_.*", {"notch"}),
            (r"(retire|release)_.*", {"west"}),
            (r"(s_axi_.*|scan_.*|test_mode)", {"south"}),
        ],
        "columns": None,
        "blocks": {"epoch_bank": {"N", "FN"}, "slot_tracker": {"N"}},
    },
}

# The clock and reset pins stand on the notch's inner edges within this
# distance of its inner corner.
NOTCH_CORNER_UM = 15.0

SETTINGS = ["MAX_ROUTING_LAYER", "MIN_ROUTING_LAYER", "CORE_UTILIZATION", "MACRO_ROWS_HALO",
            "SCAN_CHAINS", "TECH_LEF", "SC_LEFS", "MACRO_LEFS"]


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


# Geometry helpers
def box_of(component, master, units):
    width = round(master.width * units)
    height = round(master.height * units)
    if component.orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)


def overlap(one, two):
    return one[0] < two[2] and two[0] < one[2] and one[1] < two[3] and two[1] < one[3]


def area(box):
    return max(0, box[2] - box[0]) * max(0, box[3] - box[1])


# Side of a macro's own frame that holds its signal pins
def pin_side(master):
    centres = [((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2)
               for pin in master.signals() for rect in master.shapes.get(pin, [])]
    if not centres:
        return None
    x = sum(point[0] for point in centres) / len(centres)
    y = sum(point[1] for point in centres) / len(centres)
    gaps = {"west": x, "east": master.width - x, "south": y, "north": master.height - y}
    return min(gaps, key=gaps.get)


# DEF orientation applied to a side
TURNS = {
    "N": {}, "S": {"west": "east", "east": "west", "south": "north", "north": "south"},
    "FN": {"west": "east", "east": "west"}, "FS": {"south": "north", "north": "south"},
    "W": {"west": "south", "south": "east", "east": "north", "north": "west"},
    "E": {"west": "north", "north": "east", "east": "south", "south": "west"},
    "FW": {"west": "south", "south": "west", "east": "north", "north": "east"},
    "FE": {"west": "north", "north": "west", "east": "south", "south": "east"},
}


def turned(side, orient):
    return TURNS[orient].get(side, side)


# Strip just outside one side of a box
def strip(box, side, depth):
    x0, y0, x1, y1 = box
    return {"west": (x0 - depth, y0, x0, y1), "east": (x1, y0, x1 + depth, y1),
            "south": (x0, y0 - depth, x1, y0), "north": (x0, y1, x1, y1 + depth)}[side]


# Edges of the die, named by where they face
def die_edges(corners):
    xs = [x for x, _ in corners]
    ys = [y for _, y in corners]
    low_x, high_x, low_y, high_y = min(xs), max(xs), min(ys), max(ys)
    clockwise = sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(corners, corners[1:] + corners[:1])) < 0
    edges = []
    for (x0, y0), (x1, y1) in zip(corners, corners[1:] + corners[:1]):
        if x0 == x1:
            outward = "east" if (y1 > y0) != clockwise else "west"
            outer = x0 in (low_x, high_x)
        else:
            outward = "south" if (x1 > x0) != clockwise else "north"
            outer = y0 in (low_y, high_y)
        edges.append(((x0, y0), (x1, y1), outward if outer else "notch"))
    return edges


def edge_of(pin, edges, slack):
    for (x0, y0), (x1, y1), name in edges:
        if x0 == x1 and abs(pin.x - x0) <= slack and min(y0, y1) - slack <= pin.y <= max(y0, y1) + slack:
            return name
        if y0 == y1 and abs(pin.y - y0) <= slack and min(x0, x1) - slack <= pin.x <= max(x0, x1) + slack:
            return name
    return None


def notch_corner(edges):
    inner = [edge for edge in edges if edge[2] == "notch"]
    if len(inner) != 2:
        return None
    first = {inner[0][0], inner[0][1]}
    shared = first & {inner[1][0], inner[1][1]}
    return shared.pop() if shared else None


# Rows as boxes
def row_boxes(design, library):
    boxes = []
    for site, x, y, across, up, step_x, step_y in design.rows:
        if site not in library.sites:
            raise CheckError(f"site {site} of the rows is in no LEF")
        width, height = (round(size * design.units) for size in library.sites[site])
        boxes.append((x, y, x + across * (step_x or width), y + (up - 1) * step_y + height))
    return boxes


# Utilization
def check_utilization(report, design, library, target, setting):
    if target is None:
        return
    units = design.units
    rows = row_boxes(design, library)
    if not rows:
        report.item("utilization", False, "the DEF has no rows")
        return
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[3] for row in rows))
    used = 0
    unknown = set()
    for component in design.components.values():
        master = library.masters.get(component.master)
        if master is None:
            unknown.add(component.master)
            continue
        counted = master.kind.startswith("BLOCK") or master.kind == "CORE WELLTAP" or (
            master.kind.startswith("CORE") and master.signals())
        if counted:
            used += area(box_of(component, master, units))
    if unknown:
        report.item("utilization", False, f"masters missing from the LEFs: {' '.join(sorted(unknown)[:5])}")
        return
    measured = 100.0 * used / area(core)
    report.item("utilization", abs(measured - target) <= UTILIZATION_TOLERANCE,
                f"{measured:.1f}% of a {(core[2] - core[0]) / units:.2f} x {(core[3] - core[1]) / units:.2f} um core, "
                f"target {target:g}% within {UTILIZATION_TOLERANCE:g} points")
    report.item("utilization/setting", setting == f"{target:g}",
                f"CORE_UTILIZATION is {setting or 'unset'}, target {target:g}")


# Macros: orientation, pin direction and keep-out
def check_macros(report, design, library, targets, halo_setting):
    units = design.units
    macros = [component for component in design.components.values()
              if component.master in library.masters and library.masters[component.master].kind.startswith("BLOCK")]
    kit_macros = [component for component in macros if component.master not in targets.get("blocks", {})]
    blocks = [component for component in macros if component.master in targets.get("blocks", {})]

    for component in blocks:
        allowed = targets["blocks"][component.master]
        report.item(f"orientation/{component.name}", component.orient in allowed,
                    f"{component.master} is {component.orient}, allowed {' '.join(sorted(allowed))}")

    if not kit_macros:
        return
    rows = row_boxes(design, library)
    core_middle = (min(row[0] for row in rows) + max(row[2] for row in rows)) / 2
    try:
        halo = round(float(halo_setting) * units)
    except (TypeError, ValueError):
        report.item("keepout/setting", False, f"MACRO_ROWS_HALO is '{halo_setting}', not a distance")
        return
    report.item("keepout/setting", halo > 0, f"MACRO_ROWS_HALO is {halo_setting} um")
    boxes = {component.name: box_of(component, library.masters[component.master], units) for component in macros}

    for component in kit_macros:
        master = library.masters[component.master]
        box = boxes[component.name]

        # Hold the column's orientation
        if targets["columns"]:
            column = "west" if (box[0] + box[2]) / 2 < core_middle else "east"
            allowed = targets["columns"][column]
            report.item(f"orientation/{component.name}", component.orient in allowed,
                        f"{column} column, {component.orient}, allowed {' '.join(sorted(allowed))}")

        # Face the pins to logic
        side = pin_side(master)
        if side is None:
            report.item(f"pins_face/{component.name}", False, f"{master.name} has no signal pin shapes in its LEF")
            continue
        facing = turned(side, component.orient)
        room = strip(box, facing, halo + round(2 * units))
        blocked = [name for name, other in boxes.items() if name != component.name and overlap(room, other)]
        inside = any(overlap(room, row) for row in rows)
        report.item(f"pins_face/{component.name}", inside and not blocked,
                    f"pins face {facing}" + (f", onto {blocked[0]}" if blocked else "") +
                    ("" if inside else ", with no rows there"))

        # Keep rows and cells out of the halo
        ring = (box[0] - halo + 1, box[1] - halo + 1, box[2] + halo - 1, box[3] + halo - 1)
        crossing = [row for row in rows if overlap(ring, row)]
        report.item(f"keepout/{component.name}", not crossing,
                    f"{len(crossing)} rows inside {halo / units:g} um of the macro")


# Pin sides
def check_pins(report, design, targets):
    units = design.units
    edges = die_edges(design.die)
    corner = notch_corner(edges)
    slack = round(0.5 * units)
    wrong, loose, unmatched = [], [], []
    for pin in sorted(design.pins.values(), key=lambda pin: pin.name):
        if pin.use in ("POWER", "GROUND"):
            continue
        if pin.status == "UNPLACED":
            loose.append(pin.name)
            continue
        rule = next((sides for pattern, sides in targets["sides"] if re.fullmatch(pattern, pin.name.split("[")[0])), None)
        if rule is None:
            unmatched.append(pin.name)
            continue
        edge = edge_of(pin, edges, slack)
        names = {edge}
        if edge == "notch" and corner is not None:
            distance = abs(pin.x - corner[0]) + abs(pin.y - corner[1])
            if distance <= NOTCH_CORNER_UM * units:
                names.add("notch corner")
        if not names & rule:
            wrong.append(f"{pin.name} on {edge or 'no edge'}")
    report.item("pins/placed", not loose, f"{len(loose)} pins unplaced" + (f", first {loose[0]}" if loose else ""))
    report.item("pins/known", not unmatched, f"{len(unmatched)} pins with no side rule" +
                (f", first {unmatched[0]}" if unmatched else ""))
    report.item("pins/sides", not wrong, f"{len(wrong)} pins on a wrong side" + (f", first {wrong[0]}" if wrong else ""))


# Routing layers
def check_layers(report, design, library, targets, settings):
    limit = targets["top_layer"]
    report.item("layers/setting", settings["MAX_ROUTING_LAYER"] == limit,
                f"MAX_ROUTING_LAYER is {settings['MAX_ROUTING_LAYER'] or 'unset'}, target {limit}")
    top = library.layer_rank(limit)
    high_pins = [pin.name for pin in design.pins.values() if pin.layer and library.layer_rank(pin.layer) > top]
    report.item("layers/pins", not high_pins, f"{len(high_pins)} pins above {limit}" +
                (f", first {high_pins[0]}" if high_pins else ""))
    high_wires = [name for name, layers in design.wire_layers.items()
                  if any(layer in library.routing_layers and library.layer_rank(layer) > top for layer in layers)]
    report.item("layers/signal_wires", not high_wires, f"{len(high_wires)} nets routed above {limit}" +
                (f", first {high_wires[0]}" if high_wires else ""))
    high_supply = [f"{name} on {' '.join(sorted(layers))}" for name, layers in design.special_layers.items()
                   if any(layer in library.routing_layers and library.layer_rank(layer) > top for layer in layers)]
    report.item("layers/supply_wires", not high_supply, f"{len(high_supply)} supply nets above {limit}" +
                (f", first {high_supply[0]}" if high_supply else ""))


# Scan chains
def is_scan_flop(master):
    return "SI" in master.pins and "SE" in master.pins


def is_latch(master):
    return re.match(r"D[HL]Lx", master.name) is not None


class Netlist:
    def __init__(self, design, library):
        self.design, self.library = design, library
        self.sinks, self.net_of, self.drivers = {}, {}, {}
        for net, connections in design.nets.items():
            for owner, pin in connections:
                self.net_of[(owner, pin)] = net
                self.sinks.setdefault(net, []).append((owner, pin))
                direction = self.direction(owner, pin)
                if owner == "PIN" and direction == "INPUT" or owner != "PIN" and direction == "OUTPUT":
                    self.drivers[net] = (owner, pin)

    def master(self, owner):
        component = self.design.components.get(owner)
        return self.library.masters.get(component.master) if component else None

    def direction(self, owner, pin):
        if owner == "PIN":
            port = self.design.pins.get(pin)
            return port.direction if port else None
        master = self.master(owner)
        return master.pins.get(pin, (None,))[0] if master else None

    # Scan endpoints of a net, through buffers, inverters and lockup latches
    def endpoints(self, net):
        found, seen, waiting = [], set(), [net]
        while waiting:
            current = waiting.pop()
            if current in seen:
                continue
            seen.add(current)
            for owner, pin in self.sinks.get(current, []):
                direction = self.direction(owner, pin)
                if owner == "PIN":
                    if direction == "OUTPUT" and pin.startswith("scan_out"):
                        found.append(("port", pin))
                    continue
                master = self.master(owner)
                if direction != "INPUT":
                    continue
                if is_scan_flop(master):
                    if pin == "SI":
                        found.append(("flop", owner))
                elif master.kind.startswith("BLOCK"):
                    if pin.startswith("scan_in"):
                        found.append(("block", (owner, pin)))
                elif is_latch(master) and pin == "D" or len(master.inputs()) == 1 and len(master.outputs()) == 1:
                    output = master.outputs()[0]
                    if (owner, output) in self.net_of:
                        waiting.append(self.net_of[(owner, output)])
        return found

    # Clock port that drives a flop, back through buffers and clock gates
    def clock_port(self, owner):
        pin = "CLK"
        for _ in range(64):
            net = self.net_of.get((owner, pin))
            if net not in self.drivers:
                return None
            owner, pin = self.drivers[net]
            if owner == "PIN":
                return pin
            master = self.master(owner)
            pin = "CLK" if "CLK" in master.pins else (master.inputs() or [None])[0]
            if pin is None:
                return None
        return None


def trace_chains(netlist, count):
    chains = {}
    for index in range(count):
        port = f"scan_in[{index}]"
        if port not in netlist.design.pins:
            raise CheckError(f"the design has no port {port}")
        net = netlist.design.pins[port].net
        flops, passed, visited = [], [], set()
        end = f"an open input {port}" if net is None else None
        while net is not None:
            if net in visited:
                end = "a loop"
                break
            visited.add(net)
            found = netlist.endpoints(net)
            if len(found) != 1:
                end = f"{len(found)} scan endpoints after {flops[-1] if flops else port}"
                break
            kind, what = found[0]
            if kind == "port":
                end = what
                break
            if kind == "flop":
                flops.append(what)
                output = "QN" if "QN" in netlist.master(what).pins else "Q"
                net = netlist.net_of.get((what, output))
            else:
                owner, pin = what
                passed.append(f"{owner}/{pin}")
                net = netlist.net_of.get((owner, pin.replace("scan_in", "scan_out")))
            if net is None:
                end = f"an open output after {flops[-1] if kind == 'flop' else passed[-1]}"
        chains[index] = (flops, passed, end)
    return chains


def check_chains(report, design, library, targets, settings, unstitched):
    count = targets["chains"]
    if "blocks" not in targets:
        report.item("chains/setting", settings["SCAN_CHAINS"] == str(count),
                    f"SCAN_CHAINS is {settings['SCAN_CHAINS'] or 'unset'}, target {count}")
    if unstitched:
        print("note chains: not traced, since --unstitched says the DEF is from before stitching", flush=True)
        return
    netlist = Netlist(design, library)
    chains = trace_chains(netlist, count)
    lengths = {}
    for index, (flops, passed, end) in chains.items():
        good = end == f"scan_out[{index}]"
        detail = f"{len(flops)} flops" + (f" through {' '.join(passed)}" if passed else "") + f", ends at {end}"
        if "blocks" in targets and index < 12:
            expected = f"u_bank{index // 2}" if index < 8 else "u_slot_tracker"
            good = good and len(passed) == 1 and passed[0].startswith(expected + "/")
            detail += f", expected through {expected}"
        report.item(f"chains/{index}", good, detail)
        if good and not passed:
            lengths[index] = flops

    # Balance the own chains of each clock
    by_clock = {}
    for index, flops in lengths.items():
        clocks = {netlist.clock_port(flop) for flop in flops} or {None}
        if len(clocks) != 1:
            report.item(f"chains/{index}/clock", False, f"flops of several clocks: {' '.join(map(str, clocks))}")
            continue
        by_clock.setdefault(clocks.pop(), []).append((index, len(flops)))
    for clock, members in sorted(by_clock.items(), key=lambda entry: str(entry[0])):
        sizes = [size for _, size in members]
        spread = max(sizes) - min(sizes)
        allowed = max(BALANCE_FLOPS, BALANCE_SHARE * max(sizes))
        report.item(f"chains/balance/{clock}", spread <= allowed,
                    f"chains {' '.join(str(index) for index, _ in members)} hold {min(sizes)} to {max(sizes)} flops, "
                    f"spread at most {allowed:.0f}")

    # Count flops left off the chains
    on_chains = {flop for flops, _, _ in chains.values() for flop in flops}
    left = [name for name, component in design.components.items()
            if component.master in library.masters and is_scan_flop(library.masters[component.master])
            and name not in on_chains]
    report.item("chains/coverage", not left, f"{len(left)} scan flops on no chain" + (f", first {left[0]}" if left else ""))


def run(level, def_path, settings_files, extra_lefs, unstitched):
    targets = LEVELS[level]
    print(f"floorplan check of {level}: {def_path}", flush=True)
    settings = read_settings(settings_files, SETTINGS)
    lefs = [settings["TECH_LEF"]] + settings["SC_LEFS"].split() + settings["MACRO_LEFS"].split() + list(extra_lefs)
    library = read_libraries(lefs)
    print(f"read {len(library.masters)} masters from {len(lefs)} LEFs", flush=True)
    design = read_def(def_path)
    print(f"read {len(design.components)} components, {len(design.pins)} pins, {len(design.nets)} nets", flush=True)

    report = Report()
    check_utilization(report, design, library, targets["utilization"], settings["CORE_UTILIZATION"])
    check_macros(report, design, library, targets, settings["MACRO_ROWS_HALO"])
    check_pins(report, design, targets)
    check_layers(report, design, library, targets, settings)
    check_chains(report, design, library, targets, settings, unstitched)
    return report


# Show that broken inputs fail
SELFTEST = ROOT / "tests" / "cases" / "floorplan"
EXPECTED = ["utilization", "utilization/setting", "orientation/u_west_low", "pins_face/u_west_low",
            "keepout/u_east_low", "pins/sides", "layers/setting", "layers/pins", "layers/signal_wires",
            "chains/1", "chains/coverage"]


def selftest():
    print("self-test: the broken bank floorplan must fail", flush=True)
    report = run("epoch_bank", SELFTEST / "bank_broken.def", [SELFTEST / "bank_broken.mk"], [], False)
    missed = [name for name in EXPECTED if name not in report.failed]
    for name in EXPECTED:
        print(f"self-test: {name} {'failed as it must' if name not in missed else 'was NOT caught'}", flush=True)
    if missed:
        print("SELFTEST FAIL")
        return 1
    print("SELFTEST PASS: the broken input failed every planted item")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF and the flow's settings to the floorplan targets.")
    parser.add_argument("--level", choices=sorted(LEVELS))
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--settings", nargs="+", help="makefiles, in the order that the flow reads them")
    parser.add_argument("--lef", nargs="*", default=[], help="LEFs beyond the settings' own")
    parser.add_argument("--unstitched", action="store_true", help="the DEF is from before scan stitching")
    parser.add_argument("--selftest", action="store_true", help="run on the broken case in tests/cases and expect failures")
    arguments = parser.parse_args()
    try:
        if arguments.selftest:
            return selftest()
        if not (arguments.level and arguments.def_path and arguments.settings):
            parser.error("--level, --def and --settings are needed")
        report = run(arguments.level, arguments.def_path, arguments.settings, arguments.lef, arguments.unstitched)
    except CheckError as error:
        print(f"FLOORPLAN FAIL: the check could not run: {error}")
        return 2
    if report.failed:
        print(f"FLOORPLAN FAIL: {len(report.failed)} failed, {report.passed} passed")
        return 1
    print(f"FLOORPLAN PASS: {report.passed} passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
