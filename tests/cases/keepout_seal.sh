#!/bin/bash
# The sensor keep-out seal's case (tests/cases/keepout_seal.tcl) on a routed
# top: it must pass on the database as it stands, and fail with an intruding
# wire added and with a window too wide.
# usage: tests/cases/keepout_seal.sh TOP_6_FINAL_ODB OUT_DIR
set -u
db=$1
out=$2
here=$(cd "$(dirname "$0")" && pwd)
mkdir -p "$out"
status=0
run() {
  name=$1; want=$2; shift 2
  if env "$@" CHECK_DB="$db" openroad -exit -no_init -threads 2 "$here/keepout_seal.tcl" > "$out/$name.log" 2>&1; then
    got=pass
  else
    got=fail
  fi
  if ! grep -q "^KEEPOUT-SEAL \(PASS\|FAIL\)$" "$out/$name.log"; then
    echo "KEEPOUT-SEAL CASE FAIL: $name printed no verdict, see $out/$name.log"; status=1; return
  fi
  if [ "$got" = "$want" ]; then
    echo "KEEPOUT-SEAL CASE PASS: $name: $want, as it must"
  else
    echo "KEEPOUT-SEAL CASE FAIL: $name: $got where it must $want, see $out/$name.log"; status=1
  fi
}
run as_built pass KEEPOUT_CASE=none
run intruder fail KEEPOUT_CASE=intruder
run wide_window fail KEEPOUT_CASE=none KEEPOUT_GAP=0.2
exit $status
