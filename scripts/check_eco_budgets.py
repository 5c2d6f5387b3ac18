#!/usr/bin/env python3
"""ECO port budget check"""

import argparse
import pathlib
import re
import sys
import tempfile

DELAY_LINE = re.compile(
    r"^set_(input|output)_delay\s+(-?[\d.eE+-]+)\s+-clock\s+\[get_clocks\s+\{(\S+)\}\]"
    r"((?:\s+-\S+(?:\s+\[get_pins\s+\{[^}]*\}\])?)*)\s+\[get_ports\s+\{([^}]+)\}\]\s*$")
CLOCK_LINE = re.compile(r"^create_clock\s+-name\s+(\S+)\s+-period\s+([\d.eE+-]+)\s")
PIN_LINE = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+\S+.*?\+\s+DIRECTION\s+(INPUT|OUTPUT|INOUT)", re.S)


def ports_of(def_path):
    """Return {port: direction} from a DEF's PINS section."""
    text = pathlib.Path(def_path).read_text()
    start = text.find("\nPINS ")
    end = text.find("\nEND PINS", start)
    if start < 0 or end < 0:
        raise ValueError(f"{def_path}: no PINS section")
    ports = {}
    for entry in text[start:end].split(";"):
        match = PIN_LINE.search(entry)
        if match:
            ports[match.group(1).replace("\\", "")] = match.group(2)
    if not ports:
        raise ValueError(f"{def_path}: no pin read from its PINS section")
    return ports


def budgeted(ports):
    """Pick the ports that carry the ECO's budget."""
    chosen = []
    for name, direction in sorted(ports.items()):
        if direction == "INPUT" and name.startswith("raster_"):
            chosen.append((name, "input"))
        elif direction == "OUTPUT" and (name == "raster_ready" or name.startswith("ticket_")):
            chosen.append((name, "output"))
    return chosen


def read_sdc(path):
    """Return clock periods and late port delays of one effective SDC."""
    periods = {}
    late = {}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if line.startswith("create_clock"):
            match = CLOCK_LINE.match(line)
            if not match:
                raise ValueError(f"{path}:{number}: unparsed clock: {line}")
            periods[match.group(1)] = float(match.group(2))
        elif line.startswith(("set_input_delay", "set_output_delay")):
            match = DELAY_LINE.match(line)
            if not match:
                raise ValueError(f"{path}:{number}: unparsed port delay: {line}")
            kind, value, clock, flags, port = match.groups()
            flag_set = set(re.findall(r"(-\w+)", re.sub(r"\[get_pins[^\]]*\]", "", flags)))
            if "-min" in flag_set and "-max" not in flag_set:
                continue
            late.setdefault((kind, port, clock), []).append(float(value))
    return periods, late


def check(timing_dir, def_path, clock, share):
    """Check every mode and corner under a timing folder; return the failures."""
    ports = budgeted(ports_of(def_path))
    if not ports:
        return [f"{def_path}: no raster or ticket port"]
    sdcs = sorted(pathlib.Path(timing_dir).glob("*/*/effective.sdc"))
    if not sdcs:
        return [f"{timing_dir}: no mode/corner/effective.sdc"]
    failures = []
    for sdc in sdcs:
        mode, corner = sdc.parent.parent.name, sdc.parent.name
        periods, late = read_sdc(sdc)
        if clock not in periods:
            failures.append(f"{mode} {corner}: no clock {clock}")
            continue
        bound = share * periods[clock]
        worst = None
        for port, kind in ports:
            values = late.get((kind, port, clock))
            if not values:
                failures.append(f"{mode} {corner}: {port} has no late {kind} delay on {clock}")
                continue
            value = min(values)
            if worst is None or value < worst[0]:
                worst = (value, port)
            if value < bound - 5e-7:
                failures.append(f"{mode} {corner}: {port} late {kind} delay {value * 1e3:.1f} ps, "
                                f"below {share:.0%} of {clock} ({bound * 1e3:.1f} ps)")
        if worst:
            print(f"eco budgets: {mode} {corner}: {len(ports)} ports, least late delay "
                  f"{worst[0] * 1e3:.1f} ps at {worst[1]}, bound {bound * 1e3:.1f} ps")
    return failures


def selftest():
    """Show that a short budget, a missing port and an unparsed line each fail."""
    cases = pathlib.Path(__file__).resolve().parent.parent / "tests/cases/eco_budgets"
    expected = {"good": True, "short": False, "missing": False, "unparsed": False}
    status = 0
    for case, passes in expected.items():
        with tempfile.TemporaryDirectory() as work:
            folder = pathlib.Path(work) / "func" / "SS"
            folder.mkdir(parents=True)
            (folder / "effective.sdc").write_text((cases / f"{case}.sdc").read_text())
            try:
                failures = check(work, cases / "ports.def", "clk", 0.5)
            except ValueError as error:
                failures = [str(error)]
        verdict = not failures
        for failure in failures:
            print(f"  {case}: {failure}")
        print(f"eco budgets selftest: {case} {'passes' if verdict else 'fails'}, "
              f"expected to {'pass' if passes else 'fail'}")
        if verdict != passes:
            status = 1
    return status


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--timing", help="sign-off's timing folder of the ECO run")
    parser.add_argument("--def", dest="def_path", help="routed DEF that gives the ports")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--share", type=float, default=0.5)
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    if args.selftest:
        return selftest()
    if not args.timing or not args.def_path:
        parser.error("--timing and --def are needed")
    try:
        failures = check(args.timing, args.def_path, args.clock, args.share)
    except (OSError, ValueError) as error:
        failures = [str(error)]
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"eco budgets: {'FAIL' if failures else 'PASS'}, {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
