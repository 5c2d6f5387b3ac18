#!/bin/bash
# Continuous integration steps

set -u
cd "$(dirname "$0")/.."

# Run the Yosys steps of the sign-off command on one thread
# Its multithreaded opt_clean is not repeatable under load: in run signoff-9
# the reading of the grade top's RTL for the mutant check removed 134 more
# cells than nine reads of the same script by hand (the tracker's free pick
# among them), and every bench run then failed on that netlist; in run
# signoff-8 the same step stalled in opt_clean for 15 minutes. No check is
# changed by this, only the thread count of the tool that it runs.
export YOSYS_MAX_THREADS=1

out=build/ci
mkdir -p $out
rm -f $out/*.result $out/steps.txt

# Run one step, log it and keep its verdict in NAME.result
# Steps run side by side, so each one writes its verdict to a file of its own,
# and the count is taken from these files at the end.
step() {
  local name=$1
  shift
  local log=$out/$name.log
  local result=$out/$name.result
  local start=$SECONDS
  echo "$name" >> $out/steps.txt
  echo "failed, did not finish" > "$result"
  echo "== $name: $*"
  if "$@" > "$log" 2>&1; then
    echo "passed" > "$result"
    echo "-- $name passed in $((SECONDS - start)) s"
  else
    echo "failed" > "$result"
    printf '%s\n' "-- $name FAILED in $((SECONDS - start)) s, last lines of $log:" \
      "$(tail -n 15 "$log" | sed 's/^/   /')"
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

# Lower the priority of the calling lane
# The mutant proofs of the top and the tracker are single processes that set
# the length of the whole run, so the layout and self-test lanes yield to them.
background_lane() {
  renice -n 10 -p $BASHPID > /dev/null
}

# Locked limits, design descriptions, the testbench on RTL, its coverage and mutants
# make signoff judges the goals on the layouts.
items=lock,design,bench,coverage,mutants
step signoff-cuyo_rou verdict '^SIGNOFF (PASS|OPEN|PARTIAL)' \
  signoff run signoff/cuyo_rou.toml --only $items --out $out/cuyo_rou -j 10 &
step signoff-slot_tracker verdict '^SIGNOFF (PASS|OPEN|PARTIAL)' \
  signoff run signoff/slot_tracker.toml --only $items --out $out/slot_tracker -j 5 &
step signoff-epoch_bank verdict '^SIGNOFF (PASS|OPEN|PARTIAL)' \
  signoff run signoff/epoch_bank.toml --only $items --out $out/epoch_bank -j 3 &

# Stepping A1, the 1 GHz speed grade, which runs A1's RTL and testbench, and
# stepping B0: patched sources, locked limits, design descriptions and the
# testbench at each configuration's clock, in three lanes. Each run takes
# about a minute at 2 threads, so the lanes end near the top's mutant proofs.
# Their mutants are left to make signoff.
(
  background_lane
  step a1-src make a1-src
  step b0-src make b0-src
  for configs in "cuyo_rou_a1 cuyo_rou_eco_a1" "epoch_bank_1ghz slot_tracker_1ghz cuyo_rou_1ghz" \
    "epoch_bank_b0 slot_tracker_b0 cuyo_rou_b0"; do
    (
      for config in $configs; do
        step signoff-$config verdict '^SIGNOFF (PASS|OPEN|PARTIAL)' \
          signoff run signoff/$config.toml --only lock,design,bench --out $out/$config -j 2
      done
    ) &
  done
  wait
) &

# Reference model and the checks on their broken cases
(
  background_lane
  step model python3 model/test_rou_model.py
  step selftest-floorplan python3 scripts/check_floorplan.py --selftest
  step selftest-targets python3 scripts/check_targets.py selftest
  step selftest-flat-clock python3 scripts/check_flat_clock.py --selftest
  step selftest-view-corners python3 scripts/view_corners.py --selftest
  step selftest-scan make scan-selftest
  step selftest-flat-timing python3 scripts/flat_timing.py --selftest
  step selftest-eco-budgets python3 scripts/check_eco_budgets.py --selftest
) &

# Epoch bank through placement, its netlist against the RTL, and its views
(
  background_lane
  step flow-epoch_bank make ci-flow
  step equiv-epoch_bank make equiv-epoch_bank
  step views-epoch_bank make views-epoch_bank
) &
bank_lane=$!

# Tracker views, which also place the tracker
(
  background_lane
  step views-slot_tracker make views-slot_tracker
) &
tracker_lane=$!

# Top synthesis on both partition views
wait $bank_lane $tracker_lane
background_lane
step synth-cuyo_rou make synth-cuyo_rou

# Constraints and taps before routing
# The partitions are judged on the DEFs that CI placed, the top on its
# synthesized netlist.
for level in epoch_bank slot_tracker; do
  step early-$level verdict '^SIGNOFF PARTIAL' \
    signoff run signoff/$level.toml --early build/$level/results/3_place.def --out $out/$level.early -j 4 &
done
step early-cuyo_rou verdict '^SIGNOFF PARTIAL' \
  signoff run signoff/cuyo_rou.toml --early build/cuyo_rou/results/1_synth.v --out $out/cuyo_rou.early -j 4 &

# Floorplan and scan targets of the placed partitions
for level in epoch_bank slot_tracker; do
  step floorplan-$level python3 scripts/check_floorplan.py --level $level \
    --def build/$level/results/3_place.def --settings flow/common/platform.mk flow/$level/config.mk &
done

# Count the verdicts
wait
passed=0
failed=0
failures=()
while read -r name; do
  if [ "$(cat $out/$name.result)" = passed ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
done < $out/steps.txt

if [ ${#failures[@]} -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed" | tee $out/summary.txt
[ $failed -eq 0 ]
