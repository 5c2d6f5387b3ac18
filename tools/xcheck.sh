#!/bin/sh
# Four-state reset check of cuyo_rou in Poppy

set -e
cd "$(dirname "$0")/.."
out=${1:-build/xcheck}
# a patched copy of rtl/ and tb/, such as build/b0/src, or the project itself
src=${2:-.}
mkdir -p "$out"

# list the sources, the package first
{
  echo $src/rtl/rou_pkg.sv
  echo models/fakeregfile_128x64.sv
  echo models/icg_cell.sv
  ls $src/rtl/*.sv | grep -v '/rtl/rou_pkg.sv$'
  echo $src/tb/xcheck_tb.sv
} > "$out/files.f"

# run from unknown state; a failed check exits 1
echo "xcheck: four-state run of cuyo_rou from unknown state, sources in $src"
poppy sim -f "$out/files.f" --top xcheck_tb --seed 1 --threads 2 | tee "$out/xcheck.log"
grep -q "^XCHECK PASS" "$out/xcheck.log"
