#!/usr/bin/env bash
# Usage: tools/sim_poppy.sh [CASE ...]
# Runs the top-level testbench in Poppy, four-state, so that unknown outputs are seen.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=$root/build/bench/poppy
mkdir -p "$build"

kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
{
  echo tb/svc_tb.sv
  echo tb/svc_axi_slave.sv
  python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))'
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
} > "$build/files.f"

cases=("$@")
if [ ${#cases[@]} -eq 0 ]; then
  mapfile -t cases < <(python3 -c '
import json
for entry in json.load(open("design.json"))["bench"]["plusargs"]:
    print(entry.split("=", 1)[1].split()[0])')
fi

period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
failed=()
for name in "${cases[@]}"; do
  log=$build/$name.log
  timeout 600 poppy sim -f "$build/files.f" --top svc_tb --timescale 1ns/1ps -DFUNCTIONAL \
    --cache "$build/cache" --seed 1 "+test=$name" "+period_ns=$period" > "$log" 2>&1
  status=$?
  if [ $status -ne 0 ] || grep -q "BENCH FAIL" "$log" || ! grep -q "^BENCH PASS" "$log"; then
    echo "FAIL $name: $(grep -m 1 'BENCH FAIL' "$log"), see $log"
    failed+=("$name")
  else
    echo "PASS $name"
  fi
done

if [ ${#failed[@]} -ne 0 ]; then
  echo "${#failed[@]} of ${#cases[@]} cases failed in the four-state simulator: ${failed[*]}"
  exit 1
fi
echo "all ${#cases[@]} cases passed in the four-state simulator"
