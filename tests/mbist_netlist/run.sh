#!/usr/bin/env bash
# Usage: tests/mbist_netlist/run.sh [--bad INSTANCE [--mode invert|stuck0] [--bit N]] NETLIST OUT_DIR
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

bad=""
mode=invert
bit=0
while [ $# -gt 0 ]; do
  case $1 in
    --bad) bad=$2; shift 2 ;;
    --mode) mode=$2; shift 2 ;;
    --bit) bit=$2; shift 2 ;;
    *) break ;;
  esac
done
if [ $# -ne 2 ]; then
  echo "usage: $0 [--bad INSTANCE [--mode invert|stuck0] [--bit N]] NETLIST OUT_DIR"
  exit 2
fi
netlist=$1
out=$2
if [ -z "${MBIST_SIMULATOR:-}" ]; then
  echo "FAIL MBIST netlist: MBIST_SIMULATOR names no simulator"
  exit 1
fi
if [ ! -s "$netlist" ]; then
  echo "FAIL MBIST netlist: $netlist is missing"
  exit 1
fi
mkdir -p "$out"

# CORRUPTED COPY
if [ -n "$bad" ]; then
  python3 tests/mbist_netlist/corrupt_dout.py --mode "$mode" --bit "$bit" "$netlist" "$bad" "$out/bad.v" \
    > "$out/bad.txt" 2>&1 || { cat "$out/bad.txt"; exit 1; }
  cat "$out/bad.txt"
  netlist=$out/bad.v
fi

macros=$(grep -c '^ *RM_IHPSG13_' "$netlist")
if [ "$macros" -ne 18 ]; then
  echo "FAIL MBIST netlist: $macros SRAM macros in $netlist, 18 expected"
  exit 1
fi

# SOURCES
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
{
  echo tests/mbist_netlist/mbist_netlist_tb.sv
  echo "$netlist"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
} > "$out/files.f"

# RUN
log=$out/mbist.log
begin=$(date +%s)
$MBIST_SIMULATOR "$out/files.f" mbist_netlist_tb "$out" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - begin ))
grep -E '^MBIST' "$log"
echo "simulation $seconds s, exit $status"

# Every named SRAM must be a macro of the netlist.
lines=$(grep -c '^MBIST SRAM' "$log")
if [ "$lines" -ne 18 ]; then
  echo "FAIL MBIST netlist: $lines SRAM results in $log, 18 expected"
  exit 1
fi
awk '$1 ~ /^RM_IHPSG13_/ {print substr($2, 2)}' "$netlist" | sort > "$out/macros.txt"
awk '/^MBIST SRAM/ {print $4}' "$log" | sort > "$out/named.txt"
if ! cmp -s "$out/macros.txt" "$out/named.txt"; then
  echo "FAIL MBIST netlist: the SRAMs named by the bench are not the netlist's macros"
  diff "$out/named.txt" "$out/macros.txt"
  exit 1
fi

if [ -z "$bad" ]; then
  if [ $status -ne 0 ] || grep -q '^MBIST FAIL' "$log" || ! grep -q '^MBIST PASS 18 SRAMs' "$log"; then
    echo "FAIL MBIST on $netlist, see $log"
    exit 1
  fi
  echo "PASS MBIST on $netlist"
  exit 0
fi

# The corrupted SRAM alone must fail.
victim=$(awk -v name="$bad" '$1 == "MBIST" && $2 == "SRAM" && $4 == name {print $7}' "$log")
others=$(awk -v name="$bad" '$1 == "MBIST" && $2 == "SRAM" && $4 != name && $7 != "passed"' "$log")
if [ $status -eq 0 ] || [ "$victim" != "failed" ] || [ -n "$others" ]; then
  echo "FAIL MBIST missed the corrupted SRAM $bad (exit $status, $bad ${victim:-absent}${others:+, others not passed})"
  exit 1
fi
echo "PASS MBIST found the corrupted SRAM $bad"
