#!/bin/bash
# The release bars on the layouts in build/: signoff run --release at every level of both builds,
# partitions before the tops, each into the sign-off's own folder build/signoff/NAME/, where a top's
# configuration names its partitions' whole-run reports (the ECO top names the ECO lane's). Nothing
# is rebuilt: a missing layout or report fails its run. The layouts' checksums are taken before the
# first run and checked after the last. RELEASE_SEED, if set, is passed as --seed to every run.
# The runs raise this script's out-of-memory score, which their processes inherit, so that beside a
# clean make signoff they are ended first.
set -u
echo 600 > /proc/$$/oom_score_adj
mkdir -p build/release_runs
summary=build/release_runs/summary.txt
: > "$summary"
status=0
seed=()
if [ -n "${RELEASE_SEED:-}" ]; then seed=(--seed "$RELEASE_SEED"); fi

gds="build/lane/final.gds build/collector/final.gds build/top/final.gds build/eco/lane/final.gds build/eco/top/final.gds"
if ! sha256sum $gds > build/release_runs/gds.sha256; then
  echo "FAIL layouts: a GDS is missing" | tee -a "$summary"
  exit 1
fi

release() {
  local name=$1
  shift
  local log=build/release_runs/$name.log
  local started=$SECONDS
  for report in "$@"; do
    if [ ! -f "$report" ]; then
      echo "FAIL $name: $report, a partition's whole-run report that its configuration names, is missing" | tee -a "$summary"
      status=1
      return
    fi
  done
  if signoff run "signoff/$name.toml" --release "${seed[@]}" > "$log" 2>&1; then
    echo "PASS $name ($((SECONDS - started)) s)" | tee -a "$summary"
  else
    echo "FAIL $name ($((SECONDS - started)) s)" | tee -a "$summary"
    status=1
  fi
  grep "^FAIL \|^SIGNOFF" "$log" | sed 's/^/    /' | tee -a "$summary"
}

release ewu_lane
release ewu_collector
release ewu build/signoff/ewu_lane/report.json build/signoff/ewu_collector/report.json
release ewu_lane_eco
release ewu_eco build/signoff/ewu_lane_eco/report.json build/signoff/ewu_collector/report.json

if sha256sum --check build/release_runs/gds.sha256 > build/release_runs/gds_check.txt 2>&1; then
  echo "PASS gds-unchanged" | tee -a "$summary"
else
  echo "FAIL gds-unchanged" | tee -a "$summary"
  status=1
fi
exit $status
