#!/bin/bash
# Bad input for scripts/check_handoff.py: a small hand-off folder, written from
# a fake build in a temporary directory, is checked as written and then with
# one view missing, one changed, without its manifest, and with every view
# older than its database. The case passes only when the check passes the
# good folder and fails each bad one for its own reason.
# usage: handoff_bad_views.sh
set -euo pipefail

project=$(cd "$(dirname "$0")/../.." && pwd)
check="$project/scripts/check_handoff.py"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# fake build: a routed slice and the views written from it
slice=build/flow/mtt_slice/results/asap7/mtt_slice/base
views=build/flow/mtt_slice/views
mkdir -p "$work/$slice" "$work/$views"
printf 'routed slice\n' > "$work/$slice/6_final.odb"
printf 'MACRO mtt_slice\nEND mtt_slice\n' > "$work/$slice/mtt_slice.lef"
printf 'module mtt_slice ();\nendmodule\n' > "$work/$slice/6_final.v"
for corner in slow typical fast; do
  printf 'library (mtt_slice_%s) { }\n' "$corner" > "$work/$views/mtt_slice_$corner.lib"
done
touch -d '-3 hours' "$work/$slice/6_final.odb"
touch -d '-2 hours' "$work/$slice/mtt_slice.lef" "$work/$slice/6_final.v" "$work/$views"/*.lib

# hand-off copies and their manifest
folder="$work/good"
records=()
copy() {
  mkdir -p "$(dirname "$folder/$1")"
  cp "$work/$2" "$folder/$1"
  records+=(--file "$1" "$2" build/flow/mtt_slice "$slice/6_final.odb")
}
copy mtt_slice/mtt_slice.lef "$slice/mtt_slice.lef"
copy mtt_slice/mtt_slice.v "$slice/6_final.v"
for corner in slow typical fast; do
  copy "mtt_slice/mtt_slice_$corner.lib" "$views/mtt_slice_$corner.lib"
done
touch -d '-1 hour' "$folder"/mtt_slice/*
python3 "$check" write "$folder" --root "$work" "${records[@]}"

# judge FOLDER EXPECTED REASON: the check must give EXPECTED (pass or fail),
# and a failure must name REASON
verdict=0
judge() {
  local log="$work/$(basename "$1").log"
  if python3 "$check" check "$1" --root "$work" > "$log" 2>&1; then
    result=pass
  else
    result=fail
  fi
  if [ "$result" != "$2" ] || { [ "$2" = fail ] && ! grep -q "$3" "$log"; }; then
    echo "HANDOFF-CASE FAIL: $(basename "$1") should $2 on '$3', the check said:"
    sed 's/^/  /' "$log"
    verdict=1
    return
  fi
  echo "$(basename "$1"): $(tail -n 1 "$log")"
  if [ "$2" = fail ]; then
    grep -v "^HANDOFF FAIL" "$log" | sed 's/^/  /' || true
  fi
}

judge "$folder" pass ""

cp -a "$folder" "$work/missing"
rm "$work/missing/mtt_slice/mtt_slice_typical.lib"
judge "$work/missing" fail "mtt_slice_typical.lib: missing"

cp -a "$folder" "$work/changed"
printf '/* edited by hand */\n' >> "$work/changed/mtt_slice/mtt_slice.v"
judge "$work/changed" fail "mtt_slice.v: sha256 differs"

cp -a "$folder" "$work/no_manifest"
rm "$work/no_manifest/MANIFEST.json"
judge "$work/no_manifest" fail "can't be read"

# the slice is routed again after the hand-off, so every view is stale
cp -a "$folder" "$work/stale"
touch "$work/$slice/6_final.odb"
judge "$work/stale" fail "mtt_slice.lef: older than its database"

if [ "$verdict" -ne 0 ]; then
  exit 1
fi
echo "HANDOFF-CASE PASS: the check passes the written folder and fails on a missing view, a changed view, a lost manifest and stale views"
