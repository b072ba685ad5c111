#!/bin/bash
# Bad input for scripts/boundary_table.py: one of the four boundary-slack
# logs is given with its last copy's lines cut off. The case passes only when
# the table writer then stops instead of writing a table with empty cells,
# and leaves the document as it was.
# usage: boundary_table_partial.sh WORK_DIR
set -euo pipefail

work=$1
project=$(cd "$(dirname "$0")/../.." && pwd)
mkdir -p "$work"
cp "$project/doc/integration.rst" "$work/integration.rst"
# four logs, each with every group, check and copy, except the last log
for mode in func shift; do
  for corner in slow fast; do
    for copy in "u_slice0 R0" "u_slice1 MY" "u_slice2 MX" "u_slice3 R180"; do
      for group in test segment dispatch fill; do
        for check in setup hold; do
          echo "BOUNDARY-SLACK $mode $corner $copy $group $check 12.5 ps, a/CLK to b/D"
        done
      done
    done > "$work/$mode.$corner.log"
  done
done
grep -v "u_slice3" "$work/shift.fast.log" > "$work/shift.fast.cut.log"
if python3 "$project/scripts/boundary_table.py" "$work/integration.rst" case \
    "$work/func.slow.log" "$work/func.fast.log" "$work/shift.slow.log" "$work/shift.fast.cut.log" \
    > "$work/boundary_table.log" 2>&1; then
  echo "CASE FAIL: the boundary table was written from a cut log"
  exit 1
fi
cat "$work/boundary_table.log"
if ! cmp -s "$work/integration.rst" "$project/doc/integration.rst"; then
  echo "CASE FAIL: the document changed although the table writer stopped"
  exit 1
fi
# the whole logs give a table
python3 "$project/scripts/boundary_table.py" "$work/integration.rst" case \
  "$work/func.slow.log" "$work/func.fast.log" "$work/shift.slow.log" "$work/shift.fast.log"
echo "CASE PASS: the boundary table writer stops on a cut log and writes from whole ones"
