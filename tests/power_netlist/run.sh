#!/usr/bin/env bash
# Usage: tests/power_netlist/run.sh [--bad CLAMP] [CASE ...]
# POWER_PLUSARGS adds plusargs, such as +power_stop or +power_keep_memories.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

simulate=${POWER_SIM:?POWER_SIM names the simulator script}
netlist=${POWER_NETLIST:-build/flow/synth/dinslaken_svc.v}
build=${POWER_BUILD:-build/power_netlist}

bad=""
if [ "${1:-}" = "--bad" ]; then
  bad=$2
  shift 2
  build=$build/bad
fi

cases=("$@")
if [ ${#cases[@]} -eq 0 ]; then
  cases=(power_owed power axi)
fi

if [ ! -f "$netlist" ]; then
  echo "FAIL no netlist $netlist"
  exit 1
fi

# LISTS
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
srams=(
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
)
mkdir -p "$build"
generate=(python3 tests/power_netlist/power_lists.py --netlist "$netlist" --out "$build/lists"
  --cells "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "${srams[@]}")
if [ -n "$bad" ]; then
  generate+=(--open-clamp "$bad")
fi
if ! "${generate[@]}" > "$build/lists.log" 2>&1; then
  echo "FAIL lists, see $build/lists.log"
  cat "$build/lists.log"
  exit 1
fi
sed 's/^/     /' "$build/lists.log"

{
  echo tb/svc_tb.sv
  echo tb/svc_axi_slave.sv
  echo tests/power_netlist/svc_power_netlist.sv
  echo "$build/lists/gates.v"
  printf '%s\n' "${srams[@]}"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  echo "+incdir+$build/lists"
} > "$build/files.f"

# RUN
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
plusargs=("+period_ns=$period" "+power_lists=$build/lists")
read -r -a extra <<< "${POWER_PLUSARGS:-}"
plusargs+=("${extra[@]}")
if [ -n "$bad" ]; then
  plusargs+=(+power_stop)
fi

failed=()
for name in "${cases[@]}"; do
  log=$build/$name.log
  start=$(date +%s)
  "$simulate" "$build/files.f" "$build/cache" "+test=$name" "${plusargs[@]}" > "$log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  if [ $status -ne 0 ] || grep -q "FAIL" "$log" || ! grep -q "^BENCH PASS" "$log" || ! grep -q "^POWER PASS" "$log"; then
    printf 'FAIL %-8s %5d s  %s\n' "$name" "$seconds" "$(grep -m 1 'FAIL' "$log")"
    failed+=("$name")
  else
    printf 'PASS %-8s %5d s\n' "$name" "$seconds"
  fi
  grep -E '^POWER (off|on) ' "$log" | sed 's/^/     /'
  grep '^POWER FIGURE' "$log" | sed 's/^POWER FIGURE/     /'
done

# A bad netlist passes only where an always-on flop was seen to turn unknown.
if [ -n "$bad" ]; then
  if [ ${#failed[@]} -ne ${#cases[@]} ]; then
    echo "FAIL the netlist with $bad open passed"
    exit 1
  fi
  for name in "${cases[@]}"; do
    if ! grep -q "^POWER FAIL always-on flop" "$build/$name.log"; then
      echo "FAIL the netlist with $bad open failed in $name, but no always-on flop turned unknown"
      exit 1
    fi
    grep -m 3 "^POWER FAIL always-on flop" "$build/$name.log" | sed 's/^/     /'
  done
  echo "the netlist with $bad open failed as it must"
  exit 0
fi

if [ ${#failed[@]} -ne 0 ]; then
  echo "${#failed[@]} of ${#cases[@]} cases failed on the netlist: ${failed[*]}"
  exit 1
fi
echo "all ${#cases[@]} cases passed on the netlist"
