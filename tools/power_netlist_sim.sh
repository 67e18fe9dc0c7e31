#!/usr/bin/env bash
# Usage: tools/power_netlist_sim.sh FILE_LIST CACHE PLUSARG...
set -u

files=$1
cache=$2
shift 2

# Two threads at most, on the simulation cores. The longest case (power, on
# the 60,000-cycle stimulus) took 1,495 s on two free cores, and 2,400 s was
# not enough on one shared core, so the time-out is 90 minutes.
exec taskset -c "${SIM_CPUS:-0-6}" timeout "${POWER_TIMEOUT:-5400}" \
  poppy sim -f "$files" --top svc_tb --timescale 1ns/1ps -DFUNCTIONAL -nospecify \
  --threads 2 --cache "$cache" --seed 1 "$@"
