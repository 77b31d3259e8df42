#!/bin/bash
set -u
mkdir -p build/ci
passed=0
failed=0
unlisted=()

step() {
  local key=$1
  shift
  local log=build/ci/$key.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    if grep -q "^SIGNOFF OPEN\|^FAIL " "$log"; then
      failed=$((failed + 1))
      echo "MISS $key ($((SECONDS - start)) s), sign-off open on rows of signoff/pending"
      grep "^FAIL\|^ *fail " "$log" | head -8 | sed 's/^/    /'
    else
      passed=$((passed + 1))
      echo "PASS $key ($((SECONDS - start)) s)"
    fi
  else
    failed=$((failed + 1))
    if grep -q "^$key[[:space:]]" signoff/pending 2>/dev/null; then
      echo "MISS $key ($((SECONDS - start)) s), listed in signoff/pending"
    else
      echo "FAIL $key ($((SECONDS - start)) s)"
      unlisted+=("$key")
    fi
    tail -15 "$log" | sed 's/^/    /'
  fi
}

# DESCRIPTIONS AND BENCH
step design-json make check-design-json
step bench-top make bench-top
step bench-lane make bench-lane
step bench-collector make bench-collector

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

echo "${passed} passed, ${failed} failed"
if [ ${#unlisted[@]} -gt 0 ]; then
  echo "not listed in signoff/pending: ${unlisted[*]}"
  exit 1
fi
exit 0
