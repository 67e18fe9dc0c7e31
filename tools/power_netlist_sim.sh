#!/usr/bin/env bash
# Usage: tools/power_netlist_sim.sh FILE_LIST CACHE PLUSARG...
set -u

files=$1
cache=$2
shift 2

# Two threads at most, on the simulation cores.
exec taskset -c "${SIM_CPUS:-0-6}" timeout "${POWER_TIMEOUT:-2400}" \
  poppy sim -f "$files" --top svc_tb --timescale 1ns/1ps -DFUNCTIONAL -nospecify \
  --threads 2 --cache "$cache" --seed 1 "$@"
