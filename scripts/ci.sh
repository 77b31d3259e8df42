#!/bin/bash
set -u
mkdir -p build/ci
passed=0
failed=0
unlisted=()
declare -A started
declare -A pids

judge() {
  local key=$1
  local status=$2
  local log=build/ci/$key.log
  local seconds=$((SECONDS - started[$key]))
  if [ "$status" -eq 0 ] && ! grep -q "^SIGNOFF OPEN\|^OPEN \|^FAIL " "$log"; then
    passed=$((passed + 1))
    echo "PASS $key ($seconds s)"
    return
  fi
  failed=$((failed + 1))
  # A sign-off group that is open only on rows of signoff/pending ends with status 0.
  if [ "$status" -eq 0 ] && ! grep -q "^FAIL " "$log"; then
    echo "MISS $key ($seconds s), sign-off open on rows of signoff/pending"
  elif grep -q "^$key[[:space:]]" signoff/pending 2>/dev/null; then
    echo "MISS $key ($seconds s), listed in signoff/pending"
  elif listed=$(scripts/listed.sh "$log"); then
    echo "MISS $key ($seconds s), its failures listed in signoff/pending: $listed"
  else
    echo "FAIL $key ($seconds s)"
    unlisted+=("$key")
  fi
  grep "^FAIL\|^OPEN\|^ *fail \|^SIGNOFF" "$log" | head -12 | sed 's/^/    /'
  tail -5 "$log" | sed 's/^/    /'
}

step() {
  local key=$1
  shift
  started[$key]=$SECONDS
  local status=0
  "$@" > "build/ci/$key.log" 2>&1 || status=$?
  judge "$key" "$status"
}

# Steps that run beside the others: started in the background, judged when waited for
start() {
  local key=$1
  shift
  started[$key]=$SECONDS
  "$@" > "build/ci/$key.log" 2>&1 &
  pids[$key]=$!
}

finish() {
  local key
  for key in "$@"; do
    local status=0
    wait "${pids[$key]}" || status=$?
    judge "$key" "$status"
  done
}

# DESCRIPTIONS, MODEL AND BENCH
# The bench runs build the whole unit in the simulator, so they start first and run beside the rest.
step design-json make check-design-json
start bench-top make bench-top
start bench-lane make bench-lane
start bench-collector make bench-collector
step model-tests bash -c "cd model && python3 -m unittest"
step model-cases python3 model/make_cases.py --check
step generated-cases bash -c "python3 tests/cases/make_product_tree.py --check && python3 tests/cases/make_minmax_nan_operands.py --check"
# The late change: the ECO bench in sign-off, and its case file on the ECO and the frozen RTL.
step eco-sources make eco-sources
start bench-lane-eco make bench-lane-eco
step check-late-case make check-late-case

# PARTITIONS SIDE BY SIDE
# Each layout run takes four threads, so both partitions go at once, through detailed routing.
start synth-lane make synth-lane
start synth-collector make synth-collector
finish synth-lane synth-collector
start flow-lane make route-lane
start flow-collector make route-collector
finish flow-lane flow-collector

# TOP ON THE PARTITIONS' VIEWS
# The partitions' checks run beside the top's layout.
step views make phys-views
start flow-top make route-top
start early-lane make early-lane
start equivalence-lane make equivalence-lane
finish early-lane
start early-collector make early-collector
finish equivalence-lane
start equivalence-collector make equivalence-collector
finish flow-top early-collector equivalence-collector
start equivalence-top make equivalence-top
step early-top make early-top
finish equivalence-top

# ROUTED LAYOUTS
# Overflow after global route; DRC and unrouted nets after detailed route; slack, hold and
# unconstrained endpoints on the extracted layout.
for level in lane collector top; do
  step overflow-$level python3 scripts/check_stage.py overflow build/$level/groute.log
  # The repair on the routed database routes again; its log follows the detailed route's.
  cat build/$level/droute.log build/$level/eco.log > build/ci/routing-$level.txt 2>/dev/null
  step route-$level python3 scripts/check_stage.py route build/ci/routing-$level.txt
  step slack-$level python3 scripts/check_stage.py slack build/$level/final.log
  step hold-$level python3 scripts/check_stage.py hold build/$level/final.log
  step constraints-$level python3 scripts/check_stage.py constraints build/$level/final_check_setup.txt
done

# FLOOR PLAN, OUTLINE, SCAN CHAINS AND THRESHOLD MIX
step check-floorplan make check-floorplan
step check-outline make check-outline
step check-slvt make check-slvt
step check-loads make check-loads

# PROJECT CHECKS ON THE ROUTED NETLISTS
step check-scan make check-scan
step check-reset make check-reset
step flat-timing make flat-timing
step budgets make check-budgets
step abstract-trial make check-abstract-trial
step check-latency make check-latency

finish bench-top bench-lane bench-collector bench-lane-eco

echo "${passed} passed, ${failed} failed"
if [ ${#unlisted[@]} -gt 0 ]; then
  echo "not listed in signoff/pending: ${unlisted[*]}"
  exit 1
fi
exit 0
