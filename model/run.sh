#!/bin/sh
# usage: run.sh BUILD MODEL NAME EXPECT [CONST=VALUE ...]
# EXPECT is "pass" or the error text that the run must report
set -u
build=$1
model=$2
name=$3
expect=$4
shift 4
limit=${LIMIT:-300}

mkdir -p "$build"
source="$build/$name.m"
cp "$(dirname "$0")/$model.m" "$source"
for setting in "$@"; do
  key=${setting%%=*}
  value=${setting#*=}
  grep -q "^  $key : " "$source" || { echo "$name: no constant $key in $model.m"; exit 1; }
  sed -i "s/^  $key : .*;/  $key : $value;/" "$source"
done

rumur --quiet --deadlock-detection stuck ${RUMUR_FLAGS:-} --output "$build/$name.c" "$source" || exit 1
${CC:-cc} -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread || exit 1

start=$(date +%s.%N)
timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
status=$?
seconds=$(echo "$(date +%s.%N) - $start" | bc)
states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, \([0-9]*\) rules fired.*/\1 states, \2 rules/p' "$build/$name.log")
found=$(grep -A2 'error trace for the error' "$build/$name.log" | tail -n 1 | sed 's/^[[:space:]]*//; s/^Assertion failed: [^:]*:[0-9.-]*: //')

if [ $status -eq 124 ]; then
  echo "$name: FAIL, over $limit s"
  exit 1
fi
if [ "$expect" = pass ]; then
  if [ $status -ne 0 ] || ! grep -q 'No error found' "$build/$name.log"; then
    echo "$name: FAIL, $found (see $build/$name.log)"
    exit 1
  fi
  printf '%s: pass, %s, %.1f s\n' "$name" "$states" "$seconds"
else
  if [ $status -eq 0 ] || [ "$found" != "$expect" ]; then
    echo "$name: FAIL, expected \"$expect\", got \"$found\""
    exit 1
  fi
  printf '%s: counterexample "%s", %s, %.1f s\n' "$name" "$found" "$states" "$seconds"
fi
