#!/usr/bin/env bash
# Usage: tests/coverage/run.sh
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=$root/build/coverage
data=$build/dat
rm -rf "$data"
mkdir -p "$data"

kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
SRAMS="$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
       $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
       $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
CELLS="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
options=(--binary --timing -j 2 --timescale 1ns/1ps --coverage-line --coverage-expr
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-ZERODLY
  -CFLAGS -DVL_USER_STOP "$root/tests/coverage/stop.cpp")
misses=()

# build NAME TOP [options and files]
build() {
  local name=$1 top=$2
  shift 2
  mkdir -p "$build/$name"
  if ! verilator "${options[@]}" --top-module "$top" -Mdir "$build/$name/obj" "$@" \
      > "$build/$name/build.log" 2>&1; then
    echo "FAIL build of $name, see $build/$name/build.log"
    exit 1
  fi
}

# BENCH
# Every signed-off case, and the listed cases that still fail, whose data count all the same.
mapfile -t cases < <(python3 -c '
import json
for entry in json.load(open("design.json"))["bench"]["plusargs"]:
    print(entry.split("=", 1)[1].split()[0])')
mapfile -t listed < <(awk '$1 !~ /:/ { print $1 }' signoff/pending)
for name in "${listed[@]}"; do
  [ -d "tests/cases/$name" ] && cases+=("$name")
done

DESIGN=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
build bench svc_tb -DFUNCTIONAL tb/svc_tb.sv tb/svc_axi_slave.sv $DESIGN $SRAMS $CELLS

period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
rm -f "$build/bench/misses.txt"
printf '%s\n' "${cases[@]}" | xargs -P 2 -I{} sh -c \
  "timeout 300 '$build/bench/obj/Vsvc_tb' +test={} +period_ns=$period \
     +verilator+coverage+file+'$data/bench_{}.dat' > '$build/bench/{}.log' 2>&1; \
   grep -q '^BENCH PASS' '$build/bench/{}.log' && ! grep -q 'BENCH FAIL' '$build/bench/{}.log' \
     || echo '{}' >> '$build/bench/misses.txt'"
if [ -f "$build/bench/misses.txt" ]; then
  mapfile -t failed < "$build/bench/misses.txt"
  rm "$build/bench/misses.txt"
  misses+=("${failed[@]/#/bench }")
fi

# UNIT TESTS
while read -r name top rest; do
  case $name in ''|'#'*) continue ;; esac
  eval "set -- $rest"
  build "$name" "$top" "$@"
  if ! timeout 600 "$build/$name/obj/V$top" +verilator+coverage+file+"$data/unit_$name.dat" \
      > "$build/$name/run.log" 2>&1 || grep -q '^FAIL\|%Error\|%Fatal' "$build/$name/run.log"; then
    misses+=("unit $name")
  fi
done < tests/coverage/units.txt

listed=$(cat tests/coverage/units.txt $(grep -o 'tests/unit/[a-z_]*\.f' tests/coverage/units.txt))
for file in tests/unit/*.sv; do
  grep -qF "$file" <<< "$listed" || echo "WARN not measured: $file"
done

for miss in "${misses[@]}"; do
  echo "MISS $miss"
done

# MERGE
expected=$(( ${#cases[@]} + $(grep -cv '^\s*\(#\|$\)' tests/coverage/units.txt) ))
found=$(find "$data" -name '*.dat' | wc -l)
if [ "$found" -lt "$expected" ]; then
  echo "FAIL $found coverage files for $expected runs"
  exit 1
fi
verilator_coverage --write "$build/merged.dat" "$data"/*.dat > "$build/merge.log" 2>&1 || {
  echo "FAIL merge, see $build/merge.log"
  exit 1
}

# THRESHOLD
# The check must refuse the data of one short case before its verdict on the merge counts.
if python3 tests/coverage/report.py --exclude tests/coverage/exclude.txt "$data/bench_tap.dat" \
    > "$build/one_case.txt"; then
  echo "FAIL the threshold check passed the tap case alone"
  exit 1
fi
echo "threshold check refuses the tap case alone: $(grep '^total' "$build/one_case.txt")"

python3 tests/coverage/report.py --exclude tests/coverage/exclude.txt \
  --missed "$build/missed.txt" "$build/merged.dat" | tee "$build/report.txt"
exit "${PIPESTATUS[0]}"
