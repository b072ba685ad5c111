#!/bin/bash
# Bad input for scripts/scan_shift.sh: two scan flops in a row in the middle
# of the first netlist's chains are taken out of their chain (the flop after
# them takes its scan input from the first one's), so that they stay scan
# flops in the netlist but no chain holds them. Two are taken so that the
# chain keeps its inversion. The case passes only when the scan check then
# fails on the count of flops in the chains.
# usage: scan_bypass.sh mtt_slice|mtt_top WORK_DIR NETLIST...
set -euo pipefail

source "$(dirname "$0")/scan_case_args.sh" "$@"

python3 - "$first" "$work/bypass.v" <<'PYTHON' || { echo "SCAN-BYPASS FAIL: no bypass made"; exit 1; }
import re
import sys

text = open(sys.argv[1]).read()
blocks = list(re.finditer(r'^ *SDF\w+ \\(\S+) +\((.*?)\);', text, re.M | re.S))
pins = {}
for block in blocks:
    connections = dict(re.findall(r'\.(\w+)\(([^()]*)\)', block.group(2)))
    pins[block.group(1)] = (block, connections)
by_scan_input = {}
for name, (block, connections) in pins.items():
    by_scan_input.setdefault(connections.get('SI', '').strip(), []).append(name)
names = [block.group(1) for block in blocks]
for first in names[len(names) // 2:]:
    out_first = pins[first][1].get('QN', '').strip()
    seconds = by_scan_input.get(out_first, [])
    if len(seconds) != 1:
        continue
    out_second = pins[seconds[0]][1].get('QN', '').strip()
    thirds = by_scan_input.get(out_second, [])
    if len(thirds) != 1:
        continue
    block = pins[thirds[0]][0]
    source = pins[first][1]['SI'].strip()
    old = block.group(0)
    new = re.sub(r'\.SI\([^()]*\)', '.SI(' + source + ')', old)
    text = text[:block.start()] + new + text[block.end():]
    open(sys.argv[2], 'w').write(text)
    print(f'SCAN-BYPASS: {first} and {seconds[0]} taken out of their chain ahead of {thirds[0]}')
    sys.exit(0)
sys.exit(1)
PYTHON

if "$project/scripts/scan_shift.sh" "$level" "$work/sim" "$work/bypass.v" "${rest[@]}" > "$work/scan_shift.out" 2>&1; then
  cat "$work/scan_shift.out"
  echo "SCAN-BYPASS FAIL: the scan check passed two scan flops outside the chains"
  exit 1
fi
grep "SCAN-SHIFT FAIL" "$work/scan_shift.out"
if ! grep -q "SCAN-SHIFT FAIL: the chains hold" "$work/scan_shift.out"; then
  echo "SCAN-BYPASS FAIL: the scan check failed, but not on the count of flops in the chains"
  exit 1
fi
echo "SCAN-BYPASS PASS: the scan check fails on the two flops outside the chains"
