#!/usr/bin/env python3
# Flat timing across the levels

import argparse
import os
import re
import shutil
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "flat_timing"
LIB_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"
LIB_FAMILIES = (("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SIMPLE", "211120"), ("SEQ", "220123"))
LIB_FLAVOURS = ("RVT", "LVT", "SLVT")
MACRO_LIBS = ("fakeregfile_128x64.lib",)

# Setup is timed at the slow corner and hold at the fast one
CORNER_DELAY = {"SS": "max", "FF": "min"}
CHECK_NAME = {"max": "setup", "min": "hold"}
SESSION_TIMEOUT_S = 3600

# Port groups of each partition, timed through the partition pins of every copy
# in one session. Each group is a partition module, a name and pin patterns.
PORT_GROUPS = {
    "cuyo_rou": [
        ("epoch_bank", "quad", "quad_valid quad_index* quad_slot* quad_covered"),
        ("epoch_bank", "quad credit", "quad_credit"),
        ("epoch_bank", "result", "result_*"),
        ("epoch_bank", "retire", "retire_*"),
        ("epoch_bank", "wake", "wake_*"),
        ("epoch_bank", "waiter free", "waiter_free*"),
        ("epoch_bank", "hold limit", "cfg_hold_limit*"),
        ("epoch_bank", "status", "status_*"),
        ("slot_tracker", "alloc", "alloc_*"),
        ("slot_tracker", "record", "record_*"),
        ("slot_tracker", "lookup", "lookup_*"),
        ("slot_tracker", "entry", "entry_*"),
        ("slot_tracker", "wake", "wake_*"),
        ("slot_tracker", "release", "release_*"),
        ("slot_tracker", "status", "status_*"),
    ],
}
GROUP_SESSION = ("func", "SS")


class CheckError(Exception):
    pass


PRINTING = threading.Lock()


def say(text):
    with PRINTING:
        print(f"flat timing: {text}", flush=True)


def shown(path):
    path = Path(path).absolute()
    return path.relative_to(ROOT) if path.is_relative_to(ROOT) else path


def corner_libraries(corner):
    found = []
    for flavour in LIB_FLAVOURS:
        for family, date in LIB_FAMILIES:
            matches = sorted(LIB_DIR.glob(f"asap7sc7p5t_{family}_{flavour}_{corner}_nldm_{date}.lib*"))
            if len(matches) != 1:
                raise CheckError(f"expected one {family} {flavour} library at {corner} in {LIB_DIR}, "
                                 f"found {len(matches)}")
            found += matches
    found += [LIB_DIR / name for name in MACRO_LIBS]
    return found


# Parasitics reading

def split_node(token):
    # The first delimiter that no backslash escapes parts a name from its pin or node number.
    at = 0
    while True:
        at = token.find(":", at)
        if at < 0:
            return token, None
        if at == 0 or token[at - 1] != "\\":
            return token[:at], token[at + 1:]
        at += 1


class SpefNet:
    def __init__(self, name, total):
        self.name = name
        self.total = total
        self.connections = []
        self.caps = []
        self.resistors = []


class Spef:
    """The header, ports and chosen nets of one SPEF file, with mapped names resolved."""

    def __init__(self, path, keep):
        self.path = Path(path)
        self.header = []
        self.settings = {}
        self.names = {}
        self.nets = []
        if not self.path.is_file():
            raise CheckError(f"{shown(self.path)} does not exist")
        section = "header"
        net = None
        with open(self.path, errors="replace") as stream:
            for number, line in enumerate(stream, 1):
                words = line.split()
                if not words or words[0].startswith("//"):
                    continue
                keyword = words[0]
                try:
                    if keyword == "*NAME_MAP":
                        section = "names"
                    elif keyword == "*PORTS":
                        section = "ports"
                    elif keyword == "*D_NET":
                        net = SpefNet(self.resolve(words[1]), float(words[2]))
                        section = "connections"
                    elif keyword in ("*CONN", "*CAP", "*RES"):
                        section = keyword[1:].lower()
                    elif keyword == "*END":
                        if keep(net):
                            self.nets.append(net)
                        net = None
                        section = "between"
                    elif section == "header":
                        self.header.append(line.rstrip("\n"))
                        self.settings[keyword] = " ".join(words[1:])
                    elif section == "names":
                        self.names[keyword] = words[1]
                    elif section == "ports":
                        pass
                    elif section == "conn":
                        if keyword not in ("*P", "*I"):
                            raise ValueError(keyword)
                        net.connections.append((keyword, self.node(words[1]), words[2], words[3:]))
                    elif section == "cap":
                        value = float(words[-1])
                        nodes = [self.node(word) for word in words[1:-1]]
                        if len(nodes) not in (1, 2):
                            raise ValueError(len(nodes))
                        net.caps.append((nodes, value))
                    elif section == "res":
                        net.resistors.append((self.node(words[1]), self.node(words[2]), float(words[3])))
                    else:
                        raise ValueError(keyword)
                except (ValueError, IndexError, AttributeError) as error:
                    raise CheckError(f"{shown(self.path)} line {number} was not understood ({error}): {line.strip()}")
        if section != "between" or net is not None:
            raise CheckError(f"{shown(self.path)} ends inside a section")

    def resolve(self, name):
        return self.names.get(name, name)

    def node(self, token):
        head, tail = split_node(token)
        return (self.resolve(head), tail)


def node_text(node):
    head, tail = node
    return head if tail is None else f"{head}:{tail}"


def stitch(top_spef, copies, out):
    # The partition pin becomes an inner node that joins the top's network to
    # the partition's port net. Coupling capacitors are grounded, as the timer
    # reads them by default.
    top = Spef(top_spef, lambda net: any(kind == "*I" and node[0] in copies and node[1] is not None
                                         for kind, node, _, _ in net.connections))
    blocks = {}
    for path in sorted(set(copies.values())):
        blocks[path] = Spef(path, lambda net: any(kind == "*P" for kind, _, _, _ in net.connections))
    for spef in [top, *blocks.values()]:
        for key, wanted in (("*DIVIDER", "/"), ("*DELIMITER", ":")):
            if spef.settings.get(key) != wanted:
                raise CheckError(f"{shown(spef.path)} has {key} {spef.settings.get(key)}, not {wanted}")
        for key in ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*BUS_DELIMITER"):
            if spef.settings.get(key) != top.settings.get(key):
                raise CheckError(f"{shown(spef.path)} has {key} {spef.settings.get(key)}, "
                                 f"the top {top.settings.get(key)}")

    # Port nets of each partition, by port
    port_nets = {}
    for path, spef in blocks.items():
        nets = {}
        for net in spef.nets:
            ports = [node[0] for kind, node, _, _ in net.connections if kind == "*P"]
            if len(ports) > 1:
                raise CheckError(f"{shown(path)}: net {net.name} joins ports {' '.join(ports)}, "
                                 "and a feedthrough is not stitched")
            nets[ports[0]] = net
        port_nets[path] = nets

    lines = [line.split()[0] + ' ""' if line.startswith(("*DATE", "*VENDOR", "*PROGRAM", "*VERSION")) else line
             for line in top.header]
    joined = 0
    for net in top.nets:
        numbers = [int(tail) for head, tail in all_nodes(net) if head == net.name and tail and tail.isdigit()]
        next_number = max(numbers, default=0) + 1
        inner = {}

        def inner_node(key):
            nonlocal next_number
            if key not in inner:
                inner[key] = f"{net.name}:{next_number}"
                next_number += 1
            return inner[key]

        def top_node(node):
            if node[0] in copies and node[1] is not None:
                return inner_node(("pin", node[0], node[1]))
            return node_text(node)

        connections = [(kind, top_node(node), direction, rest) for kind, node, direction, rest in net.connections
                       if not (kind == "*I" and node[0] in copies)]
        caps = {}
        resistors = []
        own = {net.name} | {node_text(node) for _, node, _, _ in net.connections}
        add_caps(caps, net, own, top_node)
        resistors += [(top_node(one), top_node(two), value) for one, two, value in net.resistors]

        # Join each partition pin's port net
        for kind, node, _, _ in net.connections:
            if kind != "*I" or node[0] not in copies:
                continue
            instance, pin = node
            block = port_nets[copies[instance]].get(pin)
            if block is None:
                continue
            joined += 1

            def block_node(block_node_key, instance=instance, block=block):
                head, tail = block_node_key
                if tail is None:
                    return inner_node(("pin", instance, head))
                if head == block.name:
                    return inner_node(("node", instance, tail))
                return f"{instance}/{head}:{tail}"

            connections += [(kind, block_node(node), direction, rest)
                            for kind, node, direction, rest in block.connections if kind == "*I"]
            block_own = {block.name} | {node_text(node) for _, node, _, _ in block.connections}
            add_caps(caps, block, block_own, block_node)
            resistors += [(block_node(one), block_node(two), value) for one, two, value in block.resistors]

        lines.append("")
        lines.append(f"*D_NET {net.name} {sum(caps.values()):.6g}")
        lines.append("*CONN")
        lines += [" ".join([kind, node, direction, *rest]) for kind, node, direction, rest in connections]
        lines.append("*CAP")
        lines += [f"{number} {node} {value:.6g}" for number, (node, value) in enumerate(caps.items(), 1)]
        lines.append("*RES")
        lines += [f"{number} {one} {two} {value:.6g}" for number, (one, two, value) in enumerate(resistors, 1)]
        lines.append("*END")
    Path(out).write_text("\n".join(lines) + "\n")
    return len(top.nets), joined


def all_nodes(net):
    for _, node, _, _ in net.connections:
        yield node
    for nodes, _ in net.caps:
        yield from nodes
    for one, two, _ in net.resistors:
        yield one
        yield two


def add_caps(caps, net, own, rename):
    for nodes, value in net.caps:
        local = nodes[0]
        if len(nodes) == 2 and local[0] != net.name and node_text(local) not in own:
            local = nodes[1]
        name = rename(local)
        caps[name] = caps.get(name, 0.0) + value


# Timing sessions

SUMMARY_LINE = re.compile(r"""
    (?P<cells>cells\ \d+)
  | (?P<spef>spef\ \S+\ \S+)
  | (?P<annotation>annotation\ bare\ \d+\ partial\ \d+\ dangling\ \d+)
  | (?P<bare>bare\ \S+)
  | (?P<partial>partial\ \S+)
  | (?P<unit>unit\ \S+)
  | (?P<slack>slack\ (max|min)\ \S+\ \S+)
  | (?P<path>path\ \S+\ \S+\ \S+\ \S+)
  | (?P<done>done)
""", re.X)


class Session:
    def __init__(self, mode, corner, folder):
        self.mode = mode
        self.corner = corner
        self.delay = CORNER_DELAY[corner]
        self.check = CHECK_NAME[self.delay]
        self.folder = folder
        self.name = f"{mode}_{corner}"
        self.log = folder / f"{self.name}.log"
        self.summary = folder / f"{self.name}.txt"
        self.report = folder / f"{self.name}_{self.check}.rpt"
        self.group_paths = folder / f"groups_{self.name}.paths"
        self.groups = folder / f"groups_{self.name}.txt"
        self.seconds = 0.0
        self.returncode = None


def run_session(session, environment):
    say(f"{session.mode} {session.corner} {session.check}: started, log {shown(session.log)}")
    started = time.monotonic()
    session.summary.unlink(missing_ok=True)
    session.group_paths.unlink(missing_ok=True)
    session.groups.unlink(missing_ok=True)
    try:
        with open(session.log, "w") as stream:
            done = subprocess.run(["sta", "-no_splash", "-no_init", "-threads", "1", "-exit",
                                   str(ROOT / "scripts" / "flat_timing.tcl")],
                                  stdout=stream, stderr=subprocess.STDOUT, env=environment, cwd=ROOT,
                                  timeout=SESSION_TIMEOUT_S)
        session.returncode = done.returncode
    except subprocess.TimeoutExpired:
        session.returncode = "timeout"
    session.seconds = time.monotonic() - started
    say(f"{session.mode} {session.corner} {session.check}: finished in {session.seconds:.0f} s")


class Verdicts:
    def __init__(self):
        self.failed = []
        self.rows = []

    def item(self, name, good, text):
        print(f"{'pass' if good else 'FAIL'} {name}: {text}", flush=True)
        if not good:
            self.failed.append(name)


def judge(session, libraries, verdicts, paths_shown):
    tag = f"{session.mode}/{session.corner}"
    row = [session.mode, session.corner, session.check, "-", "-", f"{session.seconds:.0f}", "FAIL"]
    verdicts.rows.append(row)

    # Messages of the timer other than the kit's Liberty warnings
    messages = []
    for line in session.log.read_text(errors="replace").splitlines():
        if line.startswith("Error") or (line.startswith("Warning") and not any(str(lib) in line for lib in libraries)):
            messages.append(line.strip())
    summary = session.summary.read_text().splitlines() if session.summary.is_file() else []
    unparsed = [line for line in summary if not SUMMARY_LINE.fullmatch(line)]
    single = {}
    needed = {"cells", "annotation", "unit", "slack"}
    for key in needed:
        found = [words for words in map(str.split, summary) if words[:1] == [key]]
        if len(found) == 1:
            single[key] = found[0]
    spefs = [line for line in summary if line.startswith("spef ")]
    reason = ""
    if session.returncode != 0 or summary[-1:] != ["done"]:
        reason = f"the timer exited with {session.returncode} before its summary was done"
    elif unparsed:
        reason = f"unparsed summary line: {unparsed[0]}"
    elif len(single) < len(needed):
        reason = f"the summary lacks a line of {' '.join(sorted(needed - set(single)))}"
    if messages:
        reason = f"{len(messages)} messages, first: {messages[0]}"
    verdicts.item(f"read/{tag}", not reason,
                  reason or f"{single['cells'][1]} cells, {len(spefs)} parasitics files, no warning")
    if len(single) < len(needed) or unparsed or summary[-1:] != ["done"]:
        for line in session.log.read_text(errors="replace").splitlines()[-8:]:
            print(f"    {line}")
        return

    # Parasitics on every loaded net
    counts = single["annotation"]
    bare, partial, dangling = int(counts[2]), int(counts[4]), int(counts[6])
    examples = [line.split(None, 1)[1] for line in summary if line.startswith(("bare ", "partial "))]
    verdicts.item(f"annotation/{tag}", bare == 0 and partial == 0,
                  f"drivers with loads but no parasitics {bare}, with some loads outside them {partial}"
                  + (f", first {examples[0]}" if examples else "")
                  + f" (drivers without loads {dangling})")

    # Slack in picoseconds
    scale = float(single["unit"][1]) * 1e12
    worst, total = scale * float(single["slack"][2]), scale * float(single["slack"][3])
    row[3], row[4] = f"{worst:.1f}", f"{total:.1f}"
    # The timer gives a slack of about 1e30 when it times no path at all.
    timed = abs(worst) < 1e20
    verdicts.item(f"{session.check}/{tag}", timed and worst >= 0,
                  (f"WNS {worst:.1f} ps, TNS {total:.1f} ps" if timed else "no path was timed")
                  + f", report {shown(session.report)}")
    for line in [line for line in summary if line.startswith("path ")][:paths_shown]:
        _, slack, clock, start, end = line.split()
        print(f"    {scale * float(slack):8.1f} ps  {clock}  {start} -> {end}")
    if not {f"read/{tag}", f"annotation/{tag}", f"{session.check}/{tag}"} & set(verdicts.failed):
        row[6] = "pass"


def bit_base(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def judge_groups(session, groups, verdicts):
    """Tabulate the worst setup slack through each port group, by copy and for the worst copy."""
    tag = f"{session.mode}/{session.corner}"
    name = f"groups/{tag}"
    lines = session.group_paths.read_text().splitlines() if session.group_paths.is_file() else []
    summary = session.summary.read_text().splitlines() if session.summary.is_file() else []
    units = [line.split()[1] for line in summary if line.startswith("unit ")]
    if lines[-1:] != ["done"] or len(units) != 1:
        verdicts.item(name, False, f"the timer left no complete list of group paths in "
                                   f"{shown(session.group_paths)}")
        return
    scale = float(units[0]) * 1e12

    # Read the worst path of each group, direction and copy
    problems = []
    copies = {}
    results = {}
    loose = {}
    for line in lines[:-1]:
        fields = line.split("\t")
        if fields[0] == "group" and len(fields) == 10:
            _, instance, module, group, direction, count, status, slack, start, end = fields
            copies.setdefault(module, [])
            if instance not in copies[module]:
                copies[module].append(instance)
            value = scale * float(slack) if status in ("timed", "other") else None
            results.setdefault((module, group, direction), {})[instance] = (status, value, int(count), start, end)
        elif fields[0] == "pin" and len(fields) == 6:
            _, instance, module, direction, count, pin = fields
            if int(count) > 1:
                problems.append(f"{pin} is in {count} groups")
            else:
                loose.setdefault(module, set()).add(bit_base(pin.split("/", 1)[1]))
        else:
            problems.append(f"line not understood: {line}")

    # Every group of every present module must be timed in each copy
    modules = list(dict.fromkeys(module for module, _, _ in groups))
    for module in modules:
        if module not in copies:
            problems.append(f"no copy of {module} in the top")
    rows = []
    for module, group, _ in groups:
        keys = [key for key in results if key[:2] == (module, group)]
        for instance in copies.get(module, []):
            if not any(instance in results[key] for key in keys):
                problems.append(f"{group} of {instance} was not timed")
        for key in sorted(keys, key=lambda key: key[2]):
            for instance, (status, value, _, start, end) in results[key].items():
                if status == "nopins":
                    problems.append(f"{group} of {instance} matches no pin")
                elif status == "other":
                    problems.append(f"{group} {key[2]} of {instance} is timed only outside path group clk "
                                    f"({start} -> {end})")
                elif status == "unconstrained":
                    problems.append(f"{group} {key[2]} of {instance} is unconstrained ({start} -> {end})")
                elif status == "nopath":
                    problems.append(f"{group} {key[2]} of {instance} has no path through its pins")
            rows.append(key)

    # Write the table of each partition
    shown_status = {"nopins": "no pins", "other": "not in clk", "unconstrained": "unconstrained",
                    "nopath": "no path"}

    def cell(entry):
        if entry is None:
            return "missing"
        status, value = entry[0], entry[1]
        return f"{value:+.1f}" if status == "timed" else shown_status[status]

    text = [f"Worst setup slack (ps) through the partition port groups, mode {session.mode} at {session.corner}",
            "Paths of path group clk through the pins of each partition copy", ""]
    worst_rows = []
    for module in modules:
        instances = copies.get(module, [])
        header = ["group", "direction", "pins", *instances, "worst", "worst copy"]
        table = []
        for key in [key for key in rows if key[0] == module]:
            entries = results[key]
            timed = [(entry[1], instance) for instance, entry in entries.items() if entry[0] == "timed"]
            if len(timed) == len(instances) and timed:
                worst, worst_copy = min(timed)
                worst_text = f"{worst:+.1f}"
                worst_rows.append((worst, module, key[1], key[2], worst_copy, *entries[worst_copy][3:]))
            else:
                worst_text, worst_copy = "not timed", "-"
            count = max(entry[2] for entry in entries.values())
            table.append([key[1], key[2], str(count), *[cell(entries.get(instance)) for instance in instances],
                          worst_text, worst_copy])
        widths = [max(len(row[column]) for row in [header, *table]) for column in range(len(header))]
        text.append(module)
        for row in [header, *table]:
            text.append("  ".join(word.ljust(width) if column < 2 else word.rjust(width)
                                  for column, (word, width) in enumerate(zip(row, widths))).rstrip())
        if loose.get(module):
            text.append(f"ports in no group: {' '.join(sorted(loose[module]))}")
        text.append("")
    text.append("Worst path of each group")
    for worst, module, group, direction, copy, start, end in worst_rows:
        text.append(f"{worst:+8.1f}  {module} {group} {direction}, {copy}: {start} -> {end}")
    if problems:
        text += ["", "Problems", *problems]
    session.groups.write_text("\n".join(text) + "\n")

    if problems:
        verdicts.item(name, False, f"{len(problems)} group problems, first: {problems[0]}, "
                                   f"table {shown(session.groups)}")
    else:
        worst = min(worst_rows)
        verdicts.item(name, True, f"{len(rows)} groups and directions over {sum(map(len, copies.values()))} "
                                  f"copies, worst {worst[0]:+.1f} ps ({worst[1]} {worst[2]} {worst[3]}), "
                                  f"table {shown(session.groups)}")
    for worst, module, group, direction, copy, _, _ in sorted(worst_rows)[:5]:
        print(f"    {worst:8.1f} ps  {module} {group} {direction} ({copy})")


def flat_timing(top, netlists, spefs, sdcs, modes, corners, folder, threads, paths, groups=None):
    """Time every mode at every corner and return the failed items."""
    folder.mkdir(parents=True, exist_ok=True)
    if shutil.which("sta") is None:
        raise CheckError("the timer sta is not installed")
    for path in [*netlists, *sdcs]:
        if not Path(path).is_file():
            raise CheckError(f"{shown(path)} does not exist")
    say(f"timing {top} flat from {len(netlists)} netlists, modes {' '.join(modes)}, corners {' '.join(corners)}")

    # Parasitics of each corner, with the nets across partition pins stitched
    corner_spefs = {}
    stitched = {}
    for corner in corners:
        files = [(instance, Path(path.replace("{corner}", corner))) for instance, path in spefs]
        for _, path in files:
            if not path.is_file():
                raise CheckError(f"{shown(path)} does not exist")
        key = tuple(files)
        if key not in stitched:
            top_files = [path for instance, path in files if instance == "-"]
            copies = {instance: path for instance, path in files if instance != "-"}
            out = folder / f"stitched_{corner}.spef"
            started = time.monotonic()
            nets, joined = stitch(top_files[0], copies, out)
            say(f"{corner}: {nets} top nets joined with {joined} partition port nets into {shown(out)} "
                f"in {time.monotonic() - started:.0f} s")
            stitched[key] = out
        corner_spefs[corner] = [*files, ("-", stitched[key])]

    sessions = []
    for corner in corners:
        libraries = corner_libraries(corner)
        for mode in modes:
            session = Session(mode, corner, folder)
            environment = dict(os.environ)
            environment.update({
                "FLAT_LIBS": " ".join(str(path) for path in libraries),
                "FLAT_NETLISTS": " ".join(str(path) for path in netlists),
                "FLAT_TOP": top,
                "FLAT_SPEFS": " ".join(f"{instance} {path}" for instance, path in corner_spefs[corner]),
                "FLAT_SDCS": " ".join(str(path) for path in sdcs),
                "FLAT_MODE": mode,
                "FLAT_DELAY": session.delay,
                "FLAT_PATHS": str(paths),
                "FLAT_SUMMARY": str(session.summary),
                "FLAT_REPORT": str(session.report),
            })
            if groups and (mode, corner) == GROUP_SESSION:
                environment["FLAT_GROUPS"] = " ".join(f"{module} {{{group}}} {{{patterns}}}"
                                                      for module, group, patterns in groups)
                environment["FLAT_GROUP_PATHS"] = str(session.group_paths)
            sessions.append((session, environment, libraries))
    with ThreadPoolExecutor(max_workers=threads) as pool:
        list(pool.map(lambda entry: run_session(entry[0], entry[1]), sessions))

    verdicts = Verdicts()
    for session, _, libraries in sessions:
        judge(session, libraries, verdicts, paths)
        if groups and (session.mode, session.corner) == GROUP_SESSION:
            judge_groups(session, groups, verdicts)
    print()
    print(f"{'mode':6} {'corner':6} {'check':6} {'WNS ps':>9} {'TNS ps':>10} {'time s':>7}  verdict")
    for row in verdicts.rows:
        print(f"{row[0]:6} {row[1]:6} {row[2]:6} {row[3]:>9} {row[4]:>10} {row[5]:>7}  {row[6]}")
    return verdicts.failed


def selftest(folder, threads):
    """Time the small two-level case in tests/cases, which must fail in each of its ways."""
    netlists = [CASES / "chain_block.v", CASES / "chain_top.v"]
    sdcs = [CASES / "chain.sdc"]
    good = [("u_chain", str(CASES / "chain_block.spef")), ("-", str(CASES / "chain_top.spef"))]
    every = [f"{item}/{mode}/{corner}" for item in ("read", "annotation") for mode in ("func", "shift")
             for corner in ("SS", "FF")]
    setup_miss = {"setup/func/SS"}
    cases = [
        ("a 60-buffer path misses setup in mode func, and the rest passes", good, setup_miss, setup_miss),
        ("a partition net without parasitics", [("u_chain", str(CASES / "chain_block_gap.spef")), good[1]],
         {name for name in every if name.startswith("annotation/")}, None),
        ("parasitics of another netlist", [("u_chain", str(CASES / "chain_block_foreign.spef")), good[1]],
         {name for name in every if name.startswith("read/")}, None),
        ("a parasitics file that does not parse", [("u_chain", str(CASES / "chain_block_broken.spef")), good[1]],
         None, None),
        ("a missing parasitics file", [("u_chain", str(CASES / "chain_block_missing.spef")), good[1]], None, None),
    ]
    caught = 0
    for number, (title, spefs, must_fail, may_fail) in enumerate(cases, 1):
        print(f"self-test {number}: {title}", flush=True)
        try:
            failed = set(flat_timing("chain_top", netlists, spefs, sdcs, ["func", "shift"], ["SS", "FF"],
                                     folder / f"case{number}", threads, 3))
            good_case = must_fail is not None and must_fail <= failed and (may_fail is None or failed <= may_fail)
        except CheckError as error:
            print(f"flat timing could not run: {error}")
            good_case = must_fail is None
        print(f"self-test {number}: {'judged as it must be' if good_case else 'was NOT judged as expected'}",
              flush=True)
        caught += good_case
    print(f"{caught} passed, {len(cases) - caught} failed")
    print("SELFTEST PASS" if caught == len(cases) else "SELFTEST FAIL")
    return 0 if caught == len(cases) else 1


def main():
    parser = argparse.ArgumentParser(description="Time setup at SS and hold at FF flat across the levels.")
    parser.add_argument("--top", default="cuyo_rou")
    parser.add_argument("--netlist", nargs="+", help="final netlists of the partitions and then the top")
    parser.add_argument("--spef", nargs="+", default=[],
                        help="INSTANCE=FILE for each partition copy and TOP=FILE for the top; "
                             "{corner} in FILE stands for SS or FF")
    parser.add_argument("--sdc", nargs="+", default=["constraints/cuyo_rou.sdc"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"], choices=sorted(CORNER_DELAY))
    parser.add_argument("--paths", type=int, default=5, help="worst paths shown for each mode and corner")
    parser.add_argument("--threads", type=int, default=3, help="timer sessions at once")
    parser.add_argument("--work", default="build/flat_timing")
    parser.add_argument("--port-group", nargs="+", default=[], metavar="MODULE:GROUP=PATTERNS",
                        help="port group of a partition module, timed in mode func at SS in place of the "
                             "top's own groups; PATTERNS are pin patterns parted by commas")
    parser.add_argument("--selftest", action="store_true", help="time the broken cases in tests/cases")
    arguments = parser.parse_args()
    folder = ROOT / arguments.work
    started = time.monotonic()
    try:
        if arguments.selftest:
            return selftest(folder / "selftest", arguments.threads)
        if not arguments.netlist or not arguments.spef:
            parser.error("--netlist and --spef are needed")
        spefs = []
        for entry in arguments.spef:
            instance, separator, path = entry.partition("=")
            if not separator:
                parser.error(f"--spef {entry} is not INSTANCE=FILE")
            spefs.append(("-" if instance == arguments.top else instance, path))
        if [instance for instance, _ in spefs].count("-") != 1:
            parser.error(f"--spef needs exactly one {arguments.top}=FILE for the top's own parasitics")
        groups = PORT_GROUPS.get(arguments.top, [])
        if arguments.port_group:
            groups = []
            for entry in arguments.port_group:
                match = re.fullmatch(r"(\w+):([\w ]+)=(\S+)", entry)
                if not match:
                    parser.error(f"--port-group {entry} is not MODULE:GROUP=PATTERNS")
                groups.append((match[1], match[2], " ".join(match[3].split(","))))
        failed = flat_timing(arguments.top, arguments.netlist, spefs, arguments.sdc, arguments.modes,
                             arguments.corners, folder, arguments.threads, arguments.paths, groups)
    except (CheckError, OSError) as error:
        print(f"FLAT TIMING FAIL: the check could not run: {error}")
        return 2
    say(f"done in {time.monotonic() - started:.0f} s")
    if failed:
        print(f"failed: {' '.join(failed)}")
    print(f"FLAT TIMING {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
