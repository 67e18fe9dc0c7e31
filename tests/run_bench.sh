#!/usr/bin/env bash
# Usage: tests/run_bench.sh [-G NAME=VALUE] [CASE ...]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

parameters=()
while getopts "G:" option; do
  case $option in
    G) parameters+=("$OPTARG") ;;
    *) echo "usage: $0 [-G NAME=VALUE] [CASE ...]"; exit 2 ;;
  esac
done
shift $((OPTIND - 1))

# A build with a parameter set stands apart from the default one.
build=$root/build/bench/default
if [ ${#parameters[@]} -ne 0 ]; then
  build=$root/build/bench/$(echo "${parameters[*]}" | tr ' =' '__')
fi

# SOURCES
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
models=(
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
)
mapfile -t design < <(python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["files"]))')
bench=(tb/svc_tb.sv tb/svc_axi_slave.sv)

cases=("$@")
if [ ${#cases[@]} -eq 0 ]; then
  mapfile -t cases < <(python3 -c '
import json
plusargs = (json.load(open("design.json")).get("bench") or {}).get("plusargs") or []
for entry in plusargs:
    print(entry.split("=", 1)[1].split()[0])')
fi
if [ ${#cases[@]} -eq 0 ]; then
  echo "FAIL no cases: design.json lists no bench plusargs"
  exit 1
fi

# BUILD
# A parameter build sets the design's parameters on a copy of the testbench in
# its build folder, because the testbench itself must not override any.
mkdir -p "$build"
if [ ${#parameters[@]} -ne 0 ]; then
  overrides=$(printf '.%s, ' "${parameters[@]}" | sed 's/=\([^,]*\)/(\1)/g; s/, $//')
  sed "s/^  dinslaken_svc dut (/  dinslaken_svc #($overrides) dut (/" tb/svc_tb.sv > "$build/svc_tb.sv"
  bench[0]=$build/svc_tb.sv
fi

# The SRAM models are read in their FUNCTIONAL form, which has no timing checks.
if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -DFUNCTIONAL \
    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-ZERODLY \
    --top-module svc_tb -Mdir "$build/obj" \
    "${bench[@]}" "${design[@]}" "${models[@]}" > "$build/build.log" 2>&1; then
  echo "FAIL build, see $build/build.log"
  exit 1
fi

# RUN
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
failed=()
for name in "${cases[@]}"; do
  log=$build/$name.log
  start=$(date +%s%N)
  timeout 120 "$build/obj/Vsvc_tb" "+test=$name" "+period_ns=$period" > "$log" 2>&1
  status=$?
  milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))
  seconds=$(printf '%d.%03d' $((milliseconds / 1000)) $((milliseconds % 1000)))
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -ne 0 ] || grep -q "BENCH FAIL" "$log" || [ "$last" != "BENCH PASS" ]; then
    printf 'FAIL %-10s %6.1f s  %s\n' "$name" "$seconds" "$(grep -m 1 'BENCH FAIL' "$log")"
    failed+=("$name")
  else
    printf 'PASS %-10s %6.1f s\n' "$name" "$seconds"
  fi
  grep '^FIGURE' "$log" | sed 's/^/     /'
done

if [ ${#failed[@]} -ne 0 ]; then
  echo "${#failed[@]} of ${#cases[@]} cases failed: ${failed[*]}"
  exit 1
fi
echo "all ${#cases[@]} cases passed"
