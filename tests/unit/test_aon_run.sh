#!/usr/bin/env bash
# Builds and runs the always-on unit tests in the simulator, in build/aon/.
# Usage: tests/unit/test_aon_run.sh [delay|delay_odd_rows|compositor|config|config_queue ...]
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=$root/build/aon

names=("$@")
if [ ${#names[@]} -eq 0 ]; then
  names=(delay delay_odd_rows compositor config config_queue)
fi

passed=0
failed=0
for name in "${names[@]}"; do
  dir=$build/$name
  mkdir -p "$dir"
  if ! verilator --binary --timing -j 4 -f "tests/unit/test_aon_$name.f" -Mdir "$dir" >"$dir/build.log" 2>&1; then
    echo "FAIL test_aon_$name: build failed, see $dir/build.log"
    failed=$((failed + 1))
    continue
  fi
  if "$dir/Vtest_aon_$name" >"$dir/run.log" 2>&1 && grep -q '^1 passed, 0 failed' "$dir/run.log"; then
    echo "PASS test_aon_$name"
    passed=$((passed + 1))
  else
    tail -5 "$dir/run.log"
    echo "FAIL test_aon_$name"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
