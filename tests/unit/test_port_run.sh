#!/usr/bin/env bash
# Usage: tests/unit/test_port_run.sh [test_port_power] [test_port_reset]
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/port
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
models="$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
        $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
        $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
        $kit/sg13g2_stdcell/verilog/sg13g2_udp.v
        $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
cd "$root"
design=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
if [ -z "$design" ]; then
  echo "FAIL no design files in design.json"
  exit 1
fi

tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
  tests=(test_port_power test_port_reset)
fi

passed=0
failed=0
for test in "${tests[@]}"; do
  out=$build/$test
  rm -rf "$out"
  mkdir -p "$out"

  # Build
  # The kit's SRAM model is read in its FUNCTIONAL form, which has no specify block.
  if ! verilator --binary --timing --assert -j 4 -Itests/unit \
      --timescale 1ns/1ps -DFUNCTIONAL \
      -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-ZERODLY \
      --top-module "$test" -Mdir "$out/obj" \
      "tests/unit/$test.sv" tests/unit/test_port_slave.sv $design $models > "$out/build.log" 2>&1; then
    echo "FAIL $test: build, see $out/build.log"
    failed=$((failed + 1))
    continue
  fi

  # Run
  if timeout 600 "$out/obj/V$test" > "$out/run.log" 2>&1 && grep -q "^PASS $test" "$out/run.log"; then
    echo "PASS $test"
    passed=$((passed + 1))
  else
    echo "FAIL $test: see $out/run.log"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
