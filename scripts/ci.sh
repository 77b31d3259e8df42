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
  if [ "$status" -eq 0 ] && ! grep -q "^SIGNOFF OPEN\|^FAIL " "$log"; then
    passed=$((passed + 1))
    echo "PASS $key ($seconds s)"
    return
  fi
  failed=$((failed + 1))
  if [ "$status" -eq 0 ]; then
    echo "MISS $key ($seconds s), sign-off open on rows of signoff/pending"
  elif grep -q "^$key[[:space:]]" signoff/pending 2>/dev/null; then
    echo "MISS $key ($seconds s), listed in signoff/pending"
  else
    echo "FAIL $key ($seconds s)"
    unlisted+=("$key")
  fi
  grep "^FAIL\|^ *fail \|^SIGNOFF" "$log" | head -12 | sed 's/^/    /'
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

# The bench runs build the whole unit in the simulator, so they start first and run beside the rest.
start() {
  local key=$1
  shift
  started[$key]=$SECONDS
  "$@" > "build/ci/$key.log" 2>&1 &
  pids[$key]=$!
}

finish() {
  local key=$1
  local status=0
  wait "${pids[$key]}" || status=$?
  judge "$key" "$status"
}

# DESCRIPTIONS AND BENCH
step design-json make check-design-json
start bench-top make bench-top
start bench-lane make bench-lane
start bench-collector make bench-collector

# SYNTHESIS AND LAYOUT AT FULL SIZE
step synth-lane make synth-lane
step synth-collector make synth-collector
step synth-top make synth-top
step flow-lane make flow-lane
step flow-collector make flow-collector
step slack-lane python3 scripts/check_stage.py slack build/lane/groute.log
step slack-collector python3 scripts/check_stage.py slack build/collector/groute.log
step overflow-lane python3 scripts/check_stage.py overflow build/lane/groute.log
step overflow-collector python3 scripts/check_stage.py overflow build/collector/groute.log

# EARLY SIGN-OFF, FLOOR PLAN AND THRESHOLD MIX
step early-lane make early-lane
step early-collector make early-collector
step early-top make early-top
step check-floorplan make check-floorplan
step check-slvt make check-slvt

# EQUIVALENCE OF THE LAST NETLISTS
step equivalence-lane make equivalence-lane
step equivalence-collector make equivalence-collector

finish bench-top
finish bench-lane
finish bench-collector

echo "${passed} passed, ${failed} failed"
if [ ${#unlisted[@]} -gt 0 ]; then
  echo "not listed in signoff/pending: ${unlisted[*]}"
  exit 1
fi
exit 0
