#!/usr/bin/env bash
# Usage: tests/unit/run.sh [test ...]
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
cells="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
srams="$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
       $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
       $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

declare -A sources
sources[tb_svc_sram]="rtl/svc_sram_256x64.sv $srams"
sources[tb_svc_mbist]="rtl/svc_mbist.sv rtl/svc_sram_256x64.sv rtl/svc_sram_256x32.sv $srams"
sources[tb_svc_tap]="rtl/svc_tap.sv rtl/svc_sync.sv rtl/svc_reset_sync.sv rtl/svc_mbist.sv rtl/svc_sram_256x32.sv $srams"
sources[tb_svc_power]="rtl/svc_power.sv rtl/svc_sync.sv"
sources[tb_svc_cells]="rtl/svc_clock_gate.sv rtl/svc_clamp.sv rtl/svc_sync.sv rtl/svc_reset_sync.sv $cells"
sources[tb_svc_tile_tags]="rtl/svc_tile_tags.sv"

tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
  tests=(tb_svc_sram tb_svc_mbist tb_svc_tap tb_svc_power tb_svc_cells tb_svc_tile_tags)
fi

failed=()
for test in "${tests[@]}"; do
  if [ -z "${sources[$test]+set}" ]; then
    echo "FAIL $test: no such test"
    failed+=("$test")
    continue
  fi
  out=$build/$test
  rm -rf "$out"
  mkdir -p "$out"

  # Build
  # The kit's SRAM model is read in its FUNCTIONAL form, which has no specify block.
  cd "$root"
  if ! verilator --binary --timing --assert -j 4 \
      --timescale 1ns/1ps -DFUNCTIONAL \
      -Wno-fatal -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
      --top-module "$test" -Mdir "$out/obj" \
      "tests/unit/$test.sv" ${sources[$test]} > "$out/build.log" 2>&1; then
    echo "FAIL $test: build, see $out/build.log"
    failed+=("$test")
    continue
  fi

  # Run
  if ! timeout 60 "$out/obj/V$test" > "$out/run.log" 2>&1; then
    echo "FAIL $test: simulation exited non-zero, see $out/run.log"
    failed+=("$test")
    continue
  fi
  if ! grep -q "^PASS $test" "$out/run.log"; then
    echo "FAIL $test: no pass line, see $out/run.log"
    failed+=("$test")
    continue
  fi
  echo "PASS $test"
done

if [ ${#failed[@]} -ne 0 ]; then
  echo "${#failed[@]} of ${#tests[@]} unit tests failed: ${failed[*]}"
  exit 1
fi
echo "all ${#tests[@]} unit tests passed"
