#!/usr/bin/env bash
# ci steps; each step's log is under build/ci/
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
export TMPDIR=/tmp

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/    /'
  fi
}

# function checks run beside the flow, on their own cores
(
  step function_port make --no-print-directory function-wps_port JOBS=6
  step function_top make --no-print-directory function-wps_top JOBS=6
  echo "$passed $failed ${failures[*]:-}" >build/ci/function.result
) &
function_pid=$!

# rtl simulations on one core (two while verilator builds): four-state
# reset, context tables, snapshot load self-test
(
  step reset make --no-print-directory check-reset
  step reset_selftest make --no-print-directory check-reset-selftest
  step ctx_tables make --no-print-directory check-ctx-tables
  step ctx_tables_selftest make --no-print-directory check-ctx-tables-selftest
  step snapshot_selftest make --no-print-directory check-snapshot-selftest
  echo "$passed $failed ${failures[*]:-}" >build/ci/reset.result
) &
reset_pid=$!

step liberty_selftest make --no-print-directory check-liberty-selftest
step spef_stitch_selftest make --no-print-directory check-spef-stitch-selftest
step views_checks_selftest make --no-print-directory views-checks-selftest
step flow_port make --no-print-directory ci-flow
step floorplan_selftest make --no-print-directory check-floorplan-selftest
step early_port make --no-print-directory early-port
step early_top make --no-print-directory early-top

# own checks on the placed partition
step scan_port make --no-print-directory check-scan-port CHECK_PORT_STAGE=3_place
step scan_selftest make --no-print-directory check-scan-selftest CHECK_PORT_STAGE=3_place
step clock_tree_selftest make --no-print-directory check-clock-tree-selftest

for group in function:$function_pid reset:$reset_pid; do
  wait "${group#*:}"
  read -r group_passed group_failed group_failures <"build/ci/${group%%:*}.result"
  passed=$((passed + group_passed))
  failed=$((failed + group_failed))
done

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
