#!/bin/bash
set -euo pipefail
cache=$1
log=$2
shift 2

# SOURCES
# BENCH_DESIGN names the design description that gives the RTL and the bench (design.json by
# default); a patched copy's description names its files by their paths from the project root.
# BENCH_TOP names the bench's top module (ewu_tb by default).
export BENCH_DESIGN=${BENCH_DESIGN:-design.json}
BENCH_TOP=${BENCH_TOP:-ewu_tb}
mapfile -t sources < <(python3 -c '
import json, os
design = json.load(open(os.environ["BENCH_DESIGN"]))
for name in design["files"] + design["bench"]["files"]:
    print(name)
')
mapfile -t includes < <(python3 -c '
import json, os
for folder in json.load(open(os.environ["BENCH_DESIGN"]))["bench"]["inc"]:
    print("-I" + folder)
')

# RUN
# Poppy keeps the built bench in the cache folder and reuses it while the sources are unchanged.
mkdir -p "$cache" "$(dirname "$log")"
status=0
poppy sim --top "$BENCH_TOP" --timescale 1ns/1ps --threads 4 --cache "$cache" "${includes[@]}" \
  sim/fakeram7_64x256.v sim/fakeregfile_128x64.v sim/ICGx1_ASAP7_75t_L.v "${sources[@]}" "$@" > "$log" 2>&1 || status=$?
if [ "$status" -ne 0 ]; then
  tail -20 "$log"
  echo "bench_sim.sh: the simulator exited with $status, see $log" >&2
fi
exit "$status"
