#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."
root=$PWD
results=$root/build/flow/wps_port/results/asap7/wps_port/base
logs=$root/build/flow/ci
mkdir -p "$logs"

make -f flow/flow.mk port-place

orfs() {
  env TMPDIR=/tmp make --no-print-directory -f "$FLOW_HOME/Makefile" \
    DESIGN_CONFIG="$root/flow/wps_port/config.mk" WORK_HOME="$root/build/flow/wps_port" \
    NUM_CORES=8 "$@"
}

status=0
for mode in func shift; do
  log=$logs/checks_$mode.log
  if ! orfs RUN_SCRIPT="$root/flow/scripts/ci_checks.tcl" RUN_LOG_NAME_STEM=ci_checks_$mode \
      WPS_CHECK_ODB="$results/3_place.odb" WPS_CHECK_SDC="$root/constraints/wps_port.$mode.sdc" WPS_CHECK_MODE=$mode run > "$log" 2>&1; then
    echo "ci-flow: placed checks failed in $mode mode"
    status=1
  fi

  # a get_* that matches nothing is only a warning to the timer
  if sed -n '/^ci: reading/,/^ci: sdc read/p' "$log" | grep -E '\[(WARNING|ERROR) STA-'; then
    echo "ci-flow: $mode constraints name objects that do not exist"
    status=1
  fi
  # only func: in shift the gated registers read as unclocked (ci_checks.tcl)
  if [ "$mode" = func ] && grep -E 'unconstrained endpoint' "$log"; then
    echo "ci-flow: unconstrained endpoints in $mode mode"
    status=1
  fi
  grep -E '^(FAIL|ci_checks)' "$log" || true
done

if ! orfs RUN_SCRIPT="$root/scripts/check_floorplan.tcl" RUN_LOG_NAME_STEM=check_floorplan \
    WPS_CHECK_ODB="$results/3_place.odb" run > "$logs/check_floorplan.log" 2>&1; then
  echo "ci-flow: floorplan or scan plan not met"
  status=1
fi
grep -E '^(FAIL|check_floorplan)' "$logs/check_floorplan.log" || true

exit $status
