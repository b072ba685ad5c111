#!/bin/bash
# Bad input for scripts/scan_shift.sh: one scan flop of the first netlist,
# the middle one outside the reset synchronizers, becomes a plain flop of the
# kit (DFFHQNx1), which no chain can hold. The case passes only when the scan
# check then fails on that register.
# usage: scan_unscanned.sh mtt_slice|mtt_top WORK_DIR NETLIST...
set -euo pipefail

source "$(dirname "$0")/scan_case_args.sh" "$@"

count=$(grep -Ec '^ *SDFHx1_ASAP7_75t_R \\' "$first" || true)
if [ "$count" -eq 0 ]; then
  echo "SCAN-UNSCANNED FAIL: no SDFHx1 flop in $first"
  exit 1
fi
pick=$((count / 2))
perl -pe "BEGIN { \$n = 0 } s/^( *)SDFHx1_ASAP7_75t_R (\\\\\\S+)/(++\$n == $pick) ? \"\$1DFFHQNx1_ASAP7_75t_R \$2\" : \$&/e" "$first" > "$work/unscanned.v"
name=$( (diff "$first" "$work/unscanned.v" || true) | sed -n 's/^> *DFFHQNx1_ASAP7_75t_R \\\([^ ]*\).*/\1/p')
if [ -z "$name" ]; then
  echo "SCAN-UNSCANNED FAIL: the flop was not changed"
  exit 1
fi
echo "SCAN-UNSCANNED: $name made a plain flop in $(basename "$first")"

if "$project/scripts/scan_shift.sh" "$level" "$work/sim" "$work/unscanned.v" "${rest[@]}" > "$work/scan_shift.out" 2>&1; then
  cat "$work/scan_shift.out"
  echo "SCAN-UNSCANNED FAIL: the scan check passed a register outside the chains"
  exit 1
fi
grep "SCAN-CENSUS unscanned\|SCAN-SHIFT FAIL" "$work/scan_shift.out"
if ! grep -qF "SCAN-CENSUS unscanned $name " "$work/scan_shift.out"; then
  echo "SCAN-UNSCANNED FAIL: the scan check failed, but not on $name"
  exit 1
fi
echo "SCAN-UNSCANNED PASS: the scan check fails on the plain flop"
