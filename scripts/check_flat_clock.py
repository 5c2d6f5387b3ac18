#!/usr/bin/env python3
# Flat clock insertion check

import argparse
import glob
import os
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "targets" / "slow_tree"
LIB_DIR = "/opt/orfs/flow/platforms/asap7/lib/NLDM"

# Insertion delay limit at SS, and the skew between partitions that the port
# budgets allow
INSERTION_PS = 595.0
PARTITION_SKEW_PS = 100.0


def slow_libraries():
    found = []
    for flavour in ("RVT", "LVT", "SLVT"):
        found += sorted(glob.glob(f"{LIB_DIR}/asap7sc7p5t_*_{flavour}_SS_nldm_*.lib*"))
    found.append(f"{LIB_DIR}/fakeregfile_128x64.lib")
    return found


def run_timer(top, netlists, spefs, sdc, clock, folder):
    arrivals = folder / "arrivals.txt"
    environment = dict(os.environ)
    environment.update({
        "FLAT_LIBS": " ".join(slow_libraries()),
        "FLAT_NETLISTS": " ".join(str(path) for path in netlists),
        "FLAT_SPEFS": " ".join(f"{instance} {path}" for instance, path in spefs),
        "FLAT_TOP": top, "FLAT_SDC": str(sdc), "FLAT_CLOCK": clock, "FLAT_OUT": str(arrivals),
    })
    for path in [*netlists, *(path for _, path in spefs), sdc]:
        if not Path(path).is_file():
            raise FileNotFoundError(f"{path} does not exist")
    print(f"flat clock: timing {top} from {len(netlists)} netlists and {len(spefs)} parasitics files", flush=True)
    log = folder / "sta.log"
    with open(log, "w") as stream:
        done = subprocess.run(["sta", "-no_splash", "-exit", str(ROOT / "scripts" / "flat_clock.tcl")],
                              stdout=stream, stderr=subprocess.STDOUT, env=environment, cwd=ROOT, timeout=3600)
    if done.returncode or not arrivals.is_file():
        raise RuntimeError(f"the timer failed; see {log}")
    return arrivals.read_text().splitlines()


def judge(lines, partitions):
    failed = []

    def item(name, good, text):
        print(f"{'pass' if good else 'FAIL'} {name}: {text}", flush=True)
        if not good:
            failed.append(name)

    units = [float(line.split()[1]) for line in lines if line.startswith("unit ")]
    if len(units) != 1:
        item("clock/read", False, "the timer wrote no time unit")
        return failed
    scale = units[0] * 1e12
    unread = [line.split()[1] for line in lines if line.startswith("unread")]
    arrivals = {words[1]: scale * float(words[3]) for words in (line.split() for line in lines) if words[0] == "arrival"}
    item("clock/read", not unread and bool(arrivals), f"{len(arrivals)} clock pins read, {len(unread)} unread" +
         (f", first {unread[0]}" if unread else ""))
    if not arrivals:
        return failed

    # Insertion delay and skew over every clock pin
    latest = max(arrivals, key=arrivals.get)
    earliest = min(arrivals, key=arrivals.get)
    item("clock/insertion", arrivals[latest] <= INSERTION_PS,
         f"{arrivals[latest]:.1f} ps at {latest} (at most {INSERTION_PS:g} ps)")
    print(f"note clock/skew: {arrivals[latest] - arrivals[earliest]:.1f} ps, from {arrivals[earliest]:.1f} ps "
          f"at {earliest}", flush=True)

    # Mean arrival of each partition against the others
    means = {}
    for name in partitions:
        own = [value for pin, value in arrivals.items() if pin.startswith(name + "/")]
        if not own:
            item(f"clock/partition/{name}", False, "no clock pins found")
            continue
        means[name] = sum(own) / len(own)
    top = [value for pin, value in arrivals.items() if not any(pin.startswith(name + "/") for name in partitions)]
    if top:
        means["top"] = sum(top) / len(top)
    for name, value in sorted(means.items()):
        print(f"note clock/mean/{name}: {value:.1f} ps", flush=True)
    if len(means) > 1:
        spread = max(means.values()) - min(means.values())
        item("clock/partition_skew", spread <= PARTITION_SKEW_PS,
             f"mean arrivals of the levels spread {spread:.1f} ps (at most {PARTITION_SKEW_PS:g} ps)")
    return failed


def selftest():
    print("self-test: a clock behind 40 buffers must fail", flush=True)
    with tempfile.TemporaryDirectory() as folder:
        lines = run_timer("slow_tree", [CASES / "slow_tree.v"], [], CASES / "slow_tree.sdc", "clk", Path(folder))
    failed = judge(lines, [])
    caught = "clock/insertion" in failed
    print(f"self-test: clock/insertion {'failed as it must' if caught else 'was NOT caught'}")
    print("SELFTEST PASS" if caught else "SELFTEST FAIL")
    return 0 if caught else 1


def main():
    parser = argparse.ArgumentParser(description="Time the clock tree flat across the levels at SS.")
    parser.add_argument("--top", default="cuyo_rou")
    parser.add_argument("--netlist", nargs="+", help="final netlists of the partitions and then the top")
    parser.add_argument("--spef", nargs="+", default=[], help="INSTANCE=FILE for each partition copy, and TOP=FILE for the top")
    parser.add_argument("--sdc", default="constraints/cuyo_rou.sdc")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--partitions", nargs="*", default=["u_bank0", "u_bank1", "u_bank2", "u_bank3", "u_slot_tracker"])
    parser.add_argument("--out", default="build/flat_clock")
    parser.add_argument("--selftest", action="store_true", help="time a broken case in tests/cases and expect a failure")
    arguments = parser.parse_args()
    try:
        if arguments.selftest:
            return selftest()
        if not arguments.netlist or not arguments.spef:
            parser.error("--netlist and --spef are needed")
        spefs = [tuple(entry.split("=", 1)) for entry in arguments.spef]
        if arguments.top not in {instance for instance, _ in spefs}:
            parser.error(f"--spef needs {arguments.top}=FILE for the top's own parasitics")
        spefs = [("-" if instance == arguments.top else instance, path) for instance, path in spefs]
        missing = [name for name in arguments.partitions if name not in {instance for instance, _ in spefs}]
        if missing:
            parser.error(f"--spef has no parasitics for {' '.join(missing)}")
        folder = ROOT / arguments.out
        folder.mkdir(parents=True, exist_ok=True)
        lines = run_timer(arguments.top, arguments.netlist, spefs, arguments.sdc, arguments.clock, folder)
        failed = judge(lines, arguments.partitions)
    except (OSError, RuntimeError, ValueError, subprocess.TimeoutExpired) as error:
        print(f"FLAT CLOCK FAIL: the check could not run: {error}")
        return 2
    print(f"FLAT CLOCK {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
