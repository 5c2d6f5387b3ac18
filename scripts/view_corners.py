#!/usr/bin/env python3
# Corner order of a partition's timing views

import argparse
import re
import shutil
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "view_corners"
CORNERS = ("SS", "TT", "FF")
DELAY_TYPES = {"rising_edge", "falling_edge", "combinational", "combinational_rise", "combinational_fall",
               "min_clock_tree_path", "max_clock_tree_path"}
DELAY_TABLES = {"cell_rise", "cell_fall"}

GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*(.*?)\s*;\s*$')
COMPLEX = re.compile(r'^\s*(\w+)\s*\((.*)\)\s*;\s*$')
VALUES_START = re.compile(r'^\s*values\s*\((.*)$')


class ParseError(ValueError):
    pass


def read_arcs(path):
    """Return {(pin, related pin, timing type, early or late, table): mean} of one view."""
    text = Path(path).read_text()
    arcs = {}
    stack = []
    timing = None
    table = None
    values = None
    lines = text.splitlines()
    number = 0
    in_comment = False
    while number < len(lines):
        line = lines[number]
        number += 1
        where = f"{path}:{number}"
        if in_comment:
            if "*/" in line:
                in_comment = False
                line = line.split("*/", 1)[1]
            else:
                continue
        line = re.sub(r"/\*.*?\*/", "", line)
        if "/*" in line:
            in_comment = True
            line = line.split("/*", 1)[0]
        if values is not None:
            values += line.strip()
            if values.endswith(");"):
                finish_values(values, arcs, stack, timing, table, where)
                values = None
            continue
        body = line.strip()
        if not body:
            continue
        if body == "}":
            if not stack:
                raise ParseError(f"{where}: a brace closes no group")
            name, _ = stack.pop()
            if name == "timing":
                timing = None
            elif table is not None and name == table:
                table = None
            continue
        match = GROUP.match(line)
        if match:
            name, argument = match.groups()
            stack.append((name, argument))
            if name == "timing":
                timing = {"related_pin": "-", "timing_type": "combinational", "early": False}
            elif timing is not None and name in DELAY_TABLES:
                table = name
            continue
        match = VALUES_START.match(line)
        if match:
            values = match.group(1).strip()
            if values.endswith(");"):
                finish_values(values, arcs, stack, timing, table, where)
                values = None
            continue
        match = ATTRIBUTE.match(line)
        if match:
            key, value = match.groups()
            if timing is not None and len(stack) and stack[-1][0] == "timing":
                if key == "related_pin":
                    timing["related_pin"] = value.strip('"')
                elif key == "timing_type":
                    timing["timing_type"] = value
                elif key == "sdf_cond":
                    timing["early"] = True
            continue
        if COMPLEX.match(line):
            continue
        raise ParseError(f"{where}: unread line: {body[:60]}")
    if stack:
        raise ParseError(f"{path}: {len(stack)} groups are not closed")
    return arcs


def finish_values(values, arcs, stack, timing, table, where):
    if timing is None or table is None:
        return
    if timing["timing_type"] not in DELAY_TYPES:
        return
    pins = [argument for name, argument in stack if name == "pin"]
    if not pins:
        raise ParseError(f"{where}: a timing table outside a pin")
    numbers = [float(item) for item in re.findall(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", values)]
    if not numbers:
        raise ParseError(f"{where}: a table without numbers")
    key = (pins[-1], timing["related_pin"], timing["timing_type"], "early" if timing["early"] else "late", table)
    if key in arcs:
        raise ParseError(f"{where}: arc {key} appears twice")
    arcs[key] = sum(numbers) / len(numbers)


def judge(level, views):
    """Compare the three views; return the list of failures, printing each item."""
    failures = []
    arcs = {corner: read_arcs(views[corner]) for corner in CORNERS}
    for corner in CORNERS:
        print(f"view corners: {level} {corner}: {len(arcs[corner])} delay arcs read from {views[corner]}", flush=True)
    keys = set(arcs["SS"])
    if not keys:
        failures.append(f"{level}: no delay arc read from the SS view")
    for corner in CORNERS[1:]:
        missing = keys.symmetric_difference(arcs[corner])
        if missing:
            failures.append(f"{level}: {len(missing)} arcs are not in both SS and {corner}, such as {sorted(missing)[0]}")
    worst = {}
    for key in sorted(keys):
        if not all(key in arcs[corner] for corner in CORNERS):
            continue
        # Require each faster corner to be faster by the table mean. A view
        # written with several corners loaded can carry the slow delays in its
        # fast view, which hides hold misses at the top.
        slow, typical, fast = (arcs[corner][key] for corner in CORNERS)
        for pair, ratio in (("TT/SS", typical / slow if slow else float("inf")),
                            ("FF/TT", fast / typical if typical else float("inf"))):
            if pair not in worst or ratio > worst[pair][0]:
                worst[pair] = (ratio, key)
        if not (fast < typical < slow):
            failures.append(f"{level}: arc {'/'.join(key)} is not faster at each faster corner: "
                            f"SS {slow:.2f}, TT {typical:.2f}, FF {fast:.2f} ps")
    for pair, (ratio, key) in sorted(worst.items()):
        print(f"view corners: {level} highest {pair} ratio {ratio:.3f} on {'/'.join(key)}")
    return failures


def views_of(folder, level):
    return {corner: Path(folder) / f"{level}_{corner}.lib" for corner in CORNERS}


def selftest():
    """The good case passes, and a fast view that holds the slow delays fails."""
    good = judge("case", views_of(CASES, "case"))
    results = [("good views pass", not good)]
    with tempfile.TemporaryDirectory() as folder:
        for corner in CORNERS:
            shutil.copy(CASES / f"case_{corner}.lib", Path(folder) / f"case_{corner}.lib")
        shutil.copy(CASES / "case_SS.lib", Path(folder) / "case_FF.lib")
        bad = judge("case", views_of(folder, "case"))
        results.append(("a fast view with slow delays fails", bool(bad)))
        text = (CASES / "case_TT.lib").read_text().replace("timing_type : rising_edge;", "timing_type rising_edge", 1)
        (Path(folder) / "case_TT.lib").write_text(text)
        shutil.copy(CASES / "case_FF.lib", Path(folder) / "case_FF.lib")
        try:
            judge("case", views_of(folder, "case"))
            results.append(("an unread line stops the check", False))
        except ParseError as error:
            print(f"view corners: stopped as it must: {error}")
            results.append(("an unread line stops the check", True))
    for name, good in results:
        print(f"self-test: {name}: {'yes' if good else 'NO'}")
    passed = all(good for _, good in results)
    print("SELFTEST PASS" if passed else "SELFTEST FAIL")
    return 0 if passed else 1


def main():
    parser = argparse.ArgumentParser(description="Check that a partition's timing views are faster at each faster corner.")
    parser.add_argument("--level", action="append", default=[], help="LEVEL=FOLDER holding LEVEL_SS.lib, _TT.lib and _FF.lib")
    parser.add_argument("--selftest", action="store_true", help="run the cases in tests/cases/view_corners")
    arguments = parser.parse_args()
    try:
        if arguments.selftest:
            return selftest()
        if not arguments.level:
            parser.error("--level is needed")
        failures = []
        for entry in arguments.level:
            level, folder = entry.split("=", 1)
            views = views_of(folder, level)
            for path in views.values():
                if not path.is_file():
                    raise FileNotFoundError(f"{path} does not exist")
            failures += judge(f"{level} ({folder})", views)
    except (OSError, ParseError, ValueError) as error:
        print(f"VIEW CORNERS FAIL: the check could not run: {error}")
        return 2
    for failure in failures[:20]:
        print(f"FAIL {failure}")
    if len(failures) > 20:
        print(f"FAIL and {len(failures) - 20} more")
    print(f"VIEW CORNERS {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
