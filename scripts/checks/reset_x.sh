#!/usr/bin/env bash
# usage: reset_x.sh WORK [RTL_DIR]; RTL_DIR replaces rtl/ for the self-test
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$1
rtl=${2:-$root/rtl}
mkdir -p "$work"

files=$(cd "$root" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || {
  echo "FAIL  reset_x  design.json unreadable"; exit 1; }
sources=()
for file in $files; do
  sources+=("$rtl/${file#rtl/}")
done

# rtl warnings about always_* sensitivity are expected from iverilog
if ! timeout 600 iverilog -g2012 -o "$work/reset_x.vvp" -s reset_x_tb "$root/scripts/checks/reset_x_tb.sv" "${sources[@]}" \
    "$root"/models/*.sv "$root/scripts/checks/cell_models.v" > "$work/iverilog.log" 2>&1; then
  grep -m 5 -i error "$work/iverilog.log"
  echo "FAIL  reset_x  iverilog failed, see $work/iverilog.log"
  exit 1
fi

timeout 600 vvp -n "$work/reset_x.vvp" > "$work/reset_x.log" 2>&1
status=$?
grep -E '^(FAIL|pass|reset_x)' "$work/reset_x.log"
if [ $status -ne 0 ]; then
  echo "FAIL  reset_x  vvp exit $status"
  exit 1
fi
if ! grep -q '^reset_x: ' "$work/reset_x.log"; then
  echo "FAIL  reset_x  no summary in $work/reset_x.log"
  exit 1
fi
grep -q '^pass  reset_x' "$work/reset_x.log" && ! grep -q '^FAIL' "$work/reset_x.log"
