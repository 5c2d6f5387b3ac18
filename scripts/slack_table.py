#!/usr/bin/env python3
# Slack table of two sign-off reports

import argparse
import json
import re
import sys

ITEM = re.compile(r"^(-?[\d.e+-]+) ns \(at least [^)]*\), (.*)$")


def slacks(path):
    report = json.load(open(path))
    try:
        items = report["checks"]["slack"]["items"]
    except (KeyError, TypeError):
        sys.exit(f"slack table: {path} has no slack items")
    found = {}
    for item in items:
        kind, _, rest = item["name"].partition("/")
        if kind not in ("setup", "hold"):
            continue
        match = ITEM.match(item["text"])
        if not match:
            sys.exit(f"slack table: cannot read {item['name']} of {path}: {item['text']}")
        found[(kind, rest)] = (float(match[1]) * 1000, match[2])
    if not found:
        sys.exit(f"slack table: {path} gives no setup or hold slack")
    return report.get("name", path), found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", metavar="BEFORE,AFTER",
                        help="two report.json files, parted by a comma")
    arguments = parser.parse_args()
    for pair in arguments.reports:
        before, _, after = pair.partition(",")
        if not after:
            sys.exit(f"slack table: {pair} is not BEFORE,AFTER")
        name_before, old = slacks(before)
        name_after, new = slacks(after)
        print(f"{name_before} and {name_after}\n")
        print(".. list-table::\n   :header-rows: 1\n   :widths: 14 12 12 62\n")
        print(f"   * - check\n     - {name_before} (ps)\n     - {name_after} (ps)\n     - path of {name_after}")
        for key in sorted(new, key=lambda key: (key[0] != "setup", key[1])):
            value, path = new[key]
            previous = f"{old[key][0]:+.1f}" if key in old else "-"
            print(f"   * - {key[0]} {key[1]}\n     - {previous}\n     - {value:+.1f}\n     - {path}")
        print()


if __name__ == "__main__":
    main()
