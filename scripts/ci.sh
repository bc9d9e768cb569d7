#!/usr/bin/env bash
# ============================================================================
# ci.sh : continuous integration steps with a pass and fail count
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."
build="${BUILD_DIR:-build}"
export BUILD_DIR="${build}"
mkdir -p "${build}/ci"
passed=0
failed=0
failures=()

# Each step runs alone, logs to build/ci, and counts once.
step() {
  local name="$1"
  shift
  local log="${build}/ci/${name}.log"
  local start=$SECONDS
  if "$@" >"${log}" 2>&1; then
    passed=$((passed + 1))
    echo "PASS ${name} ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("${name}")
    echo "FAIL ${name} ($((SECONDS - start)) s), last lines of ${log}:"
    tail -n 25 "${log}"
  fi
}

# A sign-off run passes only with an allowed verdict on its last line.
signoff_step() {
  local out="$1"
  shift
  signoff run "$@" --out "${out}" || return 1
}

# Function checks of the sources
step signoff_top_function signoff_step "${build}/ci/signoff_top_function" \
  signoff/scrx.toml --only lock,design,bench,coverage,mutants
step signoff_lane_function signoff_step "${build}/ci/signoff_lane_function" \
  signoff/scrx_lane.toml --only lock,design,bench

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
step checks_selftest make checks-selftest TOP_LANE_VIEWS="${build}/lane/abstract_placed"

for name in "${failures[@]}"; do
  echo "failed: ${name}"
done
echo "${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]
