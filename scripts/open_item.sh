#!/usr/bin/env bash
# Usage: scripts/open_item.sh KEY COMMAND...
# Runs one of the project's own checks. A failure passes only while signoff/pending
# lists KEY (a key without a colon), and a listed check that passes fails, so that
# its row is removed.
set -u
key=$1
shift
pending=${PENDING:-signoff/pending}

listed=0
if awk -v key="$key" '$1 == key { found = 1 } END { exit !found }' "$pending"; then
  listed=1
fi

"$@"
status=$?

if [ "$status" -eq 0 ] && [ "$listed" -eq 1 ]; then
  echo "FAIL $key passes but is still listed in $pending: remove its row"
  exit 1
fi
if [ "$status" -ne 0 ] && [ "$listed" -eq 1 ]; then
  echo "OPEN $key failed (exit $status) and is listed in $pending: $(awk -v key="$key" '$1 == key { $1 = ""; print; exit }' "$pending")"
  exit 0
fi
if [ "$status" -ne 0 ]; then
  echo "FAIL $key (exit $status)"
  exit "$status"
fi
echo "PASS $key"
