#!/bin/bash
# Bad input for scripts/scan_shift.sh: the scan input of the middle scan
# flop of the first netlist is tied low, which cuts its chain there. The case
# passes only when the scan-shift simulation then fails.
# usage: scan_cut.sh mtt_slice|mtt_top WORK_DIR NETLIST...
set -euo pipefail

source "$(dirname "$0")/scan_case_args.sh" "$@"

count=$(grep -c '\.SI(' "$first" || true)
if [ "$count" -eq 0 ]; then
  echo "SCAN-CUT FAIL: no scan input in $first"
  exit 1
fi
cut=$((count / 2))
perl -pe "BEGIN { \$n = 0 } s/\\.SI\\([^)]*\\)/(++\$n == $cut) ? \".SI(1'b0)\" : \$&/ge" "$first" > "$work/cut.v"
if [ "$(grep -c "\.SI(1'b0)" "$work/cut.v")" -ne 1 ]; then
  echo "SCAN-CUT FAIL: the cut was not made"
  exit 1
fi
echo "SCAN-CUT: scan input $cut of $count tied low in $(basename "$first")"

if "$project/scripts/scan_shift.sh" "$level" "$work/sim" "$work/cut.v" "${rest[@]}"; then
  echo "SCAN-CUT FAIL: the scan-shift simulation passed a cut chain"
  exit 1
fi
echo "SCAN-CUT PASS: the scan-shift simulation fails on the cut chain"
