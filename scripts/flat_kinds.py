#!/usr/bin/env python3
# Flat setup paths by kind

import argparse
import re
import sys
from collections import defaultdict

PARTITION = re.compile(r"^(u_bank\d+|u_slot_tracker)/")
MACRO = re.compile(r"\.u_macro/")


def level(name):
    match = PARTITION.match(name)
    if match:
        return "bank" if match[1].startswith("u_bank") else "tracker"
    return "port" if "/" not in name else "top"


def kinds(start, end):
    found = []
    # Tracker paths named in the speed grade's plan
    if start.startswith("u_slot_tracker/u_state.free[") and end.startswith("u_slot_tracker/queue_slot["):
        found.append("tracker: free pick into queue_slot")
    if start.startswith("u_slot_tracker/release_slot["):
        found.append("tracker: release pick, from release_slot")
    if MACRO.search(start):
        found.append("register file to logic")
    if MACRO.search(end):
        found.append("logic to register file")
    source, sink = level(start), level(end)
    if source == "port" or sink == "port":
        found.append("top ports")
    elif source == sink:
        found.append(f"inside {'the top' if source == 'top' else 'a ' + source}")
    elif "top" in (source, sink):
        found.append(f"{source} to {sink}, across a channel")
    else:
        found.append(f"{source} to {sink}, partition to partition")
    return found


def main():
    parser = argparse.ArgumentParser(description="Sort the paths of a flat timing summary by kind.")
    parser.add_argument("summary", help="MODE_CORNER.txt of flat_timing.py")
    arguments = parser.parse_args()
    lines = open(arguments.summary).read().splitlines()
    if lines[-1:] != ["done"]:
        sys.exit(f"flat kinds: {arguments.summary} is not a complete summary")
    units = [line.split() for line in lines if line.startswith("unit ")]
    if len(units) != 1 or len(units[0]) != 2 or abs(float(units[0][1]) / 1e-12 - 1) > 1e-3:
        sys.exit(f"flat kinds: {arguments.summary} does not give its time unit as 1 ps")
    paths = []
    for line in lines:
        if line.startswith("path "):
            words = line.split()
            if len(words) != 5:
                sys.exit(f"flat kinds: cannot read the line: {line}")
            paths.append((float(words[1]), words[3], words[4]))
    if not paths:
        sys.exit(f"flat kinds: {arguments.summary} lists no path")
    table = defaultdict(list)
    for slack, start, end in paths:
        for kind in kinds(start, end):
            table[kind].append((slack, start, end))
    # Print the listed range first. The summary holds only each endpoint's
    # worst path, so a kind that is missing has more slack than this.
    least = max(slack for slack, _, _ in paths)
    print(f"{len(paths)} endpoints listed, slack up to {least:+.1f} ps; a kind not listed has more slack")
    print(f"{'kind':44} {'endpoints':>9} {'failing':>8} {'worst ps':>9}  worst path")
    for kind, rows in sorted(table.items(), key=lambda item: min(row[0] for row in item[1])):
        rows.sort()
        failing = sum(1 for row in rows if row[0] < 0)
        print(f"{kind:44} {len(rows):9d} {failing:8d} {rows[0][0]:+9.1f}  {rows[0][1]} -> {rows[0][2]}")


if __name__ == "__main__":
    main()
