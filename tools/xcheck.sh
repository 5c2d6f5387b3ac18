#!/bin/sh
# Four-state reset check of cuyo_rou in Poppy

set -e
cd "$(dirname "$0")/.."
out=${1:-build/xcheck}
mkdir -p "$out"

# list the sources, the package first
{
  echo rtl/rou_pkg.sv
  echo models/fakeregfile_128x64.sv
  echo models/icg_cell.sv
  ls rtl/*.sv | grep -v '^rtl/rou_pkg.sv$'
  echo tb/xcheck_tb.sv
} > "$out/files.f"

# run from unknown state; a failed check exits 1
echo "xcheck: four-state run of cuyo_rou from unknown state"
poppy sim -f "$out/files.f" --top xcheck_tb --seed 1 --threads 2 | tee "$out/xcheck.log"
grep -q "^XCHECK PASS" "$out/xcheck.log"
