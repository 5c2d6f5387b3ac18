#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import random
import re
import shutil
import signal
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "scan"
KIT_MODELS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "verilog" / "stdcell"
PROJECT_MODELS = [ROOT / "models" / "icg_cell.sv", ROOT / "models" / "fakeregfile_128x64.sv"]

PERIOD_NS = 10
CLOCK_PORTS = ("clk", "s_axi_aclk")
HIGH_PORTS = ("scan_en", "test_mode", "rst_n", "s_axi_aresetn")
EXTRA_BITS = 32


def say(text):
    print(f"scan shift: {text}", flush=True)


def shown(path):
    path = Path(path).absolute()
    return path.relative_to(ROOT) if path.is_relative_to(ROOT) else path


class NetlistError(Exception):
    pass


# Netlist reading

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{};:,.=#])
""", re.S | re.X)
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*\Z")


def tokenize(text, path):
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"{path}:{line}: cannot read '{text[position:position + 30].splitlines()[0]}'")
        kind = match.lastgroup
        value = match.group()
        if kind == "escaped":
            value = value[1:] if SIMPLE_NAME.match(value[1:]) else value
            kind = "name"
        if kind not in ("space", "comment"):
            tokens.append((kind, value, line))
        line += value.count("\n") if kind in ("space", "comment") else 0
        position = match.end()
    return tokens


class Module:
    def __init__(self, name, path, line):
        self.name = name
        self.path = path
        self.source = f"{path}:{line}"
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


class Instance:
    def __init__(self, master, name, line):
        self.master = master
        self.name = name
        self.line = line
        self.pins = {}


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.path = path
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else ("end", "", self.tokens[-1][2] if self.tokens else 0)

    def fail(self, text):
        raise NetlistError(f"{self.path}:{self.peek()[2]}: {text}")

    def take(self, value=None, kind=None):
        token = self.peek()
        if (value is not None and token[1] != value) or (kind is not None and token[0] != kind) or token[0] == "end":
            self.fail(f"expected {value or kind}, found '{token[1]}'")
        self.position += 1
        return token[1]

    def accept(self, value):
        if self.peek()[1] == value and self.peek()[0] in ("symbol", "name"):
            self.position += 1
            return True
        return False

    def integer(self):
        return int(self.take(kind="number"))

    def modules(self):
        found = []
        while self.peek()[0] != "end":
            if self.peek()[1] != "module":
                self.fail(f"expected module, found '{self.peek()[1]}'")
            found.append(self.module())
        return found

    def module(self):
        line = self.peek()[2]
        self.take("module")
        module = Module(self.take(kind="name"), self.path, line)
        if self.accept("("):
            if not self.accept(")"):
                module.ports.append(self.take(kind="name"))
                while self.accept(","):
                    module.ports.append(self.take(kind="name"))
                self.take(")")
        self.take(";")
        while not self.accept("endmodule"):
            self.statement(module)
        for port in module.ports:
            if port not in module.directions:
                raise NetlistError(f"{module.source}: port {port} of {module.name} has no direction")
        clashes = sorted(set(module.ranges) & {instance.name for instance in module.instances})
        if clashes:
            raise NetlistError(f"{module.source}: {len(clashes)} nets of {module.name} share their name with an "
                               f"instance, which Verilog does not allow ({', '.join(clashes[:3])})")
        return module

    def range(self):
        if not self.accept("["):
            return None
        msb = self.integer()
        self.take(":")
        lsb = self.integer()
        self.take("]")
        return (msb, lsb)

    def statement(self, module):
        keyword = self.peek()[1]
        if self.peek()[0] == "end":
            self.fail(f"module {module.name} has no endmodule")
        if keyword in ("input", "output", "inout", "wire"):
            self.position += 1
            if keyword != "wire":
                self.accept("wire")
            width = self.range()
            while True:
                name = self.take(kind="name")
                if keyword != "wire":
                    module.directions[name] = keyword
                if width is not None or name not in module.ranges:
                    module.ranges[name] = width
                if not self.accept(","):
                    break
            self.take(";")
        elif keyword == "assign":
            line = self.peek()[2]
            self.position += 1
            target = self.expression()
            self.take("=")
            source = self.expression()
            self.take(";")
            module.assigns.append((target, source, line))
        elif self.peek()[0] == "name":
            line = self.peek()[2]
            master = self.take(kind="name")
            if self.peek()[1] == "#":
                self.fail(f"parameters on an instance of {master} are not read")
            instance = Instance(master, self.take(kind="name"), line)
            self.take("(")
            if not self.accept(")"):
                while True:
                    self.take(".")
                    pin = self.take(kind="name")
                    self.take("(")
                    instance.pins[pin] = None if self.peek()[1] == ")" else self.expression()
                    self.take(")")
                    if not self.accept(","):
                        break
                self.take(")")
            self.take(";")
            module.instances.append(instance)
        else:
            self.fail(f"cannot read '{keyword}' in module {module.name}")

    def expression(self):
        kind, value, _ = self.peek()
        if value == "{":
            self.position += 1
            parts = [self.expression()]
            while self.accept(","):
                parts.append(self.expression())
            self.take("}")
            return ("concat", parts)
        if kind == "constant":
            self.position += 1
            return ("constant", value)
        name = self.take(kind="name")
        if self.accept("["):
            msb = self.integer()
            lsb = msb
            if self.accept(":"):
                lsb = self.integer()
            self.take("]")
            return ("ref", name, (msb, lsb))
        return ("ref", name, None)


def constant_bits(text):
    width, value = text.split("'")
    width = int(width)
    base = value[0].lower()
    digits = value[1:].replace("_", "").lower()
    if base == "d":
        bits = format(int(digits), "b")
    else:
        step = {"b": 1, "h": 4}[base]
        bits = "".join(digit * step if digit in "xz" else format(int(digit, 16), f"0{step}b") for digit in digits)
    bits = bits.rjust(width, "0")[-width:]
    return [(f"#{bit}", None) for bit in bits]


def expand(module, node):
    if node[0] == "concat":
        return [bit for part in node[1] for bit in expand(module, part)]
    if node[0] == "constant":
        return constant_bits(node[1])
    _, name, select = node
    width = module.ranges.get(name)
    if select is None:
        select = width
        if select is None:
            return [(name, None)]
    elif width is None:
        raise NetlistError(f"{module.source}: {name} is selected but has no range")
    msb, lsb = select
    step = -1 if msb >= lsb else 1
    return [(name, index) for index in range(msb, lsb + step, step)]


def read_netlists(paths):
    modules = {}
    for path in paths:
        path = Path(path)
        if not path.is_file():
            raise NetlistError(f"netlist {shown(path)} does not exist")
        say(f"reading {shown(path)}")
        tokens = tokenize(path.read_text(errors="replace"), shown(path))
        for module in Parser(tokens, shown(path)).modules():
            if module.name in modules:
                raise NetlistError(f"{module.source}: module {module.name} is defined twice")
            modules[module.name] = module
    return modules


# Cell models
# The kit's models hold their flops and latches in UDP tables, which Verilator
# does not run, and exist only for the R flavour. Each cell that a netlist uses
# is copied from the kit's function section into the work folder, renamed to
# its flavour, with the UDP replaced by an always block.

KIT_BLOCK = re.compile(r"^module\s+(\w+)\s*(?:\((.*?)\))?\s*;(.*?)^endmodule", re.S | re.M)
DECLARATION = re.compile(r"\b(input|output|inout)\b\s*(?:wire|logic|reg)?\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([\w\s,]+);")
ANSI_PORT = re.compile(r"\b(input|output|inout)\s+(?:wire|logic|reg)?\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(\w+)")
UDP_CALL = re.compile(r"^\s*(altos_\w+)\s*\(([\w\s,]+)\)\s*;")


class Cell:
    def __init__(self, name, pins, kind, text=None, source=None):
        self.name = name
        self.pins = pins
        self.kind = kind
        self.text = text
        self.source = source
        self.sequential = False


def classify(pins, function=""):
    inputs = [pin for pin, (direction, _) in pins.items() if direction == "input"]
    outputs = [pin for pin, (direction, _) in pins.items() if direction == "output"]
    if {"SI", "SE", "CLK"} <= set(inputs) and ("QN" in outputs or "Q" in outputs):
        return "scan_flop"
    if "GCLK" in outputs and "SE" in inputs:
        return "clock_gate"
    lines = [line.strip() for line in function.splitlines() if line.strip() and not line.strip().startswith("wire")]
    if len(inputs) == 1 and len(outputs) == 1 and len(lines) == 1:
        gate = re.match(rf"(buf|not)\s*\(\s*{outputs[0]}\s*,\s*{inputs[0]}\s*\)\s*;", lines[0])
        if gate:
            return "buffer" if gate.group(1) == "buf" else "inverter"
    return "other"


def replace_udp(table, arguments):
    state = f"{arguments[0]}_state"
    if table == "altos_latch":
        _, _, enable, data = arguments
        return [f"  reg {state};",
                f"  always_latch if ({enable}) {state} = {data};",
                f"  assign {arguments[0]} = {state};"]
    # Asynchronous set and reset, with r winning in sr_0 and s in sr_1
    layouts = {"altos_dff": (None, None), "altos_dff_r": (None, 4), "altos_dff_s": (4, None),
               "altos_dff_sr_0": (4, 5), "altos_dff_sr_1": (4, 5)}
    if table not in layouts:
        return None
    clock, data = arguments[2], arguments[3]
    set_pin, reset_pin = (None if index is None else arguments[index] for index in layouts[table])
    events = [f"posedge {clock}"] + [f"posedge {pin}" for pin in (set_pin, reset_pin) if pin]
    branches = [(reset_pin, "1'b0"), (set_pin, "1'b1")]
    if table == "altos_dff_sr_1":
        branches.reverse()
    lines = [f"  reg {state};", f"  always @({' or '.join(events)})"]
    keyword = "if"
    for pin, value in branches:
        if pin:
            lines.append(f"    {keyword} ({pin}) {state} <= {value};")
            keyword = "else if"
    lines.append(f"    {'else ' if keyword != 'if' else ''}{state} <= {data};")
    lines.append(f"  assign {arguments[0]} = {state};")
    return lines


def patch_kit_cell(name, header, body):
    declarations, _, rest = body.partition("// Function")
    function = rest.split("// Timing")[0]
    lines = [f"module {name} ({header});"]
    delayed = []
    for line in declarations.splitlines():
        stripped = line.strip()
        if not stripped or stripped.startswith("reg notifier"):
            continue
        delayed += re.findall(r"\bdelayed_(\w+)", stripped)
        lines.append(f"  {stripped}")
    for pin in delayed:
        lines.append(f"  assign delayed_{pin} = {pin};")
    sequential = False
    for line in function.splitlines():
        stripped = line.strip()
        call = UDP_CALL.match(stripped)
        if not stripped or (call and call.group(1).endswith("_err")):
            continue
        if call:
            replacement = replace_udp(call.group(1), [word.strip() for word in call.group(2).split(",")])
            if replacement is None:
                return None
            lines += replacement
            sequential = True
        else:
            lines.append(f"  {stripped}")
    lines.append("endmodule")
    return "\n".join(lines) + "\n", function, sequential


def port_directions(header, body, ansi):
    pins = {}
    if ansi:
        for direction, msb, lsb, name in ANSI_PORT.findall(header):
            pins[name] = (direction, (int(msb), int(lsb)) if msb else None)
        return pins
    for direction, msb, lsb, names in DECLARATION.findall(body):
        for name in names.replace(" ", "").split(","):
            if name:
                pins[name] = (direction, (int(msb), int(lsb)) if msb else None)
    return pins


class Library:
    def __init__(self):
        self.kit = {}
        self.project = {}
        self.cells = {}
        if not KIT_MODELS.is_dir():
            raise NetlistError(f"the kit's cell models are not in {KIT_MODELS}")
        for path in sorted(KIT_MODELS.glob("*.v")):
            if path.name == "dff.v":
                continue
            for name, header, body in KIT_BLOCK.findall(path.read_text(errors="replace")):
                self.kit.setdefault(name, (header or "", body, path))
        for path in PROJECT_MODELS:
            for name, header, body in KIT_BLOCK.findall(path.read_text()):
                self.project[name] = (header, body, path)

    def lookup(self, name):
        if name in self.cells:
            return self.cells[name]
        cell = None
        if name in self.project:
            header, body, path = self.project[name]
            pins = port_directions(header, body, ansi=True)
            cell = Cell(name, pins, classify(pins), source=path)
        else:
            match = re.match(r"(.*_ASAP7_75t_)(R|L|SL)$", name)
            if match and match.group(1) + "R" in self.kit:
                header, body, path = self.kit[match.group(1) + "R"]
                patched = patch_kit_cell(name, header, body)
                if patched is None:
                    raise NetlistError(f"the kit's model of {name} holds a table that this script cannot convert")
                text, function, sequential = patched
                pins = port_directions(header, body, ansi=False)
                cell = Cell(name, pins, classify(pins, function), text=text, source=path)
                cell.sequential = sequential
        self.cells[name] = cell
        return cell


# Chain tracing

class Chain:
    def __init__(self):
        self.length = 0
        self.inversions = 0
        self.parts = []
        self.error = None

    def add_part(self, label, count):
        if self.parts and self.parts[-1][0] == label:
            self.parts[-1][1] += count
        else:
            self.parts.append([label, count])

    def describe(self):
        return ", ".join(f"{count} {label}" for label, count in self.parts)


class Connections:
    def __init__(self, design, module):
        self.module = module
        self.parent = {}
        for target, source, line in module.assigns:
            left = expand(module, target)
            right = expand(module, source)
            if len(left) != len(right):
                raise NetlistError(f"{module.source}: assign at line {line} joins {len(left)} bits to {len(right)}")
            for left_bit, right_bit in zip(left, right):
                left_root = self.find(left_bit)
                right_root = self.find(right_bit)
                if left_root != right_root:
                    self.parent[left_root] = right_root
        self.loads = defaultdict(list)
        self.drivers = defaultdict(list)
        self.port_bits = {}
        for port in module.ports:
            for index, bit in self.port_indices(module.ranges.get(port), expand(module, ("ref", port, None))):
                node = self.find(bit)
                self.port_bits[(port, index)] = node
                if module.directions[port] == "input":
                    self.drivers[node].append(("port", port, index))
                else:
                    self.loads[node].append(("port", port, index))
        for instance in module.instances:
            cell = design.master(instance.master)
            where = f"{module.path}:{instance.line}"
            if cell is None:
                raise NetlistError(f"{where}: no model for {instance.master} ({instance.name})")
            instance.cell = cell
            instance.nodes = {}
            for pin, connection in instance.pins.items():
                if pin not in cell.pins:
                    raise NetlistError(f"{where}: {instance.master} has no pin {pin} ({instance.name})")
                if connection is None:
                    continue
                direction, width = cell.pins[pin]
                bits = expand(module, connection)
                size = 1 if width is None else abs(width[0] - width[1]) + 1
                if len(bits) != size:
                    raise NetlistError(f"{where}: pin {pin} of {instance.name} takes {size} bits, not {len(bits)}")
                for index, bit in self.port_indices(width, bits):
                    node = self.find(bit)
                    instance.nodes[(pin, index)] = node
                    if direction == "input":
                        self.loads[node].append(("pin", instance, pin, index))
                    else:
                        self.drivers[node].append(("pin", instance, pin, index))
        shorted = [node for node, drivers in self.drivers.items() if len(drivers) > 1]
        if shorted:
            raise NetlistError(f"{module.source}: {len(shorted)} nets of {module.name} have several drivers "
                               f"(first {shorted[0][0]})")

    def find(self, bit):
        root = bit
        while root in self.parent:
            root = self.parent[root]
        while bit in self.parent:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    @staticmethod
    def port_indices(width, bits):
        if width is None:
            return [(None, bits[0])]
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        return list(zip(range(msb, lsb + step, step), bits))

    def scan_flops(self):
        return [instance for instance in self.module.instances if instance.cell.kind == "scan_flop"]

    def targets(self, start):
        found = []
        seen = set()
        stack = [(start, 0)]
        while stack:
            node, parity = stack.pop()
            if node in seen:
                continue
            seen.add(node)
            for load in self.loads.get(node, ()):
                if load[0] == "port":
                    if load[1] == "scan_out":
                        found.append(("out", load[2], parity))
                    continue
                _, instance, pin, index = load
                kind = instance.cell.kind
                if kind in ("buffer", "inverter"):
                    output = [key for key in instance.nodes if instance.cell.pins[key[0]][0] == "output"]
                    if output:
                        stack.append((instance.nodes[output[0]], parity ^ (kind == "inverter")))
                elif kind == "scan_flop" and pin == "SI":
                    found.append(("flop", instance, parity))
                elif kind == "module" and pin == "scan_in":
                    found.append(("module", instance, index, parity))
        return found

    def source(self, node):
        parity = 0
        for _ in range(1000):
            drivers = self.drivers.get(node, [])
            if node[0].startswith("#"):
                return f"tied to {node[0][1]}", parity
            if not drivers:
                return "undriven", parity
            driver = drivers[0]
            if driver[0] == "port":
                return f"port {driver[1]}", parity
            instance = driver[1]
            if instance.cell.kind not in ("buffer", "inverter"):
                return f"{instance.name} ({instance.master})", parity
            parity ^= instance.cell.kind == "inverter"
            inputs = [key for key in instance.nodes if instance.cell.pins[key[0]][0] == "input"]
            if not inputs:
                return f"{instance.name} with an open input", parity
            node = instance.nodes[inputs[0]]
        return "a loop of buffers", parity


class Design:
    def __init__(self, modules, library):
        self.modules = modules
        self.library = library
        self.connections = {}
        self.chains = {}
        self.entered = defaultdict(set)

    def master(self, name):
        if name in self.modules:
            module = self.modules[name]
            pins = {port: (module.directions[port], module.ranges.get(port)) for port in module.ports}
            return Cell(name, pins, "module")
        return self.library.lookup(name)

    def connect(self, name):
        if name not in self.connections:
            self.connections[name] = Connections(self, self.modules[name])
        return self.connections[name]

    def scan_flop_count(self, name):
        connections = self.connect(name)
        total = len(connections.scan_flops())
        for instance in connections.module.instances:
            if instance.cell.kind == "module":
                total += self.scan_flop_count(instance.master)
        return total

    def trace(self, name, chain_index):
        key = (name, chain_index)
        if key in self.chains:
            return self.chains[key]
        connections = self.connect(name)
        chain = Chain()
        self.chains[key] = chain
        node = connections.port_bits.get(("scan_in", chain_index))
        if node is None:
            chain.error = f"{name} has no scan_in[{chain_index}]"
            return chain
        visited = set()
        where = f"scan_in[{chain_index}]"
        while True:
            found = connections.targets(node)
            if not found:
                chain.error = f"stops after {chain.length} flops, at {where}: nothing with a scan input follows"
                return chain
            if len(found) > 1:
                chain.error = f"forks after {chain.length} flops, at {where}, into {len(found)} scan inputs"
                return chain
            target = found[0]
            chain.inversions += target[-1]
            if target[0] == "out":
                if target[1] != chain_index:
                    chain.error = f"leaves at scan_out[{target[1]}] instead of scan_out[{chain_index}]"
                return chain
            if target[0] == "flop":
                flop = target[1]
                if flop.name in visited:
                    chain.error = f"loops back to {flop.name}"
                    return chain
                visited.add(flop.name)
                chain.length += 1
                chain.inversions += "QN" in flop.cell.pins
                chain.add_part("own flops", 1)
                output = ("QN", None) if "QN" in flop.cell.pins else ("Q", None)
                if output not in flop.nodes:
                    chain.error = f"stops at {flop.name}, whose output is open"
                    return chain
                node = flop.nodes[output]
                where = flop.name
                continue
            _, instance, index, _ = target
            if (instance.name, index) in self.entered[name]:
                chain.error = f"enters {instance.name} scan_in[{index}] a second time"
                return chain
            self.entered[name].add((instance.name, index))
            inner = self.trace(instance.master, index)
            if inner.error:
                chain.error = f"{instance.name} ({instance.master}) chain {index} {inner.error}"
                return chain
            chain.length += inner.length
            chain.inversions += inner.inversions
            chain.add_part(f"in {instance.name}", inner.length)
            node = instance.nodes.get(("scan_out", index))
            where = f"{instance.name} scan_out[{index}]"
            if node is None:
                chain.error = f"stops at {where}, which is open"
                return chain

    def enable_problems(self, name):
        connections = self.connect(name)
        problems = []
        for instance in connections.module.instances:
            kind = instance.cell.kind
            pin = "scan_en" if kind == "module" else "SE"
            if kind not in ("scan_flop", "clock_gate", "module") or pin not in instance.cell.pins:
                continue
            node = instance.nodes.get((pin, None))
            origin, parity = ("open", 0) if node is None else connections.source(node)
            if origin != "port scan_en" or parity:
                inverted = "inverted from " if parity else ""
                problems.append(f"{pin} of {instance.name} ({instance.master}) is {inverted}{origin}")
        return problems


# Testbench

def pattern_head(chain_index):
    walking_one = [0] * 16
    walking_one[chain_index % 16] = 1
    walking_zero = [1 - bit for bit in walking_one]
    return walking_one + walking_zero + [0, 1] * 16 + [0, 0, 1, 1] * 4


def chain_pattern(chain_index, cycles, seed):
    head = pattern_head(chain_index)
    generator = random.Random(seed * 1000 + chain_index)
    tail = [generator.randint(0, 1) for _ in range(max(0, cycles - len(head)))]
    return (head + tail)[:cycles]


def tie(module, port, value):
    return f"1'b{value}" if module.ranges.get(port) is None else f"'{value}"


def write_testbench(module, chains, cycles, folder):
    connections = []
    for port in module.ports:
        if port in ("scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif module.directions[port] != "input":
            connections.append(f".{port}()")
        elif port in CLOCK_PORTS:
            connections.append(f".{port}(clock)")
        else:
            connections.append(f".{port}({tie(module, port, 1 if port in HIGH_PORTS else 0)})")
    instance_ports = ",\n    ".join(connections)
    text = f"""// Scan shift testbench
`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = {chains};
  localparam int CYCLES = {cycles};

  logic clock = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] stimulus [0:CYCLES-1];
  integer response;

  always #{PERIOD_NS / 2:g} clock = ~clock;

  {module.name} dut (
    {instance_ports}
  );

  // Sample scan_out and drive scan_in at each falling edge
  initial begin
    $readmemb("stimulus.mem", stimulus);
    response = $fopen("response.mem", "w");
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clock);
      $fwrite(response, "%b\\n", scan_out);
      scan_in = stimulus[cycle];
      if (cycle % 5000 == 4999) begin
        $display("scan shift testbench: %0d of %0d cycles", cycle + 1, CYCLES);
      end
    end
    $fclose(response);
    $display("scan shift testbench: done after %0d cycles", CYCLES);
    $finish;
  end

endmodule
"""
    (folder / "scan_tb.sv").write_text(text)


def write_cells(library, folder):
    texts = ["// Kit cell models for Verilator, written by scan_shift.py\n`timescale 1ns/1ps\n"]
    models = []
    for name in sorted(library.cells):
        cell = library.cells[name]
        if cell is None:
            continue
        if cell.text:
            texts.append(f"\n// {name} from {cell.source.name}\n{cell.text}")
        elif cell.source not in models:
            models.append(cell.source)
    (folder / "cells.v").write_text("".join(texts))
    return [folder / "cells.v", *models]


def run_logged(command, folder, log, timeout):
    # Drop the calling make's job server, so that the build keeps to its own thread count
    environment = {name: value for name, value in os.environ.items() if name not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}
    with open(log, "w") as stream:
        try:
            process = subprocess.Popen(command, cwd=folder, stdout=stream, stderr=subprocess.STDOUT,
                                       env=environment, start_new_session=True)
        except OSError as error:
            stream.write(f"{error}\n")
            return "could not start"
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return f"timed out after {timeout} s"
    return None if code == 0 else f"exited with {code}"


def log_tail(log, count=12):
    lines = Path(log).read_text(errors="replace").splitlines() if Path(log).is_file() else []
    for line in lines[-count:]:
        print(f"    {line[:160]}", flush=True)


# Comparison

def matching_shift(observed, pattern):
    cycles = len(observed)
    for delay in range(cycles - 16):
        for parity in (0, 1):
            if all(observed[cycle] == pattern[cycle - delay] ^ parity for cycle in range(delay, cycles)):
                return delay, parity
    return None


def judge_chain(chain, pattern, observed):
    cycles = len(observed)
    if chain.error is None:
        delay = chain.length
        parity = chain.inversions % 2
        compared = cycles - delay
        wrong = [cycle for cycle in range(delay, cycles) if observed[cycle] != pattern[cycle - delay] ^ parity]
        if not wrong:
            return True, f"{compared} bits compared, shifts"
        text = f"{len(wrong)} of {compared} bits differ, first at cycle {wrong[0]}"
    else:
        text = "no expected length"
    tail = observed[chain.length if chain.error is None else cycles // 2:]
    if len(set(tail)) == 1:
        return False, f"{text}; the output is stuck at {tail[0]}"
    found = matching_shift(observed, pattern)
    if found:
        return False, f"{text}; the output is that of a chain of {found[0]}{', inverted' if found[1] else ''}"
    return False, f"{text}; the output matches no shift of the pattern"


# Check of one level

class Result:
    def __init__(self):
        self.passed = False
        self.stage = "read"
        self.lengths = {}
        self.trace_failed = set()
        self.shift_failed = set()


def check(level, netlists, chains_expected, folder, threads, seed, build_timeout, run_timeout):
    start = time.time()
    result = Result()
    display = shown(folder)
    folder = Path(folder).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    problems = []

    # Read the netlists and every cell model they use
    try:
        modules = read_netlists(netlists)
        if level not in modules:
            raise NetlistError(f"no module {level} in {' '.join(str(shown(path)) for path in netlists)}")
        library = Library()
        design = Design(modules, library)
        module = modules[level]
        total = design.scan_flop_count(level)
    except (NetlistError, OSError) as error:
        say(f"FAIL {level}: {error}")
        return result
    result.stage = "ports"
    cells = sum(len(connections.module.instances) for connections in design.connections.values())
    say(f"{level}: {cells} instances in {len(design.connections)} modules, {total} scan flops")
    for name in sorted(design.connections):
        plain = [instance for instance in design.connections[name].module.instances
                 if instance.cell.sequential and instance.cell.kind not in ("scan_flop", "clock_gate")]
        if plain:
            masters = sorted({instance.master for instance in plain})
            say(f"note: {len(plain)} flops or latches in {name} have no scan input ({', '.join(masters)})")

    # Count the chains from the scan ports
    widths = []
    for port in ("scan_in", "scan_out"):
        width = module.ranges.get(port) if port in module.directions else "none"
        widths.append(0 if width == "none" else 1 if width is None else abs(width[0] - width[1]) + 1)
    chains = widths[0]
    if widths[0] != widths[1] or chains == 0 or (chains_expected and chains != chains_expected):
        say(f"FAIL {level}: scan_in has {widths[0]} bits and scan_out {widths[1]}, "
            f"where {chains_expected or 'an equal number above zero'} are expected")
        return result

    # Trace every chain from its scan input
    result.stage = "trace"
    on_chains = 0
    for index in range(chains):
        chain = design.trace(level, index)
        result.lengths[index] = chain.length
        on_chains += chain.length
        polarity = "inverted" if chain.inversions % 2 else "not inverted"
        if chain.error:
            result.trace_failed.add(index)
            problems.append(f"chain {index} {chain.error}")
            say(f"chain {index}: FAIL, {chain.error}")
        elif chain.length == 0:
            result.trace_failed.add(index)
            problems.append(f"chain {index} has no flops")
            say(f"chain {index}: FAIL, no flops between scan_in[{index}] and scan_out[{index}]")
        else:
            say(f"chain {index}: {chain.length} flops ({chain.describe()}), {polarity}")

    # Check that every scan flop is on a chain and every enable comes from scan_en
    if not result.trace_failed and on_chains != total:
        problems.append(f"{total - on_chains} scan flops are on no chain")
        say(f"FAIL: {total - on_chains} of {total} scan flops are on no chain")
    for name in sorted(design.connections):
        enables = design.enable_problems(name)
        for text in enables[:5]:
            say(f"FAIL: in {name}, {text}")
        if enables:
            problems.append(f"{len(enables)} scan or clock-gate enables in {name} do not come from scan_en")

    # Write the patterns, the cell models and the testbench
    longest = max([total] if result.trace_failed else list(result.lengths.values()))
    cycles = longest + len(pattern_head(0)) + EXTRA_BITS
    patterns = [chain_pattern(index, cycles, seed) for index in range(chains)]
    (folder / "stimulus.mem").write_text(
        "".join("".join(str(patterns[index][cycle]) for index in reversed(range(chains))) + "\n"
                for cycle in range(cycles)))
    sources = write_cells(library, folder) + [Path(path).resolve() for path in netlists]
    write_testbench(module, chains, cycles, folder)
    say(f"testbench in {display}: {cycles} cycles at {PERIOD_NS} ns, scan_en and test_mode at 1")

    # Build and run the simulation
    say(f"building with Verilator on {threads} threads")
    result.stage = "build"
    build_start = time.time()
    # Compile the C++ without optimization, which halves the build, because the run is only a few thousand cycles
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "--x-initial", "unique",
               "--x-assign", "unique", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "scan_tb", "--Mdir", "obj_dir", "-o", "scan_tb",
               "-MAKEFLAGS", "OPT_FAST=-O0", "-MAKEFLAGS", "OPT_SLOW=-O0", "-MAKEFLAGS", "OPT_GLOBAL=-O0",
               *[str(path) for path in sources], "scan_tb.sv"]
    shutil.rmtree(folder / "obj_dir", ignore_errors=True)
    failure = run_logged(command, folder, folder / "build.log", build_timeout)
    if failure:
        say(f"FAIL {level}: the Verilator build {failure}, see {display / 'build.log'}")
        log_tail(folder / "build.log")
        return result
    say(f"built in {time.time() - build_start:.0f} s, running")
    result.stage = "simulate"
    run_start = time.time()
    response = folder / "response.mem"
    response.unlink(missing_ok=True)
    failure = run_logged([str(folder / "obj_dir" / "scan_tb"), "+verilator+rand+reset+2", f"+verilator+seed+{seed}"],
                         folder, folder / "simulation.log", run_timeout)
    lines = response.read_text().split() if response.is_file() else []
    if failure or len(lines) != cycles or any(len(line) != chains or set(line) - {"0", "1"} for line in lines):
        say(f"FAIL {level}: the simulation {failure or f'wrote {len(lines)} of {cycles} samples'}, "
            f"see {display / 'simulation.log'}")
        log_tail(folder / "simulation.log")
        return result
    say(f"simulated {cycles} cycles in {time.time() - run_start:.0f} s")

    # Compare each scan output with its delayed pattern
    result.stage = "compare"
    for index in range(chains):
        observed = [int(line[chains - 1 - index]) for line in lines]
        good, text = judge_chain(design.trace(level, index), patterns[index], observed)
        say(f"chain {index}: {'' if good else 'FAIL, '}{text}")
        if not good:
            result.shift_failed.add(index)
            problems.append(f"chain {index} does not shift")

    elapsed = time.time() - start
    if problems:
        say(f"FAIL {level}: {'; '.join(problems)} ({elapsed:.0f} s)")
        return result
    result.passed = True
    say(f"PASS {level}: {chains} chains, {on_chains} flops, lengths {min(result.lengths.values())} to "
        f"{max(result.lengths.values())}, {elapsed:.0f} s")
    return result


# Selftest cases

def selftest(folder, threads, seed):
    # case, netlist, build time-out, and the expected pass, last stage, trace and shift failures
    cases = [
        ("good", "good.v", 600, True, "compare", set(), set()),
        ("broken_chain", "broken_chain.v", 600, False, "compare", {0}, {0}),
        ("gated_off", "gated_off.v", 600, False, "compare", set(), {1}),
        ("empty_chain", "empty_chain.v", 600, False, "compare", {1}, {1}),
        ("unreadable", "unreadable.v", 600, False, "read", set(), set()),
        ("missing", "missing.v", 600, False, "read", set(), set()),
        ("timeout", "good.v", 1, False, "build", set(), set()),
    ]
    wrong = []
    for case, netlist, build_timeout, *expected in cases:
        say(f"selftest case {case}")
        result = check("scan_case", [CASES / netlist], 2, folder / case, threads, seed, build_timeout, 120)
        seen = [result.passed, result.stage, result.trace_failed, result.shift_failed]
        if seen != expected:
            wrong.append(case)
            say(f"selftest case {case}: expected pass, stage, trace and shift failures {expected}, got {seen}")
    if wrong:
        say(f"selftest FAIL: {', '.join(wrong)}")
        return False
    say(f"selftest PASS: {len(cases)} cases")
    return True


def main():
    parser = argparse.ArgumentParser(description="Flush a pattern through every scan chain of a netlist.")
    parser.add_argument("--level", help="module at the top of the netlist")
    parser.add_argument("--netlist", nargs="+", default=[], help="netlist of the level")
    parser.add_argument("--partition", nargs="*", default=[], help="netlists of the partitions it instantiates")
    parser.add_argument("--chains", type=int, default=0, help="number of chains expected")
    parser.add_argument("--work", type=Path, help="work folder, build/work_scan/LEVEL by default")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--build-timeout", type=int, default=3600)
    parser.add_argument("--run-timeout", type=int, default=1800)
    parser.add_argument("--selftest", action="store_true", help="run the own good and broken cases")
    arguments = parser.parse_args()

    if arguments.selftest:
        folder = arguments.work or ROOT / "build" / "work_scan" / "selftest"
        return 0 if selftest(folder, arguments.threads, arguments.seed) else 1
    if not arguments.level or not arguments.netlist:
        parser.error("--level and --netlist are needed")
    folder = arguments.work or ROOT / "build" / "work_scan" / arguments.level
    result = check(arguments.level, arguments.netlist + arguments.partition, arguments.chains, folder,
                   arguments.threads, arguments.seed, arguments.build_timeout, arguments.run_timeout)
    return 0 if result.passed else 1


if __name__ == "__main__":
    sys.exit(main())
