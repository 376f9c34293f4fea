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

step flow_port make --no-print-directory ci-flow
step floorplan_selftest make --no-print-directory check-floorplan-selftest
step early_port make --no-print-directory early-port
step early_top make --no-print-directory early-top

wait $function_pid
read -r function_passed function_failed function_failures <build/ci/function.result
passed=$((passed + function_passed))
failed=$((failed + function_failed))

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
