#!/usr/bin/env python3
# Partition power from sign-off reports

import json
import sys
from pathlib import Path


# Print each partition's name and its run's power in mW, for the top's IR drop
def main(paths):
    words = []
    for path in paths:
        data = json.loads(Path(path).read_text())
        name = data.get("top") or data.get("name")
        figure = data.get("figures", {}).get("power_mw")
        value = figure.get("value") if isinstance(figure, dict) else figure
        if not name or not isinstance(value, (int, float)) or value <= 0:
            sys.exit(f"partition power: {path} has no power figure")
        words += [name, f"{value:.4f}"]
    print(" ".join(words))


if __name__ == "__main__":
    if len(sys.argv) < 2:
        sys.exit("usage: partition_power.py REPORT.json ...")
    main(sys.argv[1:])
