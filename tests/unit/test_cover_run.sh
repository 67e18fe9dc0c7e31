#!/usr/bin/env bash
# Usage: tests/unit/test_cover_run.sh [test_cover_NAME ...]
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/cover_unit

declare -A sources
sources[test_cover_mbist]="rtl/svc_mbist.sv"
sources[test_cover_async_fifo]="rtl/svc_async_fifo.sv rtl/svc_sync.sv"

tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
  tests=(test_cover_mbist test_cover_async_fifo)
fi

passed=0
failed=0
for test in "${tests[@]}"; do
  if [ -z "${sources[$test]+set}" ]; then
    echo "FAIL $test: no such test"
    failed=$((failed + 1))
    continue
  fi
  out=$build/$test
  rm -rf "$out"
  mkdir -p "$out"
  cd "$root"

  # Build
  if ! verilator --binary --timing --assert -j 2 --timescale 1ns/1ps \
      -Wno-fatal -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
      --top-module "$test" -Mdir "$out/obj" \
      "tests/unit/$test.sv" ${sources[$test]} > "$out/build.log" 2>&1; then
    echo "FAIL $test: build, see $out/build.log"
    failed=$((failed + 1))
    continue
  fi

  # Run
  if timeout 300 "$out/obj/V$test" > "$out/run.log" 2>&1 && grep -q "^PASS $test" "$out/run.log"; then
    echo "PASS $test"
    passed=$((passed + 1))
  else
    grep -m 5 'ERROR\|FAIL' "$out/run.log"
    echo "FAIL $test: see $out/run.log"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
