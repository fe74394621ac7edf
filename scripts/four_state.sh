#!/bin/bash
set -euo pipefail

out=${1:-build/four-state}
rtl_dir=${RTL_DIR:-rtl}
kit=${FLOW_HOME:?FOUR-STATE FAIL: FLOW_HOME is not set}/platforms/asap7
mkdir -p "$out"

# rtl of the top, from another folder when RTL_DIR is set
files=$(python3 -c 'import json; print(" ".join(json.load(open("designs/lisr_top.json"))["files"]))' | sed "s#rtl/#$rtl_dir/#g")
for file in $files; do
  test -f "$file" || { echo "FOUR-STATE FAIL: $file is missing"; exit 1; }
done

# Icarus 13 rejects variable indices into multi-dimensional packed arrays (lisr_issue_queue.sv line 78,
# lisr_allocator.sv line 462) and then aborts on an assertion, so yosys elaborates the rtl into plain verilog
# first. Its muxes give x for an unknown select where the rtl's if would take the else branch.
yosys -q -l "$out/yosys.log" -p "
  read_liberty -lib $kit/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
  read_liberty -lib $kit/lib/NLDM/fakeram_256x64.lib
  read_slang --top lisr_top $files
  hierarchy -check -top lisr_top
  proc
  write_verilog -noattr $out/lisr_top_rtl.v
" || { echo "FOUR-STATE FAIL: yosys could not elaborate the rtl, see $out/yosys.log"; exit 1; }

# the clock gate is the kit's own model, the sram the bench's
iverilog -g2012 -o "$out/four_state.vvp" -s four_state_tb \
  tests/four_state_tb.sv "$out/lisr_top_rtl.v" tb/fakeram_256x64.sv \
  -l "$kit/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$out/iverilog.log" 2>&1 \
  || { cat "$out/iverilog.log"; echo "FOUR-STATE FAIL: iverilog could not compile the bench"; exit 1; }

# rtl assertions that fail are printed by vvp as ERROR lines and count against the check
status=0
vvp -n "$out/four_state.vvp" > "$out/four_state.log" 2>&1 || status=$?
grep -v -e '^ERROR: ' -e '^ *Time: ' "$out/four_state.log" || true
assertions=$(grep -c '^ERROR: ' "$out/four_state.log" || true)
if [ $status -ne 0 ] || ! grep -q '^FOUR-STATE ' "$out/four_state.log"; then
  echo "FOUR-STATE FAIL: the simulation ended without a verdict (exit $status)"
  exit 1
fi
if [ "$assertions" -ne 0 ]; then
  echo "FOUR-STATE FAIL: $assertions rtl assertion failures, see $out/four_state.log"
  exit 1
fi
grep -q '^FOUR-STATE PASS' "$out/four_state.log"
