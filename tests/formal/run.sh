#!/usr/bin/env bash
# Usage: tests/formal/run.sh [open_store|open_reset|row_tracker ...]
# open_store and open_reset prove a mutant of the template packet's open flag equal to the RTL
# at every output that a search can see. row_tracker proves that the remapper never tracks a
# row's first beat while step_q is 31 outside F_SETUP. Mutated copies and copies with the
# property are written into the build folder only.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/formal
mutants=("$@")
[ ${#mutants[@]} -eq 0 ] && mutants=(open_store open_reset row_tracker)

failed=()
for mutant in "${mutants[@]}"; do
  work=$build/$mutant
  rm -rf "$work"
  mkdir -p "$work"

  if [ "$mutant" = row_tracker ]; then
    cp "$root"/rtl/svc_{rotate,remap_point,tile_tags,bilinear,remap}.sv \
       "$root/tests/formal/stubs.sv" "$root/tests/formal/row_tracker.sby" "$work/"
    if ! python3 - "$work/svc_remap.sv" <<'PYTHON'
import sys
path = sys.argv[1]
text = open(path).read()
end = text.rstrip().rfind("endmodule")
if end < 0 or text.count("endmodule") != 1:
    sys.exit("rtl/svc_remap.sv does not end with its only endmodule")
check = '''
  // FORMAL
  logic formal_started_q = 1'b0;

  always_ff @(posedge clk) formal_started_q <= 1'b1;

  always_comb begin
    if (!formal_started_q) assume (!rst_n);
  end

  always_ff @(posedge gclk) begin
    if (formal_started_q && rst_n) assert (!(step_q == 6'd31 && frame_q != F_SETUP && track && walk_first));
  end

'''
open(path, "w").write(text[:end] + check + text[end:])
PYTHON
    then
      failed+=("$mutant")
      continue
    fi
    (cd "$work" && timeout 3600 sby -f row_tracker.sby > sby.log 2>&1)
    result=$(grep -o 'DONE (PASS\|DONE (FAIL\|DONE (UNKNOWN\|DONE (ERROR\|DONE (TIMEOUT' "$work/sby.log" | tail -n 1)
    if [ "$result" = "DONE (PASS" ]; then
      echo "PASS $mutant: proved ($(grep -o 'Elapsed clock time.*' "$work/sby.log" | tail -n 1))"
    else
      echo "FAIL $mutant: ${result:-no result}, see $work/sby.log"
      failed+=("$mutant")
    fi
    continue
  fi

  cp "$root/rtl/svc_config.sv" "$root/tests/formal/template_open.sv" "$root/tests/formal/template_open.sby" "$work/"

  # CONE OF THE OPEN FLAG
  # The harness compares only the outputs that tpl_open_q can reach, so the cone must not grow.
  cone=$(cd "$work" && yosys -q -p "plugin -i slang; read_slang --top svc_config --compat vcs svc_config.sv; \
    proc; flatten; opt_clean; tee -q -o cone.txt select -list w:tpl_open_q %co* o:* %i" > cone.log 2>&1 \
    && sort cone.txt | tr '\n' ' ')
  if [ "$cone" != "svc_config/status svc_config/template_valid svc_config/tpl_active_sel svc_config/tpl_index svc_config/tpl_write " ]; then
    echo "FAIL $mutant: tpl_open_q reaches other outputs: ${cone:-none found, see $work/cone.log}"
    failed+=("$mutant")
    continue
  fi

  # MUTATION
  if ! python3 - "$mutant" "$work" <<'PYTHON'
import sys
mutant, work = sys.argv[1], sys.argv[2]
text = open(f"{work}/svc_config.sv").read()
text = text.replace("module svc_config (", "module svc_config_mutant (", 1)
if mutant == "open_store":
    # the open flag stuck at 1 in the store condition
    old = "assign tpl_store   = write_tpl_data2 & tpl_open_q & trl_ready;"
    new = "assign tpl_store   = write_tpl_data2 & trl_ready;"
    edits = [(old, new)]
elif mutant == "open_reset":
    # the open flag never reset: it leaves the reset block for a block of its own
    edits = [
        ("      tpl_open_q  <= 1'b0;\n      tpl_ready_q <= 1'b0;", "      tpl_ready_q <= 1'b0;"),
        ("        tpl_open_q  <= ~cfg_last;\n", ""),
        ("        if (cfg_valid & cfg_last) begin\n          tpl_open_q <= 1'b0;\n        end\n", ""),
        ("  always_ff @(posedge clk) begin\n    if (write_tpl_data0) begin",
         "  always_ff @(posedge clk) begin\n    if (write_tpl_start) begin\n      tpl_open_q <= ~cfg_last;\n"
         "    end else if (cfg_valid & cfg_last) begin\n      tpl_open_q <= 1'b0;\n    end\n  end\n\n"
         "  always_ff @(posedge clk) begin\n    if (write_tpl_data0) begin"),
    ]
else:
    sys.exit(f"unknown mutant {mutant}")
for old, new in edits:
    if text.count(old) != 1:
        sys.exit(f"{mutant}: the text to mutate is not in rtl/svc_config.sv exactly once")
    text = text.replace(old, new)
open(f"{work}/svc_config_mutant.sv", "w").write(text)
PYTHON
  then
    failed+=("$mutant")
    continue
  fi

  # PROOF
  (cd "$work" && timeout 3600 sby -f template_open.sby > sby.log 2>&1)
  result=$(grep -o 'DONE (PASS\|DONE (FAIL\|DONE (UNKNOWN\|DONE (ERROR\|DONE (TIMEOUT' "$work/sby.log" | tail -n 1)
  if [ "$result" = "DONE (PASS" ]; then
    echo "PASS $mutant: proved ($(grep -o 'Elapsed clock time.*' "$work/sby.log" | tail -n 1))"
  else
    echo "FAIL $mutant: ${result:-no result}, see $work/sby.log"
    failed+=("$mutant")
  fi
done

[ ${#failed[@]} -eq 0 ] || exit 1
