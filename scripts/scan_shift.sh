#!/bin/bash
# usage: scan_shift.sh mtt_slice|mtt_top WORK_DIR NETLIST...
# SCAN_LENGTHS may list the stitched length of each chain, in chain order.
set -euo pipefail

level=$1
work=$2
shift 2
project=$(cd "$(dirname "$0")/.." && pwd)
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

for file in "$@"; do
  if [ ! -s "$file" ]; then
    echo "SCAN-SHIFT FAIL: no netlist $file"
    exit 1
  fi
done

# Register census: every register of the netlists is a scan flop, except the
# flops of the reset synchronizers, and the chains' lengths must add up to the
# scan flops counted here.
census=$(python3 "$project/scripts/scan_census.py" "$level" "$@") || {
  echo "$census"
  echo "SCAN-SHIFT FAIL: a register is left out of the scan chains"
  exit 1
}
echo "$census"
scan_flops=$(echo "$census" | sed -n 's/^SCAN-CENSUS scan flops //p')

# the kit models name only RVT cells, so the LVT and SLVT twins are made at run time
mkdir -p "$work/cells"
for model in "$cells"/asap7sc7p5t_*_RVT_*.v; do
  name=$(basename "$model")
  cp "$model" "$work/cells/$name"
  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$model" > "$work/cells/${name/RVT/LVT}"
  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' "$model" > "$work/cells/${name/RVT/SLVT}"
done

# taps and end caps carry no logic
printf 'module TAPCELL_ASAP7_75t_R();\nendmodule\n' > "$work/cells/physical.v"

define=
if [ "$level" = mtt_top ]; then
  define=-DMTT_TOP
fi

iverilog -g2012 $define -o "$work/scan_shift.vvp" -s mtt_scan_shift_tb \
  "$project/tb/mtt_scan_shift_tb.sv" "$@" \
  "$project/tb/models/fakeram_256x128.sv" \
  "$project/tb/models/fakeram7_64x256.sv" \
  "$project/tb/models/thermal_sensor_model.sv" \
  "$work"/cells/*.v > "$work/compile.log" 2>&1 || {
    grep -v "sorry: ifnone" "$work/compile.log" | tail -20
    echo "SCAN-SHIFT FAIL: the netlists do not compile"
    exit 1
  }

plusargs=()
chain=0
for length in ${SCAN_LENGTHS:-}; do
  plusargs+=("+length$chain=$length")
  chain=$((chain + 1))
done

# The limit is 60 minutes: the top's bench, 16 chains of about 1,800 flops
# each through both slice netlists, took 18 min 24 s alone and overran 20
# minutes beside a sign-off run. A limit still ends a bench that hangs, and
# its end without a PASS line fails the check. SCAN_SHIFT_LIMIT (seconds)
# may set another.
timeout "${SCAN_SHIFT_LIMIT:-3600}" vvp -n "$work/scan_shift.vvp" "${plusargs[@]}" > "$work/scan_shift.log" 2>&1 || true
grep "SCAN-SHIFT" "$work/scan_shift.log" || true
grep -q "^SCAN-SHIFT PASS" "$work/scan_shift.log" || {
  echo "SCAN-SHIFT FAIL: see $work/scan_shift.log"
  exit 1
}
stitched=$(sed -n 's/^SCAN-SHIFT chain [0-9]*: length \([0-9]*\)$/\1/p' "$work/scan_shift.log" | awk '{ total += $1 } END { print total + 0 }')
if [ "$stitched" -ne "$scan_flops" ]; then
  echo "SCAN-SHIFT FAIL: the chains hold $stitched flops, the netlists $scan_flops scan flops"
  exit 1
fi
echo "SCAN-SHIFT: the chains hold all $stitched scan flops"
