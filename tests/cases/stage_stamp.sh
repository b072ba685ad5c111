#!/bin/bash
# Case of flow/scripts/stage_stamp.sh and of the content-recorded stages of
# flow/Makefile: in a scratch folder, a record must stand when only dates
# change and must fall when a file's content changes (same size, same date),
# a file is added to a folder input, an input is missing or the record is
# cleared; and 'make -f flow/Makefile slice-eco' must skip the stage on a
# standing record and reach its recipe (dry) once the kept database changes.
# With STAGE_SIZE_ONLY=1 the case judges a copy of the script that keys a
# file by its size in place of its content, and must fail.
set -uo pipefail
cd "$(dirname "$0")/../.."
root=$(pwd)
# STAGE_STAMP names another copy of the script to judge (the bad case below)
stamp=${STAGE_STAMP:-$root/flow/scripts/stage_stamp.sh}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
if [ "${STAGE_SIZE_ONLY:-0}" = 1 ]; then
  sed 's/sha256sum < "$input" | cut -d. . -f1/stat -c %s "$input"/' "$stamp" > "$work/stage_stamp_size.sh"
  chmod +x "$work/stage_stamp_size.sh"
  grep -q 'stat -c %s' "$work/stage_stamp_size.sh" || { echo "CASE FAIL: the size-only copy was not made"; exit 1; }
  stamp=$work/stage_stamp_size.sh
fi
status=0
expect() {  # expect PASS|FAIL WHAT COMMAND...
  local want=$1 what=$2
  shift 2
  if "$@" > "$work/out" 2>&1; then got=PASS; else got=FAIL; fi
  local said=fails
  [ "$got" = PASS ] && said=passes
  if [ "$got" = "$want" ]; then
    echo "  $what: $said, as it must"
  else
    echo "  $what: $said, where it must not"; cat "$work/out"; status=1
  fi
}
mkdir -p "$work/in/sub" "$work/stamps"
echo "database one" > "$work/db.odb"
echo "script" > "$work/in/sub/a.tcl"
inputs=("$work/db.odb" "$work/in")
"$stamp" done "$work/stamps" stage "${inputs[@]}" > /dev/null
expect PASS "record as written" "$stamp" check "$work/stamps" stage "${inputs[@]}"
touch -d "2030-01-01" "$work/db.odb" "$work/in/sub/a.tcl"
expect PASS "dates changed only" "$stamp" check "$work/stamps" stage "${inputs[@]}"
when=$(stat -c %Y "$work/db.odb")
echo "database two" > "$work/db.odb"; touch -d "@$when" "$work/db.odb"
expect FAIL "content changed, same size and date" "$stamp" check "$work/stamps" stage "${inputs[@]}"
echo "database one" > "$work/db.odb"
expect PASS "content put back" "$stamp" check "$work/stamps" stage "${inputs[@]}"
echo "new" > "$work/in/sub/b.tcl"
expect FAIL "file added to a folder input" "$stamp" check "$work/stamps" stage "${inputs[@]}"
rm "$work/in/sub/b.tcl"
mkdir -p "$work/in/__pycache__"; echo "x" > "$work/in/__pycache__/c.pyc"
expect PASS "byte-code cache added" "$stamp" check "$work/stamps" stage "${inputs[@]}"
mv "$work/db.odb" "$work/db.moved"
expect FAIL "input missing" "$stamp" check "$work/stamps" stage "${inputs[@]}"
mv "$work/db.moved" "$work/db.odb"
"$stamp" clear "$work/stamps" stage
expect FAIL "record cleared" "$stamp" check "$work/stamps" stage "${inputs[@]}"

# the Makefile's use of the records, on a scratch build folder
build=$work/build/flow
results=$build/mtt_slice/results/asap7/mtt_slice/base
mkdir -p "$results"
echo "routed slice" > "$results/5_2_route_pre_eco.odb"
# the record that the stage's own recipe writes when it finishes
record=$(make -n -f flow/Makefile FLOW_BUILD="$build" STAGE="$stamp" slice-eco-run | grep -F "$stamp done")
[ -n "$record" ] || { echo "CASE FAIL: slice-eco-run writes no record"; exit 1; }
bash -c "$record" > /dev/null
expect PASS "make slice-eco on a standing record" make -f flow/Makefile FLOW_BUILD="$build" STAGE="$stamp" slice-eco
if grep -q "routed_eco.tcl" "$work/out" || ! grep -q "STAGE slice-eco: inputs unchanged" "$work/out"; then
  echo "  make slice-eco on a standing record: the stage was not skipped"; cat "$work/out"; status=1
fi
echo "routed slice, another route" > "$results/5_2_route_pre_eco.odb"
expect PASS "make -n slice-eco after the kept database changed" make -n -f flow/Makefile FLOW_BUILD="$build" STAGE="$stamp" slice-eco
if ! grep -q "routed_eco.tcl" "$work/out"; then
  echo "  make -n slice-eco after the kept database changed: the stage's recipe was not reached"; cat "$work/out"; status=1
fi
if [ "${STAGE_SIZE_ONLY:-0}" = 1 ]; then
  [ $status = 0 ] && echo "SIZE-ONLY PASS" || echo "SIZE-ONLY FAIL"
  exit $status
fi
# the bad case: the size-only copy must fail
if STAGE_SIZE_ONLY=1 "$0" > "$work/size_only.log" 2>&1; then
  echo "  a copy that keys files by size passes the case, where it must fail"; status=1
else
  echo "  a copy that keys files by size fails the case, as it must ($(grep -c 'where it must not' "$work/size_only.log") misses)"
fi
if [ $status = 0 ]; then
  echo "CASE PASS: stage records stand on dates and fall on content, and make skips or reaches the stage by them"
else
  echo "CASE FAIL: see above"
fi
exit $status
