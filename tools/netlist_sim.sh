#!/bin/bash
set -euo pipefail
work=$1
top=$2
sources=$3
shift 3

# Timing checks and path delays of the cell models stay off, so every cell switches in zero time.
exec poppy sim -nospecify --threads 1 --build-threads 1 --timescale 1ns/1ps \
  --cache "$work/cache" -I "$work" --top "$top" -f "$sources" "$@"
