#!/bin/bash
# Whole sign-off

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

out=${SIGNOFF_OUT:-build/signoff}
jobs=${SIGNOFF_JOBS:-8}
# With SIGNOFF_RECORD=1 each sign-off run writes its figures to runs/signoff.csv
record=()
if [ "${SIGNOFF_RECORD:-}" = 1 ]; then
  record=(--record)
fi
logs=$out/logs
table=$out/summary.txt
submake="${MAKE:-make} --no-print-directory"
mkdir -p "$logs"
: > "$table"

# Run one item, log it and add its verdict to the table
# An item whose needs have not all passed is not run. A sign-off item passes
# only on SIGNOFF PASS, so an open item fails it too.
item() {
  local name=$1 needs=$2
  shift 2
  local log=$logs/$name.log start=$SECONDS need verdict status minutes
  for need in $needs; do
    if ! grep -q "^$need pass" "$table"; then
      echo "-- $name not run, because $need did not pass"
      echo "$name FAIL 0 not run, $need did not pass" >> "$table"
      return
    fi
  done
  echo "== $name: $* (log $log)"
  "$@" > "$log" 2>&1
  status=$?
  if [ $status -eq 0 ]; then verdict=pass; else verdict=FAIL; fi
  if [[ $name == signoff-* ]]; then
    verdict=$(tail -n 1 "$log" | sed -n 's/^SIGNOFF \([A-Z]*\).*/\1/p')
    if [ "$verdict" = PASS ]; then verdict=pass; else verdict=${verdict:-FAIL}; fi
  fi
  minutes=$(( (SECONDS - start + 30) / 60 ))
  echo "$name $verdict $minutes exit $status" >> "$table"
  echo "-- $name: $verdict in $minutes min"
  if [ "$verdict" != pass ]; then
    tail -n 5 "$log" | sed 's/^/   /'
  fi
}

# Build both partitions side by side, each at its own pinned thread count
item build-epoch_bank "" $submake final-epoch_bank gds-epoch_bank views-epoch_bank &
item build-slot_tracker "" $submake final-slot_tracker gds-slot_tracker views-slot_tracker &
wait

# Build the top, the ECO revision and stepping A1 of both
# A1's synthesis reads the partitions' views, and its metal-only change
# starts from each revision's final database.
item build-cuyo_rou "build-epoch_bank build-slot_tracker" $submake final-cuyo_rou gds-cuyo_rou
item build-cuyo_rou_eco build-cuyo_rou $submake eco-cuyo_rou
item a1-src "" $submake a1-src
item synth-a1 "a1-src build-epoch_bank build-slot_tracker" $submake synth-a1
item build-cuyo_rou_a1 build-cuyo_rou $submake a1-cuyo_rou
item build-cuyo_rou_eco_a1 build-cuyo_rou_eco $submake a1-cuyo_rou_eco

# Build the 1 GHz speed grade: its partitions side by side, each on 6 threads,
# then its top. Each takes its pins from release 1.2's layout of its level,
# and the top takes A1's RTL and the grade's partitions.
item build-epoch_bank_1ghz build-epoch_bank $submake grade-epoch_bank &
item build-slot_tracker_1ghz build-slot_tracker $submake grade-slot_tracker &
wait
item build-cuyo_rou_1ghz "a1-src build-cuyo_rou_a1 build-epoch_bank_1ghz build-slot_tracker_1ghz" \
  $submake grade-cuyo_rou

# Build stepping B0: its patched RTL, its partitions side by side, each on 6
# threads, then its top. The bank's outline is derived again, the tracker
# takes its pins from release 1.2's layout, and the top is rebuilt around
# them.
item b0-src a1-src $submake b0-src
item build-epoch_bank_b0 b0-src $submake b0-epoch_bank &
item build-slot_tracker_b0 "b0-src build-slot_tracker" $submake b0-slot_tracker &
wait
item build-cuyo_rou_b0 "build-cuyo_rou_a1 build-epoch_bank_b0 build-slot_tracker_b0" $submake b0-cuyo_rou

# Run the checks that need only the builds, beside the sign-off runs
# These take one to three threads each and yield to the sign-off runs, which
# hold 8 threads, so the machine's 15 cores are not oversubscribed.
(
  renice -n 10 -p $BASHPID > /dev/null
  item check-floorplan build-cuyo_rou $submake check-floorplan
  for level in epoch_bank slot_tracker cuyo_rou; do
    item scan-$level build-$level $submake scan-$level
  done
  item scan-cuyo_rou_eco build-cuyo_rou_eco $submake scan-cuyo_rou \
    SCAN_NETLIST=build/eco/results/6_final.v SCAN_WORK=build/work_scan/eco
  item scan-cuyo_rou_a1 build-cuyo_rou_a1 $submake scan-cuyo_rou \
    SCAN_NETLIST=build/a1/base/results/6_final.v SCAN_WORK=build/work_scan/a1_base
  item scan-cuyo_rou_eco_a1 build-cuyo_rou_eco_a1 $submake scan-cuyo_rou \
    SCAN_NETLIST=build/a1/eco/results/6_final.v SCAN_WORK=build/work_scan/a1_eco
  item xcheck "" sh tools/xcheck.sh build/xcheck
  item equiv-eco build-cuyo_rou_eco $submake equiv-eco
  item handoff build-cuyo_rou_eco $submake handoff
  item handoff-selftest handoff $submake handoff-selftest
  item handoff-a1 "build-cuyo_rou_a1 build-cuyo_rou_eco_a1" $submake handoff-a1
  item check-views "handoff handoff-a1" $submake check-views
  item check-floorplan-1ghz build-cuyo_rou_1ghz $submake check-floorplan-1ghz
  for level in epoch_bank slot_tracker cuyo_rou; do
    item scan-${level}_1ghz build-cuyo_rou_1ghz $submake scan-1ghz-$level
  done
  item handoff-1ghz build-cuyo_rou_1ghz $submake handoff-1ghz
  item check-views-1ghz handoff-1ghz $submake check-views-1ghz
  item leakage "build-cuyo_rou_a1 build-cuyo_rou_1ghz" sh -c "$submake leakage-release && $submake leakage-1ghz"
  item check-floorplan-b0 build-cuyo_rou_b0 $submake check-floorplan-b0
  for level in epoch_bank slot_tracker cuyo_rou; do
    item scan-${level}_b0 build-cuyo_rou_b0 $submake scan-b0-$level
  done
  item xcheck-b0 b0-src sh tools/xcheck.sh build/xcheck_b0 build/b0/src
  item handoff-b0 build-cuyo_rou_b0 $submake handoff-b0
  item check-views-b0 handoff-b0 $submake check-views-b0
  item leakage-b0 build-cuyo_rou_b0 $submake leakage-b0
  item check-pin-orders "handoff handoff-b0" $submake check-pin-orders
) &
build_lane=$!

# Sign off each level of A0, one whole run at a time
# A whole run takes up to 8 threads and, at the top, up to 26 GB in its
# mutant proofs, so a second whole run beside it would oversubscribe the
# machine and could push a check past its time-out.
for level in epoch_bank slot_tracker cuyo_rou cuyo_rou_eco; do
  item signoff-$level build-$level signoff run signoff/$level.toml --out "$out/$level" -j "$jobs" "${record[@]}"
done

# Run A0's own checks on sign-off's outputs, beside A1's sign-off runs
(
  renice -n 10 -p $BASHPID > /dev/null
  item check-targets build-cuyo_rou $submake check-targets SIGNOFF_OUT="$out"
  item check-targets-eco build-cuyo_rou_eco $submake check-targets-eco SIGNOFF_OUT="$out"
  item check-eco-budgets build-cuyo_rou_eco $submake check-eco-budgets SIGNOFF_OUT="$out"
  item check-flat-clock build-cuyo_rou $submake check-flat-clock SIGNOFF_OUT="$out"
  item flat-timing build-cuyo_rou $submake flat-timing FLAT_SOURCE=signoff SIGNOFF_OUT="$out"
  item flat-timing-eco build-cuyo_rou_eco $submake flat-timing-eco FLAT_SOURCE=signoff SIGNOFF_OUT="$out"
) &
a0_lane=$!

# Sign off stepping A1 of each revision, one whole run at a time
for level in cuyo_rou_a1 cuyo_rou_eco_a1; do
  item signoff-$level "a1-src synth-a1 build-$level" signoff run signoff/$level.toml --out "$out/$level" -j "$jobs" "${record[@]}"
done

# Run A1's own checks on sign-off's outputs, beside the grade's sign-off runs
(
  renice -n 10 -p $BASHPID > /dev/null
  item check-targets-a1 build-cuyo_rou_a1 $submake check-targets-a1 SIGNOFF_OUT="$out"
  item check-targets-eco-a1 build-cuyo_rou_eco_a1 $submake check-targets-eco-a1 SIGNOFF_OUT="$out"
  item check-eco-budgets-a1 build-cuyo_rou_eco_a1 $submake check-eco-budgets-a1 SIGNOFF_OUT="$out"
  item flat-timing-a1 build-cuyo_rou_a1 $submake flat-timing-a1 FLAT_SOURCE=signoff SIGNOFF_OUT="$out"
  item flat-timing-eco-a1 build-cuyo_rou_eco_a1 $submake flat-timing-eco-a1 FLAT_SOURCE=signoff SIGNOFF_OUT="$out"
) &
a1_lane=$!

# Sign off the 1 GHz speed grade, one whole run at a time, the partitions
# first, since the top's levels check reads their reports
for level in epoch_bank_1ghz slot_tracker_1ghz cuyo_rou_1ghz; do
  item signoff-$level build-cuyo_rou_1ghz signoff run signoff/$level.toml --out "$out/$level" -j "$jobs" "${record[@]}"
done

# Run the grade's own checks on sign-off's outputs: the SLVT share, the
# channels and the IR split, the flat insertion delay, and flat timing with
# every listed endpoint sorted by kind
item check-targets-1ghz build-cuyo_rou_1ghz $submake check-targets-1ghz SIGNOFF_OUT="$out"
item check-flat-clock-1ghz build-cuyo_rou_1ghz $submake check-flat-clock-1ghz SIGNOFF_OUT="$out"
item flat-timing-1ghz build-cuyo_rou_1ghz $submake flat-timing-1ghz SIGNOFF_OUT="$out" FLAT_PATHS=20000
item flat-kinds-1ghz flat-timing-1ghz $submake flat-kinds-1ghz

# Sign off stepping B0, one whole run at a time, the partitions first
for level in epoch_bank_b0 slot_tracker_b0 cuyo_rou_b0; do
  item signoff-$level build-cuyo_rou_b0 signoff run signoff/$level.toml --out "$out/$level" -j "$jobs" "${record[@]}"
done

# Run B0's own checks on sign-off's outputs, as the grade's
item check-targets-b0 build-cuyo_rou_b0 $submake check-targets-b0 SIGNOFF_OUT="$out"
item check-flat-clock-b0 build-cuyo_rou_b0 $submake check-flat-clock-b0 SIGNOFF_OUT="$out"
item flat-timing-b0 build-cuyo_rou_b0 $submake flat-timing-b0 SIGNOFF_OUT="$out" FLAT_PATHS=20000
item flat-kinds-b0 flat-timing-b0 $submake flat-kinds-b0
wait

# Print the table
echo
printf '%-24s %-8s %8s  %s\n' item verdict minutes note
while read -r name verdict minutes note; do
  printf '%-24s %-8s %8s  %s\n' "$name" "$verdict" "$minutes" "$note"
done < "$table"
failed=$(awk '$2 != "pass"' "$table" | wc -l)
echo "$failed of $(wc -l < "$table") items failed, table in $table"
[ "$failed" -eq 0 ]
