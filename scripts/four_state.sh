#!/bin/bash
# usage: four_state.sh TOP_NETLIST SLICE_NETLIST WORK_DIR
set -euo pipefail

top_netlist=$1
slice_netlist=$2
work=$3
project=$(cd "$(dirname "$0")/.." && pwd)
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

for file in "$top_netlist" "$slice_netlist"; do
  if [ ! -s "$file" ]; then
    echo "FOUR-STATE FAIL: no netlist $file"
    exit 1
  fi
done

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

iverilog -g2012 -o "$work/four_state.vvp" -s mtt_four_state_tb \
  "$project/tb/mtt_four_state_tb.sv" \
  "$top_netlist" "$slice_netlist" \
  "$project/tb/models/fakeram_256x128.sv" \
  "$project/tb/models/fakeram7_64x256.sv" \
  "$project/tb/models/thermal_sensor_model.sv" \
  "$work"/cells/*.v > "$work/compile.log" 2>&1 || {
    grep -v "sorry: ifnone" "$work/compile.log" | tail -20
    echo "FOUR-STATE FAIL: the netlists do not compile"
    exit 1
  }

timeout 600 vvp -n "$work/four_state.vvp" > "$work/four_state.log" 2>&1 || true
grep "FOUR-STATE" "$work/four_state.log" || true
grep -q "^FOUR-STATE PASS" "$work/four_state.log" || {
  echo "FOUR-STATE FAIL: see $work/four_state.log"
  exit 1
}
