#!/usr/bin/env bash
# Usage: tests/unit/test_remap_run.sh [test_remap_port] [test_remap_frames] [test_remap_invalidate] [test_remap_rows] [test_remap_flush]
#   [test_remap_top_rows] [test_remap_frame_end] [test_remap_close_frames] [test_remap_behind]
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/remap
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
cells="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
srams="$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
       $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
port="rtl/svc_tile_port.sv rtl/svc_async_fifo.sv rtl/svc_sync.sv rtl/svc_reset_sync.sv"

declare -A sources
sources[test_remap_port]="$port"
sources[test_remap_frames]="rtl/svc_remap.sv rtl/svc_remap_point.sv rtl/svc_tile_tags.sv rtl/svc_rotate.sv
  rtl/svc_bilinear.sv rtl/svc_sram_256x64.sv rtl/svc_clock_gate.sv $port $srams $cells"
sources[test_remap_invalidate]="${sources[test_remap_frames]} rtl/svc_mbist.sv"
sources[test_remap_rows]="${sources[test_remap_frames]}"
sources[test_remap_flush]="${sources[test_remap_frames]}"
sources[test_remap_top_rows]="${sources[test_remap_frames]}"
sources[test_remap_frame_end]="${sources[test_remap_frames]}"
sources[test_remap_close_frames]="${sources[test_remap_frames]}"
sources[test_remap_behind]="${sources[test_remap_frames]}"

tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
  tests=(test_remap_port test_remap_frames test_remap_invalidate test_remap_rows test_remap_flush
         test_remap_top_rows test_remap_frame_end test_remap_close_frames test_remap_behind)
fi

passed=0
failed=0
for test in "${tests[@]}"; do
  out=$build/$test
  rm -rf "$out"
  mkdir -p "$out"
  cd "$root"

  # Build
  # The kit's SRAM model is read in its FUNCTIONAL form, which has no specify block.
  if ! verilator --binary --timing --assert -j 4 -Itests/unit \
      --timescale 1ns/1ps -DFUNCTIONAL \
      -Wno-fatal -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
      --top-module "$test" -Mdir "$out/obj" \
      "tests/unit/$test.sv" ${sources[$test]} > "$out/build.log" 2>&1; then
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
