#!/usr/bin/env python3
# Power by register group

import argparse
import gzip
import json
import re
import statistics
import sys
import tomllib
from bisect import bisect_left
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LEVELS = ("epoch_bank", "slot_tracker", "cuyo_rou_a1")
PARTITIONS = {"epoch_bank": 4, "slot_tracker": 1}
SHORT = {"epoch_bank": "bank", "slot_tracker": "tracker", "cuyo_rou_a1": "top"}
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}
CLOCK_PINS = ("CLK", "clk", "rclk", "wclk")
FLOP = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
FLOP_CELL = "SDFHx1_ASAP7_75t_R"
GATE_CELL = "ICGx1_ASAP7_75t_R"

# Cells of enable logic that each new tracker gate needs
ENABLE_CELLS = 4

# Power target of the next stepping, as a share of release 1.2
TARGET_SHARE = 0.9

# Register groups by RTL name, first match wins
GROUPS = {
    "epoch_bank": [
        ("payload", "waiter payload (entry_index, entry_ticket, entry_slot)",
         r"u_waiters\.entry_(index|ticket|slot)\["),
        ("valid", "waiter valid bits (entry_valid)", r"u_waiters\.entry_valid\["),
        ("queue", "input queue (u_queue)", r"u_queue\."),
        ("other", "other bank registers", r""),
    ],
    "slot_tracker": [
        ("free", "slot free bits (free)", r"u_state\.free\["),
        ("held", "slot held bits (held)", r"u_state\.held\["),
        ("joined", "slot joined bits (joined)", r"u_state\.joined\["),
        ("quads", "slot quad bits (quads)", r"u_state\.quads\["),
        ("queue", "free-slot queue (queue_slot, queue_valid, alloc_valid)",
         r"(queue_slot|queue_valid|alloc_valid)\b"),
        ("record", "record and lookup registers", r"(record_|lookup_|check_|entry_|status_error)"),
        ("wake", "wake registers (wake_valid_q, wake_slot_q, wake_lines_q)",
         r"(wake_valid_q|wake_slot_q|u_state\.wake_lines_q)"),
        ("other", "other tracker registers", r""),
    ],
    "cuyo_rou_a1": [
        ("result", "result queues (u_join.g_result)", r"u_join\.g_result\[\d+\]\.u_result_queue\."),
        ("stamp", "stamp queue (u_join.u_stamp_queue)", r"u_join\.u_stamp_queue\."),
        ("slots", "slot queue (u_hub.u_slot_queue)", r"u_hub\.u_slot_queue\."),
        ("core", "register block on clk (u_reg_core)", r"u_reg_core\."),
        ("bus", "register bus on s_axi_aclk (u_reg_bus)", r"u_reg_bus\."),
        ("hub", "hub registers (u_hub)", r"u_hub\."),
        ("join", "join registers (u_join)", r"u_join\."),
        ("retire", "retire queue registers (u_retire_queue)", r"u_retire_queue\."),
        ("reset", "reset synchronizers (u_reset)", r"u_reset\."),
        ("spare", "spare flops", r"spare_"),
        ("other", "other top registers", r""),
    ],
}

# Registers of the top that a gate could hold, with the signal that opens it
TOP_UNITS = [
    (r"u_join\.g_result\[(\d+)\]\.u_result_queue\.entries\[\d+\]", "queue", "u_bank{0}.result_valid"),
    (r"u_join\.u_stamp_queue\.entries\[\d+\]", "queue", "u_hub.dispatch_valid"),
    (r"u_hub\.u_slot_queue\.entries\[\d+\]", "queue", "u_slot_tracker.alloc_valid"),
    (r"u_reg_core\.(stall_cycles|hold_cycles|error_count)", "counter", None),
    (r"u_reg_core\.(key_written|hash_key|hold_limit|read_data|error_slot|error_kind)", "written", None),
    (r"u_reg_bus\.(s_axi_rdata|access_data|access_word)", "written", None),
    (r"u_hub\.(dispatch_index|dispatch_slot|dispatch_covered)", "stamp", "u_hub.dispatch_valid"),
    (r"u_join\.(record_index|record_ticket|record_covered|record_waiting|ticket_slot)", "stamp",
     "u_hub.dispatch_valid"),
]

# AND terms of the hold multiplexers that synthesis built
TERMS = {
    "AO32x1": (("A1", "A2", "A3"), ("B1", "B2")),
    "AO32x2": (("A1", "A2", "A3"), ("B1", "B2")),
    "AO33x2": (("A1", "A2", "A3"), ("B1", "B2", "B3")),
    "AO22x1": (("A1", "A2"), ("B1", "B2")),
    "AO22x2": (("A1", "A2"), ("B1", "B2")),
    "AO21x1": (("A1", "A2"), ("B",)),
    "AO21x2": (("A1", "A2"), ("B",)),
}


def say(text):
    print(f"power groups: {text}", file=sys.stderr, flush=True)


# Netlist, activity, instance power and wire capacitance

def read_netlist(path):
    text = path.read_text()
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        cells[name.lstrip("\\")] = (cell, pins)
    driver = {}
    loads = defaultdict(list)
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or pin.startswith(("rdata", "scan_out")):
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return cells, driver, loads


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}', re.M)
    for match in pattern.finditer(path.read_text()):
        activity[match[1].replace("\\", "")] = (float(match[2]), float(match[3]))
    return activity


def read_instances(path):
    rows = {}
    for line in path.read_text().splitlines()[1:]:
        fields = line.split("\t")
        rows[fields[0]] = (fields[1], *map(float, fields[2:]))
    return rows


def read_wire_caps(path, nets):
    keys = {}
    caps = {}
    in_map = False
    with open(path) as spef:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*PORTS"):
                key, _, name = line.strip().partition(" ")
                if name.replace("\\", "") in nets:
                    keys[key] = name.replace("\\", "")
            elif line.startswith("*PORTS"):
                in_map = False
            elif line.startswith("*D_NET"):
                _, key, total = line.split()
                if key in keys:
                    caps[keys[key]] = float(total) * 1000.0
    return caps


# Liberty groups and tables

def groups_of(text, start, end):
    found = []
    depth = 0
    for match in re.compile(r"[{}]").finditer(text, start, end):
        if match.group() == "{":
            if depth == 0:
                head_start = max(text.rfind(";", start, match.start()), text.rfind("}", start, match.start()))
                head = text[head_start + 1:match.start()].strip()
                body = match.end()
            depth += 1
        else:
            depth -= 1
            if depth == 0:
                found.append((head, body, match.start()))
    return found


def own_attributes(text, start, end):
    flat = []
    depth = 0
    for char in text[start:end]:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif depth == 0:
            flat.append(char)
    flat = "".join(flat).replace("\\\n", " ")
    found = dict(re.findall(r'(\w+)\s*:\s*"?([^";]*?)"?\s*;', flat))
    found.update(dict(re.findall(r'(\w+)\s*\(\s*"([^)]*)"\s*\)', flat)))
    return found


def numbers(text):
    return [float(value) for value in re.split(r"[,\s\"\\]+", text) if value]


def group_name(head):
    return head[head.find("(") + 1:head.rfind(")")].strip().strip('"')


def read_library(path, wanted):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    if not any(re.search(rf"cell\s*\(\s*\"?{re.escape(name)}\"?\s*\)", text) for name in wanted):
        return {}, None
    unit = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)", text)
    cap_scale = float(unit[1]) * {"ff": 1.0, "pf": 1000.0}[unit[2].lower()] if unit else 1.0
    library = groups_of(text, 0, len(text))[0]
    cells = {}
    for head, start, end in groups_of(text, library[1], library[2]):
        if not head.startswith("cell") or group_name(head) not in wanted:
            continue
        pins = {}
        for pin_head, pin_start, pin_end in groups_of(text, start, end):
            if not pin_head.startswith("pin"):
                continue
            powers = []
            for power_head, power_start, power_end in groups_of(text, pin_start, pin_end):
                if not power_head.startswith("internal_power"):
                    continue
                condition = own_attributes(text, power_start, power_end)
                tables = {}
                for table_head, table_start, table_end in groups_of(text, power_start, power_end):
                    values = own_attributes(text, table_start, table_end)
                    tables[table_head.split("(")[0].strip()] = {
                        key: numbers(values[key]) for key in ("index_1", "index_2", "values") if key in values}
                powers.append((condition_key(condition.get("when", "")), condition.get("related_pin", ""), tables))
            capacitance = float(own_attributes(text, pin_start, pin_end).get("capacitance", 0.0)) * cap_scale
            pins[group_name(pin_head)] = (capacitance, powers)
        cells[group_name(head)] = pins
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
    return cells, float(voltage[1]) if voltage else None


def condition_key(when):
    return re.sub(r"[\s()]", "", when)


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    index = min(max(bisect_left(axis, point), 1), len(axis) - 1)
    low, high = axis[index - 1], axis[index]
    return values[index - 1] + (values[index] - values[index - 1]) * (point - low) / (high - low)


def table_value(table, slew, load):
    if "index_1" not in table:
        return table["values"][0]
    first = table["index_1"]
    if "index_2" not in table:
        return interpolate(first, table["values"], slew)
    second = table["index_2"]
    rows = [table["values"][row * len(second):(row + 1) * len(second)] for row in range(len(first))]
    return interpolate(first, [interpolate(second, row, load) for row in rows], slew)


# Sum the energy in fJ of one rise and one fall of a pin over the groups of one condition
def pin_energy(cell, pin, when, slew, load=0.0, related=""):
    total = 0.0
    for condition, related_pin, tables in cell[pin][1]:
        if condition != condition_key(when) or related_pin != related:
            continue
        for kind in ("rise_power", "fall_power"):
            if kind in tables:
                total += table_value(tables[kind], slew, load)
    return total


# Cells of one level

def rtl_name(instance):
    return re.sub(r"\$.*$", "", instance)


def register_name(instance):
    return re.sub(r"\[\d+\]$", "", rtl_name(instance))


def clock_tree(cells, driver):
    tree = set()
    nets = [pins[pin] for cell, pins in cells.values() for pin in CLOCK_PINS if pin in pins]
    seen = set()
    while nets:
        net = nets.pop()
        if net in seen or net not in driver:
            continue
        seen.add(net)
        name, _ = driver[net]
        cell, pins = cells[name]
        if cell.startswith(("BUF", "INV")):
            tree.add(name)
            nets.append(pins["A"])
        elif cell.startswith("ICG"):
            tree.add(name)
            nets.append(pins["CLK"])
    return tree


# Give logic to a group when every load of it is a D pin of the group's flops or more of its logic
def exclusive_cones(cells, driver, loads, membership):
    owner = {}
    pending = [driver[cells[flop][1]["D"]][0] for flop in membership if cells[flop][1].get("D") in driver]
    while pending:
        name = pending.pop()
        cell, pins = cells[name]
        if name in owner or name in membership or cell.startswith(("ICG", "fakeregfile")):
            continue
        groups = set()
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                continue
            for load, load_pin in loads[net]:
                if load in membership and load_pin == "D":
                    groups.add(membership[load])
                else:
                    groups.add(owner.get(load))
        if len(groups) != 1 or None in groups:
            continue
        owner[name] = groups.pop()
        pending.extend(driver[net][0] for pin, net in pins.items() if pin not in OUTPUT_PINS and net in driver)
    return owner


class Level:
    def __init__(self, name, folder, limits):
        say(f"reading {name} from {folder}")
        self.name = name
        self.folder = folder
        self.figures = json.loads((folder / "report.json").read_text())["figures"]
        self.rows = read_instances(folder / "power" / "instances.tsv")
        self.activity = read_activity(folder / "activity" / "activity.tcl")
        self.cells, self.driver, self.loads = read_netlist(folder / "layout" / "final.v")
        self.macro_mw = limits.get("power", {}).get("macro_mw", {})
        self.tree = clock_tree(self.cells, self.driver)
        self.membership = {}
        self.flop_of = {}
        for instance, (cell, _) in self.cells.items():
            if FLOP.match(cell):
                self.membership[instance] = next(
                    key for key, _, pattern in GROUPS[name] if re.match(pattern, rtl_name(instance)))
                self.flop_of[rtl_name(instance)] = instance
        self.cones = exclusive_cones(self.cells, self.driver, self.loads, self.membership)
        self.clock_hz = self.activity["clk"][0] / 2.0
        self.libraries = re.findall(r'"([^"]+\.lib(?:\.gz)?)"', (folder / "power" / "power.tcl").read_text())
        say(f"{name}: {len(self.membership)} flops, {len(self.tree)} clock-tree cells, "
            f"{len(self.cones)} cells of group logic")

    def rate(self, pin):
        return self.activity.get(pin, (0.0, 0.0))[0]

    def duty(self, pin):
        return self.activity.get(pin, (0.0, 0.0))[1]

    def flop_hz(self, flop):
        return self.rate(f"{flop}.CLK") / 2.0 or self.clock_hz

    # Share of cycles in which a flop's output changes
    def changes(self, flop, pin="QN"):
        return self.rate(f"{flop}.{pin}") / self.flop_hz(flop)

    # Probability that a register bit is one
    def high(self, rtl):
        flop = self.flop_of[rtl]
        if f"{flop}.QN" in self.activity:
            return 1.0 - self.duty(f"{flop}.QN")
        return self.duty(f"{flop}.Q")

    def tree_nets(self):
        nets = set()
        for name in self.tree:
            nets.update(net for pin, net in self.cells[name][1].items() if pin in OUTPUT_PINS)
        return nets

    def members(self, key):
        return sorted(flop for flop, group in self.membership.items() if group == key)

    # Find the select of a flop's hold multiplexer, the other input of the AND term that feeds back Q
    def hold_select(self, flop):
        pins = self.cells[flop][1]
        if pins.get("D") not in self.driver:
            return None
        mux = self.driver[pins["D"]][0]
        mux_cell, mux_pins = self.cells[mux]
        terms = TERMS.get(mux_cell.split("_ASAP7")[0], ())

        def feeds_back(net):
            source = self.driver.get(net)
            if net == pins.get("QN"):
                return True
            return bool(source) and self.cells[source[0]][0].startswith("INV") \
                and self.cells[source[0]][1].get("A") == pins.get("QN")

        for term in terms:
            nets = [mux_pins[pin] for pin in term if pin in mux_pins]
            others = {net for net in nets if not feeds_back(net)}
            if len(others) == 1 and len(others) < len(nets):
                other = others.pop()
                pin = next(pin for pin in term if mux_pins.get(pin) == other)
                return f"{mux}.{pin}"
        return None


def dynamic(row):
    return (row[1] + row[2]) * 1000.0


# Split a level's power into parts that add up to the report's total
def level_parts(level):
    parts = defaultdict(float)
    for name, row in level.rows.items():
        cell = row[0]
        if cell in level.macro_mw:
            parts["leakage, register files"] += row[3] * 1000.0
        else:
            parts["leakage"] += row[3] * 1000.0
        if cell in level.macro_mw:
            parts["register files"] += dynamic(row)
            parts["register files, fixed"] += level.macro_mw[cell]
        elif name in level.tree:
            parts["clock tree"] += dynamic(row)
        elif name in level.membership:
            parts["flops:" + level.membership[name]] += dynamic(row)
        elif name in level.cones:
            parts["logic:" + level.cones[name]] += dynamic(row)
        elif cell not in PARTITIONS:
            parts["other logic"] += dynamic(row)
    return parts


class Kit:
    def __init__(self, levels):
        wanted = {FLOP_CELL, GATE_CELL}
        for level in levels:
            for net in level.tree_nets():
                wanted.update(level.cells[load][0] for load, _ in level.loads[net])
            for name in level.tree:
                wanted.add(level.cells[name][0])
        self.cells = {}
        self.voltage = None
        paths = []
        for level in levels:
            paths += [path for path in level.libraries if path not in paths]
        for path in paths:
            say(f"reading Liberty {Path(path).name}")
            cells, voltage = read_library(path, wanted - set(self.cells))
            self.cells.update(cells)
            if voltage and self.voltage is None and cells:
                self.voltage = voltage
        self.voltage = self.voltage or 0.7

    def pin_cap(self, cell, pin):
        return self.cells.get(cell, {}).get(pin, (0.0, []))[0]


# Sum the wire and sink pins that the clock tree drives, and each flop's share of its leaf wire
class TreeLoad:
    def __init__(self, level, kit):
        nets = level.tree_nets()
        wires = read_wire_caps(level.folder / "parasitics" / "TT.spef", nets)
        self.wire = sum(wires.values())
        self.pins = 0.0
        self.share = {}
        for net in nets:
            sinks = [(load, pin) for load, pin in level.loads[net]
                     if load not in level.tree or level.cells[load][0].startswith("ICG")]
            self.pins += sum(kit.pin_cap(level.cells[load][0], pin) for load, pin in sinks)
            for load, pin in sinks:
                if load in level.membership:
                    self.share[load] = wires.get(net, 0.0) / len(sinks)
        self.total = self.wire + self.pins
        self.mean_share = statistics.mean(self.share.values())
        gates = [name for name in level.tree if level.cells[name][0].startswith("ICG")]
        self.power = sum(dynamic(level.rows[name]) for name in level.tree if name not in gates)


class Gate:
    def __init__(self, kit, slew):
        self.cell = kit.cells[GATE_CELL]
        self.voltage = kit.voltage
        self.slew = slew
        self.pin_cap = self.cell["CLK"][0]
        self.closed = pin_energy(self.cell, "CLK", "!ENA * !SE * !GCLK", slew)
        self.open_input = pin_energy(self.cell, "CLK", "(ENA * !GCLK) + (!ENA * SE * !GCLK)", slew)
        self.enable_edge = pin_energy(self.cell, "ENA", "!CLK * !SE * !GCLK", slew) / 2.0

    def open_output(self, load):
        return pin_energy(self.cell, "GCLK", "(ENA) + (!ENA * SE)", self.slew, load, "CLK")

    # Internal energy per cycle in fJ, open for a share of cycles, with enable edges per cycle
    def internal(self, share, load, edges):
        energy = (1.0 - share) * self.closed + share * (self.open_input + self.open_output(load))
        return energy + edges * self.enable_edge

    def power(self, share, load, edges, hz):
        energy = self.internal(share, load, edges) + share * load * self.voltage ** 2
        return energy * hz * 1e-12


# Estimate one gating choice in mW from units of (flops, open share, enable edges per cycle, clock)
def gating(level, kit, gate, tree, flop_fj, units, enable_fj):
    result = defaultdict(float)
    for flops, share, edges, hz in units:
        pins = sum(kit.pin_cap(level.cells[flop][0], "CLK") for flop in flops)
        wire = sum(tree.share.get(flop, tree.mean_share) for flop in flops)
        result["gates"] += 1
        result["flops"] += len(flops)
        result["open"] += share
        result["flops_saved"] += len(flops) * flop_fj * hz * (1.0 - share) * 1e-12
        result["gate_cost"] += gate.power(share, pins + wire, edges, hz)
        result["enable_cost"] += edges * enable_fj * hz * 1e-12
        result["removed_cap"] += pins + wire - gate.pin_cap - tree.mean_share
    result["tree_saved"] = tree.power * result["removed_cap"] / tree.total
    result["open"] /= max(result["gates"], 1)
    result["local"] = result["flops_saved"] - result["gate_cost"] - result["enable_cost"]
    result["net"] = result["local"] + result["tree_saved"]
    return result


# Read the clock-pin energy of a flop from flops that never change, and from Liberty
def flop_clock_energy(level, kit):
    idle = [level.rows[flop][1] / level.flop_hz(flop) * 1e15 for flop in level.membership
            if level.cells[flop][0] == FLOP_CELL
            and all(level.rate(f"{flop}.{pin}") == 0.0 for pin in ("D", "QN", "SI"))]
    slew = level.figures["clock_slew_ps"]
    cell = kit.cells[FLOP_CELL]
    liberty = pin_energy(cell, "CLK", "D * !SE * !SI * !QN", slew) + pin_energy(cell, "CLK", "!D * !SI * QN", slew)
    liberty /= 2.0
    return (statistics.median(idle) if idle else liberty), len(idle), liberty


# Mean dynamic energy in fJ per output edge of the level's logic
def logic_edge_energy(level):
    energy = 0.0
    edges = 0.0
    for name, row in level.rows.items():
        cell, pins = level.cells.get(name, ("", {}))
        if name in level.tree or name in level.membership or cell in PARTITIONS or not cell:
            continue
        if cell.startswith(("TAP", "FILLER", "DECAP", "fakeregfile", "TIE")):
            continue
        output = next((pin for pin in pins if pin in OUTPUT_PINS), None)
        if output:
            energy += dynamic(row) * 1e-3
            edges += level.rate(f"{name}.{output}")
    return energy / edges * 1e15 if edges else 0.0


def group_summary(level, flop_fj):
    summary = {}
    for key, label, _ in GROUPS[level.name]:
        members = level.members(key)
        if not members:
            continue
        summary[key] = {
            "label": label,
            "flops": len(members),
            "power": sum(dynamic(level.rows[flop]) for flop in members),
            "clock": sum(flop_fj * level.flop_hz(flop) * 1e-12 for flop in members),
            "logic": sum(dynamic(level.rows[name]) for name, owner in level.cones.items() if owner == key),
            "q_rate": statistics.mean(level.changes(flop) for flop in members),
            "d_rate": statistics.mean(level.changes(flop, "D") for flop in members),
        }
    return summary


# Count enable edges per cycle as at most two for each run of open cycles
def edges_of(share):
    return 2.0 * min(share, 1.0 - share)


# Units of candidate (a), one gate per waiter entry
def bank_units(level):
    entries = defaultdict(list)
    for flop in level.members("payload"):
        entries[int(re.search(r"\[(\d+)\]", rtl_name(flop))[1])].append(flop)
    units = []
    found = 0
    for entry, flops in sorted(entries.items()):
        selects = {level.hold_select(flop) for flop in flops} - {None}
        if selects:
            found += 1
            share = 1.0 - statistics.mean(level.duty(select) for select in selects)
            edges = statistics.mean(level.rate(select) for select in selects) / level.clock_hz
        else:
            share = 1.0 / len(entries)
            edges = edges_of(share)
        units.append((flops, share, edges, level.clock_hz))
    return units, found


# Power of the payload D pins once they follow the insert bus without the hold multiplexers
def payload_data_power(level, kit):
    sources = {"entry_index": "select_index", "entry_slot": "select_slot", "entry_ticket": "select_issue"}
    cell = kit.cells[FLOP_CELL]
    slew = level.figures["clock_slew_ps"]
    edge = (pin_energy(cell, "D", "!CLK * !SE * !SI", slew) + pin_energy(cell, "D", "!CLK * !SE * SI", slew)) / 4.0
    power = 0.0
    for flop in level.members("payload"):
        field, bit = re.search(r"u_waiters\.(\w+)\[\d+\]\[(\d+)\]", rtl_name(flop)).groups()
        source = level.flop_of.get(f"{sources[field]}[{bit}]")
        if source:
            power += level.rate(f"{source}.QN") * edge * 1e-12
    return power, edge


# Count the events of each tracker slot per cycle from its own flops
def slot_events(level):
    events = {}
    for slot in range(512):
        free = level.changes(level.flop_of[f"u_state.free[{slot}]"])
        joined = level.changes(level.flop_of[f"u_state.joined[{slot}]"])
        held = level.changes(level.flop_of[f"u_state.held[{slot}]"])
        quads = sum(level.changes(level.flop_of[f"u_state.quads[{4 * slot + quad}]"]) for quad in range(4))
        flops = [level.flop_of[f"u_state.{name}[{slot}]"] for name in ("free", "held", "joined")]
        flops += [level.flop_of[f"u_state.quads[{4 * slot + quad}]"] for quad in range(4)]
        events[slot] = {"push": free / 2.0, "other": free / 2.0 + joined / 2.0 + quads / 2.0 + held / 2.0,
                        "flops": flops}
    return events


# Units of candidate (b), with the free-pick candidates read as the one pick or as one per 32 slots
def tracker_units(events, size, candidates, hz):
    pushes = sum(event["push"] for event in events.values())
    units = []
    for first in range(0, 512, size):
        slots = range(first, first + size)
        share = sum(events[slot]["other"] for slot in slots)
        group_pushes = sum(events[slot]["push"] for slot in slots)
        if candidates == "pick":
            share += group_pushes / pushes
        else:
            block = range(first - first % 32, first - first % 32 + 32)
            block_pushes = sum(events[slot]["push"] for slot in block)
            if block_pushes:
                share += group_pushes / block_pushes
            elif first % 32 == 0:
                share += 1.0
        share = min(share, 1.0)
        flops = [flop for slot in slots for flop in events[slot]["flops"]]
        units.append((flops, share, edges_of(share), hz))
    return units


# Units of candidate (c), one gate per queue entry or register of the top
def top_units(level):
    registers = defaultdict(list)
    for flop in level.membership:
        name = rtl_name(flop)
        name = re.sub(r"(entries\[\d+\])\[\d+\]$", r"\1", name) if ".entries[" in name else register_name(flop)
        registers[name].append(flop)
    units = []
    for name, flops in sorted(registers.items()):
        for pattern, kind, push in TOP_UNITS:
            match = re.fullmatch(pattern, name)
            if not match:
                continue
            if push:
                pin = push.format(*match.groups())
                share = level.duty(pin) if pin in level.activity else level.high(pin)
            if kind == "queue":
                stem = name[:name.rindex("[")]
                share /= len({register for register in registers if register.startswith(stem + "[")})
            elif kind != "stamp":
                share = max(level.changes(flop) for flop in flops)
            units.append({"name": name, "kind": kind, "flops": flops, "share": share,
                          "hz": level.flop_hz(flops[0])})
    return units


# Tables in reStructuredText

def table(headers, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [headers] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def mw(value):
    return f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser(description="Split sign-off power by register group and estimate clock gating.")
    parser.add_argument("signoff", type=Path, help="sign-off output folder that holds one folder per level")
    arguments = parser.parse_args()

    # Read the levels and their libraries
    levels = {}
    for name in LEVELS:
        path = ROOT / "signoff" / f"{name}.limits.toml"
        limits = tomllib.loads(path.read_text()) if path.exists() else {}
        levels[name] = Level(name, arguments.signoff / name, limits)
    kit = Kit(levels.values())
    bank, tracker, top = (levels[name] for name in LEVELS)

    # Split each level's power and check the sum
    parts = {}
    energies = {}
    summaries = {}
    for name, level in levels.items():
        parts[name] = level_parts(level)
        energies[name] = flop_clock_energy(level, kit)
        summaries[name] = group_summary(level, energies[name][0])
        total = sum(parts[name].values())
        inside = [row[0] for row in level.rows.values() if row[0] in PARTITIONS]
        expected = level.figures["power_mw"] - sum(levels[cell].figures["power_mw"] for cell in inside)
        say(f"{name}: parts add up to {total:.4f} mW, the report gives {expected:.4f} mW for these cells")
        if abs(total - expected) > 0.001:
            sys.exit(f"power groups: the parts of {name} do not add up to its report")
    out = []

    # Write the split
    rows = []
    for label, test in (("register files, Liberty", "register files"),
                        ("register files, fixed 1.2 mW each", "register files, fixed"),
                        ("flops of the register groups", "flops:"), ("next-state logic of the groups", "logic:"),
                        ("clock tree", "clock tree"), ("other logic", "other logic"),
                        ("leakage, register files", "leakage, register files"), ("leakage, cells", "leakage")):
        values = [sum(value for key, value in parts[name].items() if key == test or (test.endswith(":")
                      and key.startswith(test))) for name in LEVELS]
        rows.append([label] + [mw(value) for value in values])
    rows.append(["sum of the parts"] + [mw(sum(parts[name].values())) for name in LEVELS])
    inside = top.figures["power_mw"] - sum(parts["cuyo_rou_a1"].values())
    rows.append(["partitions, at their own runs", "", "", mw(inside)])
    rows.append(["report's total"] + [mw(levels[name].figures["power_mw"]) for name in LEVELS])
    out.append(table(["part", "bank (mW)", "tracker (mW)", "top (mW)"], rows, [40, 20, 20, 20]))

    # Write the groups
    rows = []
    for name in LEVELS:
        for group in summaries[name].values():
            rows.append([f"{SHORT[name]}: {group['label']}", str(group["flops"]), mw(group["power"]),
                         mw(group["clock"]), mw(group["logic"]), f"{group['q_rate']:.4f}", f"{group['d_rate']:.4f}"])
    out.append(table(["group", "flops", "flops (mW)", "clock pins, estimate (mW)", "next-state logic (mW)",
                      "Q changes per cycle", "D changes per cycle"], rows, [37, 7, 10, 11, 11, 12, 12]))

    # Write the gate and flop figures
    rows = []
    gates = {}
    trees = {}
    for name, level in levels.items():
        measured, count, liberty = energies[name]
        gates[name] = Gate(kit, level.figures["clock_slew_ps"])
        trees[name] = TreeLoad(level, kit)
        gate = gates[name]
        rows.append([SHORT[name], f"{level.figures['clock_slew_ps']:.1f}", f"{measured:.3f} ({count})",
                     f"{liberty:.3f}", f"{gate.closed:.3f}", f"{gate.open_input + gate.open_output(15.0):.3f}",
                     f"{gate.enable_edge:.3f}", f"{logic_edge_energy(level):.2f}", mw(trees[name].power),
                     f"{trees[name].wire:.0f} + {trees[name].pins:.0f}"])
    out.append(table(["level", "clock slew (ps)", "flop clock pin, idle flops (fJ per cycle)",
                      "flop clock pin, Liberty (fJ per cycle)", "gate closed (fJ per cycle)",
                      "gate open, 15 fF (fJ per cycle)", "gate enable edge (fJ)", "logic, per edge (fJ)",
                      "clock tree buffers (mW)", "tree load, wire + pins (fF)"], rows))

    # Check the gate model on the register files' own gates
    rows = []
    for name in ("epoch_bank", "slot_tracker"):
        level = levels[name]
        seen = set()
        for instance, row in sorted(level.rows.items()):
            if row[0] != GATE_CELL:
                continue
            share = level.rate(f"{instance}.GCLK") / 2.0 / level.clock_hz
            edges = level.rate(f"{instance}.ENA") / level.clock_hz
            if (round(share, 3), round(edges, 3)) in seen:
                continue
            seen.add((round(share, 3), round(edges, 3)))
            load = read_wire_caps(level.folder / "parasitics" / "TT.spef", {level.cells[instance][1]["GCLK"]})
            model = gates[name].internal(share, sum(load.values()), edges) * level.clock_hz * 1e-9
            rows.append([f"{SHORT[name]}: ``{instance}``", f"{share:.3f}", f"{edges:.3f}",
                         f"{row[1] * 1e6:.3f}", f"{model:.3f}"])
    out.append(table(["register file gate", "open share", "enable edges per cycle", "internal, sign-off (uW)",
                      "internal, model (uW)"], rows, [52, 12, 12, 12, 12]))

    # Estimate candidate (a)
    units, found = bank_units(bank)
    result_a = gating(bank, kit, gates["epoch_bank"], trees["epoch_bank"], energies["epoch_bank"][0], units, 0.0)
    mux_power = parts["epoch_bank"]["logic:payload"]
    data_power, data_edge = payload_data_power(bank, kit)
    say(f"bank: hold selects read for {found} of {len(units)} entries, D edge {data_edge:.3f} fJ")
    rows = [
        ["gates, flops", f"{result_a['gates']:.0f}, {result_a['flops']:.0f}"],
        ["entries whose hold select was read", f"{found}"],
        ["open share per gate, mean (sum over gates)",
         f"{result_a['open']:.5f} ({result_a['open'] * result_a['gates']:.3f})"],
        ["flop clock pins saved (mW)", mw(result_a["flops_saved"])],
        ["gates' own power (mW)", mw(result_a["gate_cost"])],
        ["saving at the flops, hold multiplexers kept (mW)", mw(result_a["local"])],
        ["clock tree saved (mW)", mw(result_a["tree_saved"])],
        ["saving with the tree, hold multiplexers kept (mW)", mw(result_a["net"])],
        ["hold multiplexers and their inverters removed (mW)", mw(mux_power)],
        ["D pins then following the insert bus (mW)", mw(data_power)],
        ["saving with the tree, hold multiplexers removed (mW)", mw(result_a["net"] + mux_power - data_power)],
    ]
    out.append(table(["item", "value"], rows, [70, 30]))

    # Estimate candidate (b)
    events = slot_events(tracker)
    enable_fj = ENABLE_CELLS * logic_edge_energy(tracker)
    rows = []
    results_b = {}
    for candidates in ("pick", "per 32 slots"):
        for size in (4, 8, 16):
            units = tracker_units(events, size, candidates, tracker.clock_hz)
            result = gating(tracker, kit, gates["slot_tracker"], trees["slot_tracker"], energies["slot_tracker"][0],
                            units, enable_fj)
            results_b[(candidates, size)] = result
            used = statistics.mean(unit[1] for unit in units[:256 // size])
            rows.append([f"{size} slots, {candidates}", f"{result['gates']:.0f}", f"{used:.4f}",
                         f"{result['open']:.4f}", mw(result["flops_saved"]), mw(result["gate_cost"]),
                         mw(result["enable_cost"]), mw(result["local"]), mw(result["tree_saved"]), mw(result["net"])])
    out.append(table(["gate per, candidates", "gates", "open share, slots 0 to 255", "open share, all slots",
                      "flop clock pins saved (mW)", "gates (mW)", "enable logic (mW)", "saving at the flops (mW)",
                      "tree saved (mW)", "saving with the tree (mW)"], rows))
    pushes = sum(event["push"] for event in events.values())
    others = sum(event["other"] for event in events.values())
    say(f"tracker: {pushes:.4f} pushes and {others:.4f} other slot events per cycle")

    # Estimate candidate (c)
    units = top_units(top)
    rows = []
    results_c = {}
    for label, kind, test in (("result queues, per entry", "queue", "u_join.g_result"),
                              ("stamp queue, per entry", "queue", "u_stamp_queue"),
                              ("slot queue, per entry", "queue", "u_slot_queue"),
                              ("counters of the register block", "counter", ""),
                              ("written registers on clk", "written", "u_reg_core"),
                              ("written registers on s_axi_aclk", "written", "u_reg_bus"),
                              ("pipeline registers loaded per stamp", "stamp", "")):
        chosen = [unit for unit in units if unit["kind"] == kind and test in unit["name"]]
        result = gating(top, kit, gates["cuyo_rou_a1"], trees["cuyo_rou_a1"], energies["cuyo_rou_a1"][0],
                        [(unit["flops"], unit["share"], edges_of(unit["share"]), unit["hz"]) for unit in chosen], 0.0)
        results_c[label] = result
        names = sorted({re.sub(r"\[\d+\]", "", unit["name"]).split(".")[-1] for unit in chosen})
        rows.append([label, ", ".join(names), f"{result['gates']:.0f}", f"{result['flops']:.0f}",
                     f"{result['open']:.4f}", mw(result["local"]), mw(result["tree_saved"]), mw(result["net"])])
    out.append(table(["registers", "names", "gates", "flops", "open share, mean", "saving at the flops (mW)",
                      "tree saved (mW)", "saving with the tree (mW)"], rows))

    # Sum up per level, with the tracker's gates per 4 slots and a candidate per 32 slots
    chosen_b = results_b[("per 32 slots", 4)]
    own = sum(parts["cuyo_rou_a1"].values())
    rows = []
    after = {}
    for kind in ("local", "net"):
        bank_after = bank.figures["power_mw"] - result_a[kind]
        tracker_after = tracker.figures["power_mw"] - chosen_b[kind]
        own_after = own - sum(result[kind] for result in results_c.values() if result["local"] > 0.0)
        after[kind] = (bank_after, tracker_after, own_after,
                       PARTITIONS["epoch_bank"] * bank_after + PARTITIONS["slot_tracker"] * tracker_after + own_after)
    before = (bank.figures["power_mw"], tracker.figures["power_mw"], own, top.figures["power_mw"])
    for index, label in enumerate(("bank", "tracker", "top's own cells", "top")):
        target = mw(TARGET_SHARE * before[index]) if index != 2 else ""
        rows.append([label, mw(before[index]), mw(after["local"][index]), mw(after["net"][index]), target])
    out.append(table(["level", "release 1.2 (mW)", "B0, saving at the flops (mW)", "B0, with the tree (mW)",
                      "target (mW)"], rows))
    print("\n".join(out))
    say("done")


if __name__ == "__main__":
    main()
