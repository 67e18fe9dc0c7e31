#!/usr/bin/env bash
# Usage: tests/power_netlist/run.sh [--bad-clamp CLAMP | --bad-buffer NET | --bad-group NET | --bad-ack] [CASE ...]
# POWER_PLUSARGS adds plusargs, such as +power_stop or +power_keep_memories.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

simulate=${POWER_SIM:?POWER_SIM names the simulator script}
netlist=${POWER_NETLIST:-build/flow/final.v}
layout=${POWER_DEF:-build/flow/final.def}
build=${POWER_BUILD:-build/power_netlist}

bad=""
bad_option=()
case "${1:-}" in
  --bad-clamp) bad=clamp; bad_option=(--open-clamp "$2"); shift 2 ;;
  --bad-buffer) bad=buffer; bad_option=(--buffer-net "$2"); shift 2 ;;
  --bad-group) bad=group; bad_option=(--buffer-net-ungrouped "$2"); shift 2 ;;
  --bad-ack) bad=ack; bad_option=(--early-ack); shift ;;
esac
if [ -n "$bad" ]; then
  build=$build/bad_$bad
fi

cases=("$@")
if [ ${#cases[@]} -eq 0 ]; then
  cases=(power_owed power power_rate axi)
fi

for input in "$netlist" "$layout"; do
  if [ ! -f "$input" ]; then
    echo "FAIL no file $input"
    exit 1
  fi
done

# LISTS
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
srams=(
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
)
lefs=("$kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef")
for sram in "${srams[@]}"; do
  lefs+=("$kit/sg13g2_sram/lef/$(basename "$sram" .v).lef")
done
mkdir -p "$build"
start=$(date +%s)
python3 tests/power_netlist/power_lists.py --netlist "$netlist" --def "$layout" --out "$build/lists" \
  --lef "${lefs[@]}" --cells "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "${srams[@]}" \
  "${bad_option[@]}" > "$build/lists.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

# A buffer placed in the region but left out of the group must stop the lists.
if [ "$bad" = group ]; then
  sed 's/^/     /' "$build/lists.log" | head -n 8
  if [ $status -ne 0 ] && grep -q "^DOMAIN FAIL power_bad_buffer .* inside region .* not in group" "$build/lists.log"; then
    echo "the layout with a buffer outside the group was refused as it must ($seconds s)"
    exit 0
  fi
  echo "FAIL the layout with a buffer outside the group was not refused"
  exit 1
fi

if [ $status -ne 0 ]; then
  echo "FAIL lists, see $build/lists.log"
  cat "$build/lists.log"
  exit 1
fi
sed 's/^/     /' "$build/lists.log"
echo "     lists written in $seconds s"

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

# A bad copy passes only where every case failed on the power checks: an
# always-on flop unknown with an open clamp, an always-on flop or an output
# unknown while the trailer is off otherwise.
if [ -n "$bad" ]; then
  if [ ${#failed[@]} -ne ${#cases[@]} ]; then
    echo "FAIL the $bad copy passed"
    exit 1
  fi
  expected="^POWER FAIL (always-on flop|output) .*, trailer off"
  if [ "$bad" = clamp ]; then
    expected="^POWER FAIL always-on flop"
  fi
  if [ "$bad" = buffer ] && ! grep -qx "${bad_option[1]}" "$build/lists/trailer_outputs.txt"; then
    echo "FAIL the buffered net ${bad_option[1]} is not among the trailer's outputs"
    exit 1
  fi
  for name in "${cases[@]}"; do
    if ! grep -Eq "$expected" "$build/$name.log"; then
      echo "FAIL the $bad copy failed in $name, but not on the power checks"
      exit 1
    fi
    grep -E -m 3 "$expected" "$build/$name.log" | sed 's/^/     /'
  done
  echo "the $bad copy failed as it must"
  exit 0
fi

if [ ${#failed[@]} -ne 0 ]; then
  echo "${#failed[@]} of ${#cases[@]} cases failed on the netlist: ${failed[*]}"
  exit 1
fi
echo "all ${#cases[@]} cases passed on the netlist"
