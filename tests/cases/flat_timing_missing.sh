#!/bin/bash
# Bad input for scripts/flat_timing.tcl: the slice's sign-off folder is
# given without its parasitics. The case passes only when flat timing then
# fails instead of timing the slices without wires.
# usage: flat_timing_missing.sh SLICE_OUT TOP_OUT WORK_DIR
set -euo pipefail

slice_out=$1
top_out=$2
work=$3
project=$(cd "$(dirname "$0")/../.." && pwd)
mkdir -p "$work/slice/layout"
cp "$slice_out/layout/final.v" "$work/slice/layout/final.v"

if MODE=func CORNER=slow SLICE_OUT="$work/slice" TOP_OUT="$top_out" \
    sta -exit "$project/scripts/flat_timing.tcl" > "$work/flat_timing.log" 2>&1 \
    && ! grep -q "^FLAT-TIMING FAIL" "$work/flat_timing.log"; then
  echo "FLAT-TIMING-CASE FAIL: flat timing passed without the slice's parasitics"
  exit 1
fi
grep "^FLAT-TIMING FAIL" "$work/flat_timing.log" || true
echo "FLAT-TIMING-CASE PASS: flat timing fails without the slice's parasitics"
