#!/bin/sh
# usage: run.sh MODEL RUN [CONSTANT=value ...]
# EXPECT="message" turns the run into a check that the model finds that error
set -u
model=$1
run=$2
shift 2
here=$(cd "$(dirname "$0")" && pwd)
out=${BUILD:-$here/../build/model}
mkdir -p "$out"
cd "$out" || exit 1

cp "$here/$model.m" "$run.m"
for setting in "$@"; do
  name=${setting%%=*}
  value=${setting#*=}
  grep -q "^  $name: " "$run.m" || { echo "$run: no constant $name"; exit 1; }
  sed -i "s/^\(  $name:\) .*;/\1 $value;/" "$run.m"
done

# the pipeline model fires its clock rule in every state, so progress is checked by liveness alone
deadlock=stuck
[ "$model" = pipeline ] && deadlock=off

rumur --quiet --deadlock-detection $deadlock --threads 2 --output "$run.c" "$run.m" || exit 1
cc -std=c11 -O2 -mcx16 -o "$run" "$run.c" -lpthread || exit 1

start=$(date +%s)
timeout 300 "./$run" > "$run.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$run.log" | tail -1)
found=$(grep -v 'states explored in' "$run.log" | grep -A3 'error trace for' | grep -v '^[[:space:]]*$' | sed -n 2p | sed 's/^[[:space:]]*//')

if [ $status -eq 124 ]; then
  echo "FAIL $run: no result within 300 s"
  exit 1
fi
if [ -n "${EXPECT:-}" ]; then
  if echo "$found" | grep -q "$EXPECT"; then
    echo "PASS $run: found \"$EXPECT\" ($states, ${seconds} s)"
    exit 0
  fi
  echo "FAIL $run: expected \"$EXPECT\", got \"${found:-no error}\" (exit $status)"
  exit 1
fi
if [ $status -eq 0 ] && grep -q 'No error found' "$run.log"; then
  echo "PASS $run: $states, ${seconds} s"
  exit 0
fi
echo "FAIL $run: ${found:-verifier exit $status}, see $out/$run.log"
exit 1
