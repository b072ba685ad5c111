#!/bin/bash
# Bad input for scripts/four_state.sh: the top netlist loses the driver of
# its axi_arvalid output, which then floats. The case passes only when the
# four-state simulation then fails.
# usage: four_state_undriven.sh TOP_NETLIST SLICE_NETLIST WORK_DIR
set -euo pipefail

top_netlist=$1
slice_netlist=$2
work=$3
project=$(cd "$(dirname "$0")/../.." && pwd)
mkdir -p "$work"

perl -pe 's/\(\s*axi_arvalid\s*\)/()/g; s/^\s*assign\s+axi_arvalid\s*=.*;\s*$//' "$top_netlist" > "$work/undriven.v"
if cmp -s "$top_netlist" "$work/undriven.v"; then
  echo "FOUR-STATE-CASE FAIL: no driver of axi_arvalid found"
  exit 1
fi

if "$project/scripts/four_state.sh" "$work/undriven.v" "$slice_netlist" "$work/sim"; then
  echo "FOUR-STATE-CASE FAIL: the four-state simulation passed a floating axi_arvalid"
  exit 1
fi
echo "FOUR-STATE-CASE PASS: the four-state simulation fails on the floating axi_arvalid"
