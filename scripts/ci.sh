#!/bin/bash
# Continuous integration steps

set -u
cd "$(dirname "$0")/.."

levels="epoch_bank slot_tracker cuyo_rou"
out=build/ci
cores=12
mkdir -p $out

passed=0
failed=0
failures=()

# Run one step, log it and count its verdict
step() {
  local name=$1
  shift
  local log=$out/$name.log
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "-- $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "-- $name FAILED in $((SECONDS - start)) s, last lines of $log:"
    tail -n 15 "$log" | sed 's/^/   /'
  fi
}

# Run a command whose last line must match a pattern
verdict() {
  local pattern=$1
  shift
  local copy
  copy=$(mktemp)
  "$@" | tee "$copy"
  local status=${PIPESTATUS[0]}
  local last
  last=$(tail -n 1 "$copy")
  rm -f "$copy"
  [ "$status" -eq 0 ] && [[ $last =~ $pattern ]]
}

# Locked limits, design descriptions, the testbench on RTL, its coverage,
# mutants and figures
for level in $levels; do
  step signoff-$level verdict '^SIGNOFF (PASS|OPEN|PARTIAL)' \
    signoff run signoff/$level.toml --only lock,design,bench,coverage,mutants,goals --out $out/$level -j $cores
done

# Reference model
step model python3 model/test_rou_model.py

# Epoch bank through placement, and its netlist against the RTL
step flow-epoch_bank make ci-flow
step equiv-epoch_bank make equiv-epoch_bank

# Partition views for the top, which also place the tracker
step views-epoch_bank make views-epoch_bank
step views-slot_tracker make views-slot_tracker
step synth-cuyo_rou make synth-cuyo_rou

# Constraints and taps before routing
# The partitions are judged on the DEFs that CI placed, the top on its
# synthesized netlist.
for level in epoch_bank slot_tracker; do
  step early-$level verdict '^SIGNOFF PARTIAL' \
    signoff run signoff/$level.toml --early build/$level/results/3_place.def --out $out/$level.early -j $cores
done
step early-cuyo_rou verdict '^SIGNOFF PARTIAL' \
  signoff run signoff/cuyo_rou.toml --early build/cuyo_rou/results/1_synth.v --out $out/cuyo_rou.early -j $cores

# Floorplan and scan targets of the placed partitions
for level in epoch_bank slot_tracker; do
  step floorplan-$level python3 scripts/check_floorplan.py --level $level \
    --def build/$level/results/3_place.def --settings flow/common/platform.mk flow/$level/config.mk
done

# Own checks on their broken cases
step selftest-floorplan python3 scripts/check_floorplan.py --selftest
step selftest-targets python3 scripts/check_targets.py selftest
step selftest-flat-clock python3 scripts/check_flat_clock.py --selftest
step selftest-scan make scan-selftest
step selftest-flat-timing python3 scripts/flat_timing.py --selftest

if [ ${#failures[@]} -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed" | tee $out/summary.txt
[ $failed -eq 0 ]
