#!/usr/bin/env bash
# Usage: tools/scan_sim.sh FILE_LIST TOP BUILD_DIR [PLUSARG ...]
# Runs a gate-level bench in Poppy, four-state, from X, without the cells' timing.
set -u
files=$1
top=$2
build=$3
shift 3
exec timeout 3600 poppy sim -f "$files" --top "$top" --timescale 1ns/1ps -nospecify -DFUNCTIONAL \
  --cache "$build/cache" --seed 1 "$@"
