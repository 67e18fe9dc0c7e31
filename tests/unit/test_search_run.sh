#!/usr/bin/env bash
# Builds and runs the search unit tests in the simulator, in build/search/.
# Usage: tests/unit/test_search_run.sh [cordic|correlator|edge|edge_cut|edge_held|edge_rows|edge_sets|swap ...]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/search
rtl=$root/rtl
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

kit_models=(
  "$srams/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$srams/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$cells/sg13g2_stdcell.v"
  "$cells/sg13g2_udp.v"
)

passed=0
failed=0

# build NAME TOP [options and files]
run_test() {
  local name=$1
  local top=$2
  shift 2
  local dir=$build/$name
  mkdir -p "$dir"
  if ! verilator --binary --timing --assert -j 4 --timescale 1ns/1ps -Wno-SPECIFYIGN -I"$root/tests/unit" \
      --top-module "$top" -Mdir "$dir/obj" "$@" >"$dir/build.log" 2>&1; then
    echo "$name: build failed, see $dir/build.log"
    failed=$((failed + 1))
    return
  fi
  "$dir/obj/V$top" >"$dir/run.log" 2>&1 || true
  grep -E '^(PASS|FAIL)|cycles|%Error' "$dir/run.log" | head -40 || true
  if grep -q '^PASS' "$dir/run.log" && ! grep -q '%Error' "$dir/run.log"; then
    passed=$((passed + 1))
  else
    echo "$name: failed, see $dir/run.log"
    failed=$((failed + 1))
  fi
}

tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
  tests=(cordic correlator edge edge_cut edge_held edge_rows edge_sets swap)
fi

for test in "${tests[@]}"; do
  case $test in
    cordic)
      run_test cordic test_search_cordic \
        "$root/tests/unit/test_search_cordic.sv" \
        "$rtl/svc_cordic_vector.sv" "$rtl/svc_polar_bin.sv"
      ;;
    correlator)
      for columns in 40 41 96 128; do
        run_test "correlator_$columns" test_search_correlator -GCORR_COLUMNS=$columns \
          "$root/tests/unit/test_search_correlator.sv" \
          "$rtl/svc_correlator.sv" "$rtl/svc_corr_column.sv" "$rtl/svc_peak.sv" \
          "$rtl/svc_sram_256x64.sv" "$rtl/svc_clock_gate.sv" "${kit_models[@]}"
      done
      ;;
    edge)
      for columns in 40 96 128; do
        run_test "edge_$columns" test_search_edge -GCORR_COLUMNS=$columns \
          "$root/tests/unit/test_search_edge.sv" \
          "$rtl/svc_edge.sv" "$rtl/svc_cordic_vector.sv" "$rtl/svc_polar_bin.sv" \
          "$rtl/svc_correlator.sv" "$rtl/svc_corr_column.sv" "$rtl/svc_peak.sv" \
          "$rtl/svc_sram_256x64.sv" "$rtl/svc_sram_256x32.sv" "$rtl/svc_clock_gate.sv" \
          "${kit_models[@]}"
      done
      ;;
    edge_cut|edge_held|edge_rows|edge_sets)
      run_test "$test" "test_search_$test" \
        "$root/tests/unit/test_search_$test.sv" \
        "$rtl/svc_edge.sv" "$rtl/svc_cordic_vector.sv" "$rtl/svc_polar_bin.sv" \
        "$rtl/svc_correlator.sv" "$rtl/svc_corr_column.sv" "$rtl/svc_peak.sv" \
        "$rtl/svc_sram_256x64.sv" "$rtl/svc_sram_256x32.sv" "$rtl/svc_clock_gate.sv" \
        "${kit_models[@]}"
      ;;
    swap)
      for columns in 40 70 128; do
        run_test "swap_$columns" test_search_swap -GCORR_COLUMNS=$columns -Wno-MULTIDRIVEN \
          "$root/tests/unit/test_search_swap.sv" "$rtl/svc_config.sv" \
          "$rtl/svc_edge.sv" "$rtl/svc_cordic_vector.sv" "$rtl/svc_polar_bin.sv" \
          "$rtl/svc_correlator.sv" "$rtl/svc_corr_column.sv" "$rtl/svc_peak.sv" \
          "$rtl/svc_sram_256x64.sv" "$rtl/svc_sram_256x32.sv" "$rtl/svc_clock_gate.sv" \
          "${kit_models[@]}"
      done
      ;;
    *)
      echo "unknown test $test"
      failed=$((failed + 1))
      ;;
  esac
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
