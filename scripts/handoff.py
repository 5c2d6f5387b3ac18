#!/usr/bin/env python3
# Hand-off view checks

import argparse
import os
import re
import shlex
import subprocess
import sys
import textwrap
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PORT_SLACK_TCL = ROOT / "flow" / "handoff" / "port_slack.tcl"
MODEL_TOLERANCE_PS = 5.0

# Port groups of the top, by direction and name
PORT_GROUPS = [
    ("raster inputs", "input", r"raster_(valid|stamp_x|stamp_y|quad_mask)\b"),
    ("raster_ready and ticket outputs", "output", r"(raster_ready|ticket_\w+)\b"),
    ("retire inputs", "input", r"retire_(valid|slot)\b"),
    ("release outputs", "output", r"(retire_credit|release_\w+)\b"),
    ("register bus inputs", "input", r"s_axi_(?!aclk\b|aresetn\b)\w+"),
    ("register bus outputs", "output", r"s_axi_\w+"),
    ("scan inputs", "input", r"scan_in\b"),
    ("scan outputs", "output", r"scan_out\b"),
    ("resets", "input", r"(rst_n|s_axi_aresetn)\b"),
    ("test controls", "input", r"(scan_en|test_mode)\b"),
]

# Lines of a tool log that tell of a file or object that was not read or found
READ_FAILURES = re.compile(
    r"\[ERROR|^Error|can't be read|cannot be read|could not|couldn't|can't open|cannot open|"
    r"not found|no such (file|directory|port|pin|net|instance|cell|object)|unable to|failed to|"
    r"unknown (port|pin|cell|instance|net|library|layer|macro)|does not exist|not read",
    re.I)


class CheckError(Exception):
    pass


def log(text):
    print(f"handoff: {text}", flush=True)


def port_group(direction, name):
    base = name.split("[")[0]
    for group, group_direction, pattern in PORT_GROUPS:
        if direction == group_direction and re.fullmatch(pattern, base):
            return group
    return f"other {direction}s"


# Scan tool logs for read failures
def check_logs(paths):
    failures = []
    for path in paths:
        if not Path(path).is_file():
            failures.append(f"{path}: no log")
            continue
        for number, line in enumerate(Path(path).read_text(errors="replace").splitlines(), 1):
            if READ_FAILURES.search(line):
                failures.append(f"{path}:{number}: {line.strip()}")
    return failures


# Count the port budgets from the clock port
# A port delay counted from a register's clock pin gets that pin's arrival
# added for an input and taken off for an output. The timer launches inputs
# at the late arrival and captures outputs at the early one, so these are used.
def port_constraints(sdc_text, arrivals):
    lines = []
    for line in sdc_text.replace("\\\n", " ").splitlines():
        if re.match(r"\s*current_design\b", line):
            continue
        reference = re.search(r"\s-reference_pin\s+\[get_pins\s+\{([^}]*)\}\]", line)
        if reference:
            pin = reference[1]
            if pin not in arrivals:
                raise CheckError(f"no clock arrival measured at {pin}")
            early, late = arrivals[pin]
            command = line.split()[0]
            delay = re.match(r"\s*\S+\s+([-\d.]+)\s", line)
            value = float(delay[1])
            if command == "set_input_delay":
                value += late if " -max" in line else early
            else:
                value -= early if " -max" in line else late
            line = line[:reference.start()] + line[reference.end():]
            line = line.replace(delay[0], f"{command} {value:.4f} ", 1)
        lines.append(line)
    return "\n".join(lines) + "\n"


def wrapper_netlist(netlist_text, top, wrapper):
    header = re.search(rf"^module\s+{top}\s*\((.*?)\);(.*?)^endmodule", netlist_text, re.M | re.S)
    if not header:
        raise CheckError(f"no module {top} in the netlist")
    ports = [port.strip() for port in header[1].split(",") if port.strip()]
    declarations = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?(\S+?)\s*;", header[2], re.M)
    if len(declarations) != len(ports):
        raise CheckError(f"module {top} declares {len(declarations)} of its {len(ports)} ports")
    lines = [f"module {wrapper} ({', '.join(ports)});"]
    for direction, width, name in declarations:
        lines.append(f"  {direction} {width or ''}{name};")
    connections = ",\n".join(f"    .{name}({name})" for name in ports)
    lines += [f"  {top} u_model (\n{connections});", "endmodule", ""]
    return "\n".join(lines)


def run_router(router, script, env_values, log_file):
    env = dict(os.environ)
    env.update(env_values)
    with open(log_file, "w") as output:
        result = subprocess.run(shlex.split(router) + [str(script)], env=env, stdout=output,
                                stderr=subprocess.STDOUT)
    return result.returncode == 0 and not check_logs([log_file])


def run_port_slack(router, label, env_values, out_file, log_file):
    log(f"timing {label}")
    env_values = dict(env_values, CHECK_LABEL=label, CHECK_OUT=str(out_file))
    if not run_router(router, PORT_SLACK_TCL, env_values, log_file) or not Path(out_file).is_file():
        failures = check_logs([log_file])
        raise CheckError(f"{label} did not run cleanly, see {log_file}: " + "; ".join(failures[:3]))
    ports = {}
    arrivals = {}
    for line in Path(out_file).read_text().splitlines():
        words = line.split()
        if words[0] == "port":
            slack = None if words[3] == "none" else float(words[3])
            ports[words[2]] = (words[1], slack, " ".join(words[4:]))
        elif words[0] == "reference":
            arrivals[words[1]] = (float(words[3]), float(words[4]))
    return ports, arrivals


def worst_by_group(ports):
    groups = {}
    for name, (direction, slack, _) in ports.items():
        group = port_group(direction, name)
        worst = groups.setdefault(group, [None, None])[0]
        if slack is not None and (worst is None or slack < worst):
            groups[group] = [slack, name]
    return groups


def compare(budgeted, routed, model, exceptions, tolerance):
    rows = []
    failed = []
    names = [group for group, _, _ in PORT_GROUPS]
    names += sorted((set(routed) | set(model)) - set(names))
    for group in names:
        if group not in routed and group not in model:
            continue
        budgeted_slack = budgeted.get(group, [None])[0]
        routed_slack, routed_port = routed.get(group, [None, None])
        model_slack, _ = model.get(group, [None, None])
        if routed_slack is None and model_slack is None:
            rows.append((group, "none", "none", "none", "", "unconstrained in mode func"))
            continue
        if routed_slack is None or model_slack is None:
            rows.append((group, fmt(budgeted_slack), fmt(routed_slack), fmt(model_slack), "", routed_port))
            failed.append(f"{group} is timed in one view only")
            continue
        difference = model_slack - routed_slack
        note = routed_port
        if group in exceptions:
            note += ", not held to the limit (set_max_delay -ignore_clock_latency)"
        elif abs(difference) > tolerance:
            failed.append(f"{group} differs by {difference:+.1f} ps")
        rows.append((group, fmt(budgeted_slack), fmt(routed_slack), fmt(model_slack), f"{difference:+.1f}", note))
    return rows, failed


def fmt(value):
    return "none" if value is None else f"{value:.1f}"


def table(rows):
    header = ("port group", "routed, SDC", "routed", "model", "model - routed", "worst port (routed)")
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    lines = []
    for row in [header, tuple("-" * width for width in widths)] + rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    return "\n".join(lines)


# Ports that only a path exception bounds, with no port delay of their own
def exception_ports(sdc_text):
    text = sdc_text.replace("\\\n", " ")
    delayed = set(re.findall(r"^set_(?:input|output)_delay\b.*\[get_ports \{([^}]*)\}\]\s*$", text, re.M))
    bounded = set()
    for line in text.splitlines():
        if line.startswith("set_max_delay") and "-ignore_clock_latency" in line:
            source = line.split(" -to ")[0]
            bounded.update(re.findall(r"\[get_ports \{([^}]*)\}\]", source))
    return bounded - delayed


# Time one corner of the model against the routed top
# Returns the lines of its table and what failed.
def model_corner(args, corner, path_delay, libs, partition_libs):
    folder = Path(args.views)
    work = Path(args.work) / corner
    work.mkdir(parents=True, exist_ok=True)
    check = "setup" if path_delay == "max" else "hold"
    sdc_file = folder / f"{args.top}_func.sdc"
    sdc_text = sdc_file.read_text()
    references = sorted(set(re.findall(r"-reference_pin\s+\[get_pins\s+\{([^}]*)\}\]", sdc_text)))
    log(f"{len(references)} reference pins in {sdc_file}")
    netlist = folder / f"{args.top}.v"
    routed = {
        "CHECK_LIB_FILES": " ".join(libs + partition_libs),
        "CHECK_NETLISTS": str(netlist),
        "CHECK_TOP": args.top,
        "CHECK_SPEF": str(folder / f"{args.top}_{corner}.spef"),
        "CHECK_SDC": str(sdc_file),
        "CHECK_REFERENCE_PINS": " ".join("{" + pin + "}" for pin in references),
        "CHECK_PATH_DELAY": path_delay,
    }

    # Time the routed top under the hand-off constraints, and measure the
    # clock at the registers that the port budgets count from
    budgeted_ports, arrivals = run_port_slack(args.router, f"routed top at {corner}, hand-off SDC", routed,
                                             work / "budgeted_ports.txt", work / "budgeted_ports.log")

    # Count the port budgets from the clock port, for the routed top and the
    # model alike. A model has no register to count from, and the timer
    # credits an output path with the clock path that its register shares
    # with the reference register, which no outside register shares.
    port_sdc = work / f"{args.top}_ports.sdc"
    port_sdc.write_text(port_constraints(sdc_text, arrivals))
    routed.update(CHECK_SDC=str(port_sdc), CHECK_REFERENCE_PINS="")
    routed_ports, _ = run_port_slack(args.router, f"routed top at {corner}, budgets from the clock port", routed,
                                     work / "routed_ports.txt", work / "routed_ports.log")

    # Time one instance of the model under the same constraints
    wrapper = f"{args.top}_wrapper"
    wrapper_file = work / f"{wrapper}.v"
    wrapper_file.write_text(wrapper_netlist(netlist.read_text(), args.top, wrapper))
    log(f"wrapper {wrapper_file} and constraints {port_sdc} written")
    model_ports, _ = run_port_slack(args.router, f"model wrapper at {corner}, budgets from the clock port", {
        "CHECK_LIB_FILES": " ".join(libs + [str(folder / f"{args.top}_{corner}.lib")]),
        "CHECK_NETLISTS": str(wrapper_file),
        "CHECK_TOP": wrapper,
        "CHECK_SPEF": "",
        "CHECK_SDC": str(port_sdc),
        "CHECK_REFERENCE_PINS": "",
        "CHECK_PATH_DELAY": path_delay,
    }, work / "model_ports.txt", work / "model_ports.log")

    # The reset bound is a maximum delay alone, so only setup leaves it out
    exceptions = {port_group("input", port) for port in exception_ports(sdc_text)} if path_delay == "max" else set()
    rows, failed = compare(worst_by_group(budgeted_ports), worst_by_group(routed_ports),
                           worst_by_group(model_ports), exceptions, args.tolerance)
    lines = [f"Worst {check} slack by port group at {corner} in mode func, {args.revision} revision (ps)", "",
             table(rows), ""]
    for pin, (early, late) in sorted(arrivals.items()):
        lines.append(f"Reference {pin} at {corner}: early {early:.1f} ps, late {late:.1f} ps.")
    return lines, [f"{check} at {corner}: {item}" for item in failed]


# Time the model against the routed top: setup at SS, and hold at FF where
# the FF libraries are given
def model_check(args):
    checks = [("SS", "max", args.libs, args.partition_libs)]
    if args.fast_libs:
        checks.append(("FF", "min", args.fast_libs, args.fast_partition_libs))
    lines = []
    failed = []
    for corner, path_delay, libs, partition_libs in checks:
        corner_lines, corner_failed = model_corner(args, corner, path_delay, libs, partition_libs)
        lines += corner_lines + [""]
        failed += corner_failed
    lines += ["routed, SDC: the routed top under the hand-off SDC, with budgets counted from a register's clock pin.",
              "routed and model: the routed top and the model under the same budgets counted from the clock port,",
              "with each reference register's arrival at that corner added to an input delay and taken off an",
              f"output delay. Limit: model - routed within {args.tolerance:.0f} ps.", ""]
    lines.append("FAILED: " + "; ".join(failed) if failed else "PASSED: every port group within the limit")
    text = "\n".join(lines)
    Path(args.out).write_text(text + "\n")
    print(text, flush=True)
    return 1 if failed else 0


# A small L with one pin in its notch, which the abstract must refuse
NOTCH_PIN_DEF = """VERSION 5.8 ;
DESIGN broken ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 20000 ) ( 10000 20000 ) ( 10000 10000 ) ( 20000 10000 ) ( 20000 0 ) ;
PINS 3 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M7 ( -100 -5000 ) ( 100 5000 )
        + FIXED ( 5000 5000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M7 ( -100 -5000 ) ( 100 5000 )
        + FIXED ( 7000 5000 ) N ;
    - lost + NET lost + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -50 -12 ) ( 50 12 )
        + FIXED ( 15000 15000 ) N ;
END PINS
END DESIGN
"""


# Break one view in a copy of the folder, whose other views are links
def broken_copy(views, work, name, change):
    folder = work / name
    folder.mkdir(parents=True, exist_ok=True)
    for view in Path(views).iterdir():
        target = folder / view.name
        if target.is_symlink() or target.exists():
            target.unlink()
        target.symlink_to(view.resolve())
    change(folder)
    return folder


def replace_text(folder, file_name, old, new):
    path = folder / file_name
    text = path.read_text()
    if old not in text:
        raise CheckError(f"{file_name} holds no {old!r} to break")
    path.unlink()
    path.write_text(text.replace(old, new, 1))


def write_file(folder, file_name, text):
    path = folder / file_name
    path.unlink()
    path.write_text(text)


def self_test(args):
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    flow = ROOT / "flow" / "handoff"
    outcomes = []

    # An abstract with a pin in the notch
    def_file = work / "notch_pin.def"
    def_file.write_text(NOTCH_PIN_DEF)
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "write_top_lef.py"), "--def", str(def_file),
                             "--layers", "M1", "--out", str(work / "notch_pin.lef")])
    outcomes.append(("a pin in the notch", result.returncode != 0))

    # Views that can't be read
    cases = [
        ("a constraint on a port that does not exist", "readback_timing.tcl",
         lambda folder: replace_text(folder, f"{args.top}_func.sdc", "[get_ports {raster_valid}]",
                                     "[get_ports {raster_valid_gone}]")),
        ("a cut Liberty file", "readback_views.tcl",
         lambda folder: replace_text(folder, f"{args.top}_TT.lib", "  cell (", "  cell_cut (")),
        ("an abstract without its macro", "readback_views.tcl",
         lambda folder: replace_text(folder, f"{args.top}.lef", f"MACRO {args.top}", "MACRO other")),
        ("a broken partition SPEF", "readback_timing.tcl",
         lambda folder: write_file(folder, "epoch_bank_SS.spef", "*SPEF broken\n")),
    ]
    for index, (label, script, change) in enumerate(cases):
        folder = broken_copy(args.views, work, f"case{index}", change)
        log(f"reading back {label}")
        read = run_router(args.router, flow / script, {"HANDOFF_DIR": str(folder), "HANDOFF_MODE": "func"},
                          work / f"case{index}.log")
        outcomes.append((label, not read))

    # A model of the wrong corner, for setup at SS and for hold at FF
    def wrong_corner(name, used, given, fast_libs, fast_partition_libs):
        def swap(folder):
            (folder / f"{args.top}_{used}.lib").unlink()
            (folder / f"{args.top}_{used}.lib").symlink_to((Path(args.views) / f"{args.top}_{given}.lib").resolve())
        folder = broken_copy(args.views, work, name, swap)
        log(f"timing the {given} model as the {used} one")
        check = argparse.Namespace(views=str(folder), revision="selftest", top=args.top, router=args.router,
                                   libs=args.libs, partition_libs=args.partition_libs, work=str(work / f"{name}_check"),
                                   out=str(work / f"{name}_check.txt"), tolerance=MODEL_TOLERANCE_PS,
                                   fast_libs=fast_libs, fast_partition_libs=fast_partition_libs)
        outcomes.append((f"the {given} model in place of the {used} one", model_check(check) != 0))
    wrong_corner("fast_model", "SS", "FF", None, None)
    wrong_corner("slow_model", "FF", "SS", args.fast_libs, args.fast_partition_libs)

    for label, failed in outcomes:
        log(f"selftest: {label}: {'fails as it must' if failed else 'PASSED, which it must not'}")
    return 0 if all(failed for _, failed in outcomes) else 1


REVISIONS = {
    "base": "the base revision, on today's floorplan",
    "eco": ("the ECO revision, with retire and release on the south edge and 50% budgets on the "
            "raster inputs and the raster_ready and ticket outputs"),
    "base_a1": ("stepping A1 of the base revision, the metal-only change that adds CTRL.ERROR_STOP "
                "to the base revision's A0 layout, with the same pins and budgets"),
    "eco_a1": ("stepping A1 of the ECO revision, the metal-only change that adds CTRL.ERROR_STOP "
               "to the ECO revision's A0 layout, with the same pins and 50% budgets"),
    "1ghz": ("the 1 GHz speed grade: the base revision with stepping A1's function, built again for "
             "a 1.0 ns core clock in the same outline and with the same pins, on the grade's own "
             "partitions"),
    "b0": ("stepping B0: the base revision with stepping A1's function and register clock gating in "
           "the partitions, at 875 MHz, with the banks' outlines derived again and the L rebuilt "
           "around them, and the same port list and pin order"),
}


def write_readme(folder, revision, top, copies):
    partitions = sorted(copies)
    views = [
        (f"{top}.gds", "the top with both partitions and the register-file macros merged in"),
        (f"{top}.lef", "abstract: the L outline in its bounding box, every signal pin, VDD and VSS "
                       "on the M7 straps, and obstructions on M1 to M7 over the L alone, open in a channel to each signal pin"),
        (f"{top}_SS.lib", "timing model in mode func at SS (0.63 V, 100 C)"),
        (f"{top}_TT.lib, {top}_FF.lib", "the same at TT and FF"),
        (f"{top}.v", "routed netlist of the top"),
        (", ".join(f"{part}.v" for part in partitions), "routed netlists of the partitions"),
        ("LEVEL_SS.spef", "parasitics of each level, and LEVEL_TT.spef, LEVEL_FF.spef"),
        (f"{top}_func.sdc", "constraints of mode func"),
        (f"{top}_shift.sdc", "constraints of mode shift"),
        ("model_check.txt", "the SS model timed against the routed top for setup, and the FF model for hold"),
    ]
    width = max(len(name) for name, _ in views) + 2
    rows = []
    for name, description in views:
        lines = textwrap.wrap(description, 76 - width)
        rows.append(f"  {name.ljust(width)}{lines[0]}")
        rows += [" " * (width + 2) + line for line in lines[1:]]
    copy_text = ", and ".join(f"{part}_CORNER.spef under {', '.join(sorted(copies[part]))}" for part in partitions)
    paragraphs = [
        ("Parasitics", [
            "The kit has one extraction rules file, so the three corners of a level are the same "
            "extraction, written under each corner's name. Read each partition's file under its "
            f"instances with read_spef -path: {copy_text}."]),
        ("Constraints", [
            "The SDC files are written from the routed top and need no other file. Their port budgets "
            "count from the clock arrival at a register of the top, which -reference_pin names, and they "
            "apply to the netlist. To time the timing model, count the budgets from the clock port "
            "instead: add that register's arrival (model_check.txt) to each input delay and take it off "
            "each output delay. On the netlist the timer also credits an output path with the clock path "
            "that its register shares with the reference register, which no outside register shares.",
            "The models contain the top's clock tree. Their setup and hold checks already include the 5% "
            "derate and their clock-to-output arcs do not, so keep the SDC's derates when you time a "
            "model. The reset inputs (rst_n, s_axi_aresetn) are bounded by one core period without clock "
            "latency, which a model's checks can't express because they include the latency, so time the "
            "resets on the netlist."]),
    ]
    text = ["Cuyo-ROU hand-off views", "=======================", ""]
    text += textwrap.wrap(f"This folder holds the views of {top}, {REVISIONS[revision]}. They are "
                          "written from the routed databases by make handoff.", 78)
    text += ["", "Views", "-----", ""] + rows
    for heading, bodies in paragraphs:
        text += ["", heading, "-" * len(heading)]
        for body in bodies:
            text += [""] + textwrap.wrap(body, 78)
    Path(folder, "README.txt").write_text("\n".join(text) + "\n")
    log(f"{folder}/README.txt written")


def main():
    parser = argparse.ArgumentParser(description="Checks of the hand-off views")
    commands = parser.add_subparsers(dest="command", required=True)

    logs = commands.add_parser("logs", help="fail on a log line that tells of a file or object not read")
    logs.add_argument("logs", nargs="+")

    model = commands.add_parser("model", help="time the top's model against the routed top, setup at SS and hold at FF")
    model.add_argument("--views", required=True, help="hand-off folder of one revision")
    model.add_argument("--revision", required=True)
    model.add_argument("--top", default="cuyo_rou")
    model.add_argument("--router", required=True, help="command that runs an OpenROAD script")
    model.add_argument("--libs", nargs="+", required=True, help="the kit's libraries at SS")
    model.add_argument("--partition-libs", nargs="+", required=True, help="the partitions' views at SS")
    model.add_argument("--fast-libs", nargs="+", help="the kit's libraries at FF, for hold")
    model.add_argument("--fast-partition-libs", nargs="+", help="the partitions' views at FF, for hold")
    model.add_argument("--work", required=True)
    model.add_argument("--out", required=True)
    model.add_argument("--tolerance", type=float, default=MODEL_TOLERANCE_PS)

    readme = commands.add_parser("readme", help="write the folder's README.txt")
    readme.add_argument("--views", required=True)
    readme.add_argument("--revision", required=True, choices=sorted(REVISIONS))
    readme.add_argument("--top", default="cuyo_rou")
    readme.add_argument("--copies", nargs="+", required=True, help="INSTANCE=PARTITION")

    selftest = commands.add_parser("selftest", help="break each view and see the checks fail")
    selftest.add_argument("--views", required=True, help="a good hand-off folder")
    selftest.add_argument("--top", default="cuyo_rou")
    selftest.add_argument("--router", required=True)
    selftest.add_argument("--libs", nargs="+", required=True)
    selftest.add_argument("--partition-libs", nargs="+", required=True)
    selftest.add_argument("--fast-libs", nargs="+", required=True)
    selftest.add_argument("--fast-partition-libs", nargs="+", required=True)
    selftest.add_argument("--work", required=True)

    args = parser.parse_args()
    try:
        if args.command == "selftest":
            return self_test(args)
        if args.command == "readme":
            copies = {}
            for copy in args.copies:
                instance, partition = copy.split("=")
                copies.setdefault(partition, []).append(instance)
            write_readme(args.views, args.revision, args.top, copies)
            return 0
        if args.command == "logs":
            failures = check_logs(args.logs)
            for failure in failures:
                log(f"read failure: {failure}")
            log(f"{len(args.logs)} logs scanned, {len(failures)} read failures")
            return 1 if failures else 0
        if args.command == "model" and bool(args.fast_libs) != bool(args.fast_partition_libs):
            raise CheckError("--fast-libs and --fast-partition-libs go together")
        return model_check(args)
    except (CheckError, OSError) as error:
        log(f"FAILED: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
