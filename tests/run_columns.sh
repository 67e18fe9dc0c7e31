#!/usr/bin/env bash
# Usage: tests/run_columns.sh
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

# The hitch search must end within 1,500 cycles at every column count.
limit=1500
failed=0
for columns in 40 41 128; do
  log=build/bench/CORR_COLUMNS_$columns.workload.log
  mkdir -p build/bench
  tests/run_bench.sh -G CORR_COLUMNS=$columns workload > "$log" 2>&1
  status=$?
  cycles=$(sed -n 's/^ *FIGURE hitch_cycles \([0-9]*\)$/\1/p' "$log" | tail -n 1)
  if [ $status -ne 0 ]; then
    echo "FAIL CORR_COLUMNS=$columns: workload failed, see $log"
    failed=1
  elif [ -z "$cycles" ]; then
    echo "FAIL CORR_COLUMNS=$columns: no hitch_cycles figure, see $log"
    failed=1
  elif [ "$cycles" -gt $limit ]; then
    echo "FAIL CORR_COLUMNS=$columns: hitch_cycles $cycles over $limit"
    failed=1
  else
    echo "PASS CORR_COLUMNS=$columns: hitch_cycles $cycles"
  fi
done
exit $failed
