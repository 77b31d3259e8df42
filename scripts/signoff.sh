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
  elif listed=$(scripts/listed.sh "$log"); then
    echo "MISS $key ($((SECONDS - started)) s), its failures listed in signoff/pending: $listed" | tee -a "$summary"
  else
    echo "FAIL $key ($((SECONDS - started)) s)" | tee -a "$summary"
    status=1
  fi
  grep "^SIGNOFF" "$log" | sed 's/^/    /' | tee -a "$summary"
}

# LAYOUTS
run layouts make gds-lane gds-collector phys-views gds-top

# SIGN-OFF, ONE LEVEL AT A TIME
# The top's levels check takes a partition's run only on the same GDS, so every GDS is held to its
# checksum from before the first run to after the last.
gds_files="build/lane/final.gds build/collector/final.gds build/top/final.gds"
sha256sum $gds_files > build/release/gds.sha256 2>&1

run signoff-lane signoff run signoff/ewu_lane.toml --record
run signoff-collector signoff run signoff/ewu_collector.toml --record
run signoff-top signoff run signoff/ewu.toml --record

run gds-unchanged sha256sum --check build/release/gds.sha256
run check-top-ir make check-top-ir

# LATE CHANGE
# The ECO lane starts from the frozen lane's routed database, and the ECO top is the frozen top with
# the ECO lane's views and GDS, so both are built and signed off after the frozen levels.
run eco-layouts make route-lane-eco gds-lane-eco views-lane-eco gds-top-eco
sha256sum build/eco/lane/final.gds build/eco/top/final.gds > build/release/eco_gds.sha256 2>&1
run signoff-lane-eco signoff run signoff/ewu_lane_eco.toml --record
run signoff-top-eco signoff run signoff/ewu_eco.toml --record
run eco-gds-unchanged sha256sum --check build/release/eco_gds.sha256
run check-eco-top-frozen make check-eco-top-frozen
run check-late-case make check-late-case
run check-loads-eco make check-loads-eco
run check-abstract make check-abstract
run flat-timing-eco make flat-timing-eco
run check-budgets-eco-frozen make check-budgets-eco-frozen

# PROJECT CHECKS
run check-scan make check-scan
run check-reset make check-reset
run flat-timing make flat-timing
run check-budgets make check-budgets
run check-abstract-trial make check-abstract-trial
run check-latency make check-latency
run check-floorplan make check-floorplan
run check-outline make check-outline
run check-slvt make check-slvt
run check-loads make check-loads

exit $status
