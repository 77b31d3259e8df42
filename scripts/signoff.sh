#!/bin/bash
# Rebuilds every level to GDS, then runs the sign-off command on each level, one at a time, and the
# project's own checks. Every step runs even when an earlier one fails; the summary lists each.
set -u
mkdir -p build/release
summary=build/release/summary.txt
: > "$summary"
status=0

run() {
  local key=$1
  shift
  local log=build/release/$key.log
  local started=$SECONDS
  if "$@" > "$log" 2>&1; then
    echo "PASS $key ($((SECONDS - started)) s)" | tee -a "$summary"
  else
    echo "FAIL $key ($((SECONDS - started)) s)" | tee -a "$summary"
    status=1
  fi
  grep "^SIGNOFF" "$log" | sed 's/^/    /' | tee -a "$summary"
}

# LAYOUTS
run layouts make gds-lane gds-collector phys-views gds-top

# SIGN-OFF, ONE LEVEL AT A TIME
run signoff-lane signoff run signoff/ewu_lane.toml
run signoff-collector signoff run signoff/ewu_collector.toml
run signoff-top signoff run signoff/ewu.toml

# PROJECT CHECKS
run check-scan make check-scan
run check-reset make check-reset
run flat-timing make flat-timing
run check-latency make check-latency
run check-floorplan make check-floorplan
run check-slvt make check-slvt

exit $status
