#!/usr/bin/env python3
"""Level figures of two sign-off runs side by side"""

import argparse
import json
import re
import sys
from pathlib import Path

POWER = [
    ("power, total (mW)", "power_mw"),
    ("macros: register files, or at a top its partitions (mW)", "macro_power_mw"),
    ("registers (mW)", "sequential_power_mw"),
    ("clock network (mW)", "clock_power_mw"),
    ("combinational (mW)", "combinational_power_mw"),
    ("leakage (mW)", "leakage_power_mw"),
]
AREA = [
    ("cell area (um2)", "cell_area_um2"),
    ("utilization (%)", "utilisation_pct"),
    ("die area (um2)", "die_area_um2"),
    ("static drop, worst rail (%)", "ir_drop_pct"),
    ("clock-pin slew at TT (ps)", "clock_slew_ps"),
]


def figures(folder, config):
    path = Path(folder) / config / "report.json"
    if not path.is_file():
        sys.exit(f"compare: no report {path}")
    report = json.loads(path.read_text())
    values = {}
    for name, value in report["figures"].items():
        values[name] = value["value"] if isinstance(value, dict) else value
    return report, values


# Count the gates and the flops that each gate clocks, through clock buffers
def gated_flops(netlist):
    if not netlist.is_file():
        return None
    text = netlist.read_text()
    cells = re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M)
    sinks = {}
    outputs = {}
    for master, name, pins in cells:
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins):
            net = net.strip()
            if pin in ("CLK", "A"):
                sinks.setdefault(net, []).append((master, name))
            if pin in ("GCLK", "Y"):
                outputs[name] = net
    gates = [(master, name) for master, name, _ in cells if master.startswith("ICG") and not master.startswith("ICGx1")]
    flops = 0
    for master, name in gates:
        stack = [outputs.get(name)]
        while stack:
            net = stack.pop()
            for sink_master, sink in sinks.get(net, []):
                if sink_master.startswith(("DFF", "SDF")):
                    flops += 1
                elif sink_master.startswith(("BUF", "CKINV", "INV")) and sink in outputs:
                    stack.append(outputs[sink])
    return len(gates), flops


def row(label, before, after, scale=1.0, digits=2, sign=False):
    def cell(value):
        if value is None:
            return "-"
        text = f"{value * scale:+.{digits}f}" if sign else f"{value * scale:,.{digits}f}"
        return text
    return f"   * - {label}\n     - {cell(before)}\n     - {cell(after)}\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="sign-off output folder of the earlier run")
    parser.add_argument("--after", required=True, help="sign-off output folder of the later run")
    parser.add_argument("--title", nargs=2, default=["release 1.2", "B0"], help="column titles")
    parser.add_argument("pairs", nargs="+", metavar="BEFORE:AFTER", help="configuration names")
    args = parser.parse_args()

    for pair in args.pairs:
        before_name, after_name = pair.split(":")
        print(f"compare: {before_name} against {after_name}", file=sys.stderr)
        _, before = figures(args.before, before_name)
        _, after = figures(args.after, after_name)
        print(f"``{after_name}`` against ``{before_name}``\n")
        print(".. list-table::\n   :header-rows: 1\n   :widths: 44 28 28\n")
        print(f"   * - figure\n     - {args.title[0]}\n     - {args.title[1]}")
        out = ""
        for label, key in POWER:
            out += row(label, before.get(key), after.get(key), digits=2)
        for label, key in AREA:
            out += row(label, before.get(key), after.get(key), digits=1 if "pct" not in key else 3)
        for mode in ("func", "shift"):
            for corner in ("SS", "TT", "FF"):
                for kind in ("setup", "hold"):
                    key = f"{kind}_slack_{mode}_{corner}_ns"
                    out += row(f"{kind} slack, {mode} at {corner} (ps)", before.get(key), after.get(key),
                               scale=1000.0, digits=1, sign=True)
        counts = []
        for folder, name in ((args.before, before_name), (args.after, after_name)):
            counts.append(gated_flops(Path(folder) / name / "layout" / "final.v"))
        out += row("clock gates beside the register files", *(c[0] if c else None for c in counts), digits=0)
        out += row("flops behind them", *(c[1] if c else None for c in counts), digits=0)
        print(out)


if __name__ == "__main__":
    main()
