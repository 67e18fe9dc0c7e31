#!/usr/bin/env bash
# Usage: tests/scan/run.sh [-b] NETLIST CHAINS OUT_DIR
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

broken=0
if [ "${1:-}" = "-b" ]; then
  broken=1
  shift
fi
if [ $# -ne 3 ]; then
  echo "usage: $0 [-b] NETLIST CHAINS OUT_DIR"
  exit 2
fi
netlist=$1
chains=$2
out=$3
if [ -z "${SCAN_SIMULATOR:-}" ]; then
  echo "FAIL scan shift: SCAN_SIMULATOR names no simulator"
  exit 1
fi
for file in "$netlist" "$chains"; do
  if [ ! -s "$file" ]; then
    echo "FAIL scan shift: $file is missing"
    exit 1
  fi
done
mkdir -p "$out"

# CHAIN LENGTHS
python3 - "$chains" "$out/lengths.hex" <<'PY' || exit 1
import csv, sys
lengths = [0] * 16
for row in csv.DictReader(open(sys.argv[1]), delimiter="\t"):
    lengths[int(row["chain"])] += 1
if not any(lengths):
    sys.exit(f"FAIL scan shift: no chains in {sys.argv[1]}")
open(sys.argv[2], "w").write("".join(f"{n:x}\n" for n in lengths))
PY

# BROKEN COPY
# One scan data pin is moved two flops back along its chain, which shortens
# that chain by one flop. The bench must find it on that port alone.
if [ $broken -eq 1 ]; then
  python3 tests/scan/break_chain.py "$netlist" "$chains" "$out/broken.v" > "$out/broken.txt" || exit 1
  netlist=$out/broken.v
  victim=$(sed -n 's/^chain \([0-9]*\).*/\1/p' "$out/broken.txt")
fi

# SOURCES
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
{
  echo tests/scan/scan_tb.sv
  echo "$netlist"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
} > "$out/files.f"

# RUN
log=$out/shift.log
$SCAN_SIMULATOR "$out/files.f" scan_tb "$out" "+lengths=$out/lengths.hex" > "$log" 2>&1
status=$?
grep -E "^scan_out|^SCAN" "$log"

if [ $broken -eq 0 ]; then
  if [ $status -ne 0 ] || ! grep -q "^SCAN PASS" "$log"; then
    echo "FAIL scan shift on $netlist (exit $status), see $log"
    exit 1
  fi
  echo "PASS scan shift on $netlist"
  exit 0
fi

others=$(grep "^SCAN MISMATCH" "$log" | grep -v "scan_out\[$victim\]" | head -n 1)
if [ $status -eq 0 ] || ! grep -q "^SCAN MISMATCH scan_out\[$victim\]" "$log" || [ -n "$others" ]; then
  echo "FAIL scan shift missed the broken chain $victim (exit $status${others:+, also $others}), see $log"
  exit 1
fi
echo "PASS scan shift found the broken chain $victim"
