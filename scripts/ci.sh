#!/usr/bin/env bash
# ============================================================================
# ci.sh : continuous integration steps with a pass and fail count
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."
build="${BUILD_DIR:-build}"
export BUILD_DIR="${build}"
mkdir -p "${build}/ci"

# Each step logs to build/ci and appends its verdict to the results file,
# which the groups below share.
results="${build}/ci/results.txt"
: >"${results}"

step() {
  local name="$1"
  shift
  local log="${build}/ci/${name}.log"
  local start=$SECONDS
  if "$@" >"${log}" 2>&1; then
    echo "PASS ${name} ($((SECONDS - start)) s)" | tee -a "${results}"
  else
    echo "FAIL ${name} ($((SECONDS - start)) s)" | tee -a "${results}"
    echo "last lines of ${log}:"
    tail -n 25 "${log}"
  fi
}

# A sign-off run passes only with an allowed verdict on its last line.
signoff_step() {
  local out="$1"
  shift
  signoff run "$@" --out "${out}" || return 1
}

# ============================================================================
# Groups
# ============================================================================
# The function checks of both levels (the top's mutants take most of the
# time) run beside the lane flow and the checks that follow it.

release_function() {
  step signoff_top_function signoff_step "${build}/ci/signoff_top_function" \
    signoff/scrx.toml --only lock,design,bench,coverage,mutants
}

lane_function() {
  step signoff_lane_function signoff_step "${build}/ci/signoff_lane_function" \
    signoff/scrx_lane.toml --only lock,design,bench
}

flow_and_checks() {
  # Lane flow through global placement, and equivalence of its netlist
  step flow_lane make ci-lane
  step equiv_lane make equiv-lane

  # Constraints and taps before routing, every level
  step early_lane signoff_step "${build}/ci/early_lane" \
    signoff/scrx_lane.toml --early "${build}/lane/place/scrx_lane_gpl.def"
  step synth_top make synth-top-early
  step early_top signoff_step "${build}/ci/early_top" \
    signoff/scrx.toml --early "${build}/top/synth/scrx.v" \
    -D lane_views="${build}/lane/abstract_placed"

  # Floorplan and scan targets of both levels, and the check's failure cases
  step floorplan_lane make check-floorplan
  step floorplan_selftest make check-floorplan-selftest
  step floorplan_top make check-floorplan-top-early
  step floorplan_top_selftest make check-floorplan-top-selftest-early

  # Clock start, four-state reset and the own checks' failure cases
  step clock_start make clock-start
  step reset_x make reset-x
  step reset_x_selftest make reset-x-selftest
  step bench_selftest make bench-selftest
  step checks_selftest make checks-selftest TOP_LANE_VIEWS="${build}/lane/abstract_placed"
  step cell_report_selftest make cell-report-selftest
}

release_function &
release_pid=$!
lane_function &
lane_pid=$!
flow_and_checks
wait "${release_pid}" "${lane_pid}"

passed=$(grep -c '^PASS ' "${results}")
failed=$(grep -c '^FAIL ' "${results}")
grep '^FAIL ' "${results}" | sed 's/^FAIL \([^ ]*\).*/failed: \1/'
echo "${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ] && [ "${passed}" -gt 0 ]
