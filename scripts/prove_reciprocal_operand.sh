#!/bin/bash
# equivalence of the reciprocal with its operand register against the reciprocal fed by the lanes
# usage: scripts/prove_reciprocal_operand.sh GOLD_COMMIT [OUT] ; the gate side is the working tree's rtl, or RTL_DIR
#
# gold: the return crossbar and the reciprocal of GOLD_COMMIT; gate: the reciprocal alone; both sit in
# tests/proofs/reciprocal_operand_wrap.sv with legal result-port inputs, each clock gate made the enable of its
# registers (tests/proofs/ungate.py), flattened, without assertions, every register starting at zero
# a direct yosys-abc dsec of the two sides stopped undecided (conflict limit), so the proof cuts them where the first
# stage takes its inputs (tests/proofs/cut.py) and proves four steps, each with yosys-abc:
#   1. gold equals gold with the cut wires named (dsec)
#   2. gate equals gate with the cut wires named, which give zero while the operand register is empty (dsec)
#   3. the cut wires of both sides are equal in every cycle (a miter with them as its only outputs, dprove)
#   4. with the cut wires made free inputs of both, the rest of the two sides is equal (a miter on w_*, dprove)
# 3 and 4 give gold equal to the gate with named wires, and 1 and 2 tie those to the two designs
set -euo pipefail
gold_rev=${1:?usage: $0 GOLD_COMMIT [OUT]}
out=${2:-build/proof-reciprocal-operand}
gate_dir=${RTL_DIR:-rtl}
rm -rf "$out"
mkdir -p "$out/gold.in" "$out/gold" "$out/gate" "$out/gold_cut" "$out/gate_cut" "$out/gold_free" "$out/gate_free" \
  "$out/prefixed_cut" "$out/prefixed_free"
modules="lisr_pkg.sv lisr_recip_table.sv lisr_recip_pixel.sv lisr_reciprocal.sv lisr_return_xbar.sv"
for m in $modules; do
  git show "$gold_rev:rtl/$m" > "$out/gold.in/$m" || { echo "PROOF FAIL: $m not in $gold_rev"; exit 1; }
  test -f "$gate_dir/$m" || { echo "PROOF FAIL: $gate_dir/$m is missing"; exit 1; }
done
python3 tests/proofs/ungate.py "$out/gold.in" "$out/gold" $modules
python3 tests/proofs/ungate.py "$gate_dir" "$out/gate" $modules
cp "$out"/gold/*.sv "$out/gold_cut/"
cp "$out"/gate/*.sv "$out/gate_cut/"
cp "$out"/gold/*.sv "$out/gold_free/"
cp "$out"/gate/*.sv "$out/gate_free/"
python3 tests/proofs/cut.py lanes "$out/gold/lisr_reciprocal.sv" "$out/gold_cut/lisr_reciprocal.sv"
python3 tests/proofs/cut.py operand "$out/gate/lisr_reciprocal.sv" "$out/gate_cut/lisr_reciprocal.sv"
python3 tests/proofs/cut.py lanes "$out/gold/lisr_reciprocal.sv" "$out/gold_free/lisr_reciprocal.sv" free
python3 tests/proofs/cut.py operand "$out/gate/lisr_reciprocal.sv" "$out/gate_free/lisr_reciprocal.sv" free
wrap=tests/proofs/reciprocal_operand_wrap.sv

# one side as an aiger file, for dsec
aiger() {
  local dir=$1 define=$2 name=$3
  local files=""
  for m in $modules; do files="$files $out/$dir/$m"; done
  yosys -q -l "$out/$name.log" -p "
    read_slang $define --top reciprocal_operand_wrap $files $wrap
    hierarchy -check -top reciprocal_operand_wrap
    proc
    memory
    memory_map
    flatten
    chformal -remove
    delete t:\$print t:\$check
    opt_clean
    setundef -zero -init
    opt -fast
    formalff -clk2ff
    techmap
    opt -fast
    dffunmap
    aigmap
    opt_clean
    write_aiger -zinit -map $out/$name.map $out/$name.aig
  " > "$out/$name.out" 2>&1 || { echo "PROOF FAIL: yosys could not build $name, see $out/$name.log"; exit 1; }
}
dsec_step() {
  local step=$1 first=$2 second=$3
  cmp -s <(grep -E '^(input|output)' "$out/$first.map") <(grep -E '^(input|output)' "$out/$second.map") \
    || { echo "PROOF FAIL: step $step: $first and $second differ in their ports"; exit 1; }
  (cd "$out" && timeout 1800 yosys-abc -c "dsec $first.aig $second.aig") > "$out/step$step.log" 2>&1 || true
  grep -q "Networks are equivalent" "$out/step$step.log" \
    || { tail -3 "$out/step$step.log"; echo "PROOF FAIL: step $step: $first and $second not proved equal"; exit 1; }
  echo "step $step: $first equals $second ($(grep -o 'Time = *[0-9.]* sec' "$out/step$step.log" | tail -1))"
}
aiger gold "-D LANES" gold
aiger gold_cut "-D LANES" gold_cut
aiger gate "" gate
aiger gate_cut "" gate_cut
dsec_step 1 gold gold_cut
dsec_step 2 gate gate_cut

# steps 3 and 4 each in one design: the gold side's modules take a prefix
for kind in cut free; do
  for m in $modules; do
    sed -E 's/\blisr_(recip_table|recip_pixel|reciprocal|return_xbar)\b/gold_lisr_\1/g' "$out/gold_$kind/$m" \
      > "$out/prefixed_$kind/$m"
  done
  sed -E 's/\blisr_(recip_table|recip_pixel|reciprocal|return_xbar)\b/gold_lisr_\1/g' $wrap > "$out/prefixed_$kind/wrap.sv"
done
miter_step() {
  local step=$1 kind=$2 define=$3 commands=$4
  local gold_files="" gate_files=""
  for m in $modules; do gold_files="$gold_files $out/prefixed_$kind/$m"; gate_files="$gate_files $out/gate_$kind/$m"; done
  yosys -q -l "$out/step$step.yosys.log" -p "
    read_slang -D LANES $define --top reciprocal_operand_wrap $gold_files $out/prefixed_$kind/wrap.sv
    rename reciprocal_operand_wrap gold_wrap
    read_slang $define --top reciprocal_operand_wrap $gate_files $wrap
    rename reciprocal_operand_wrap gate_wrap
    setattr -mod -unset top
    proc
    memory
    memory_map
    flatten
    chformal -remove
    delete t:\$print t:\$check
    opt_clean
    setundef -zero -init
    $commands
    miter -equiv -flatten gold_wrap gate_wrap miter
    hierarchy -top miter
    opt -fast
    formalff -clk2ff
    techmap
    opt -fast
    dffunmap
    aigmap
    opt_clean
    stat
    write_aiger -zinit $out/step$step.aig
  " > "$out/step$step.yosys.out" 2>&1 || { echo "PROOF FAIL: yosys could not build step $step, see $out/step$step.yosys.log"; exit 1; }
  (cd "$out" && timeout 1800 yosys-abc -c "read step$step.aig; dprove -v -F 2 -C 1000000 -G 100000000 -E 100000 -T 600") > "$out/step$step.log" 2>&1 || true
  # a miter whose two sides merged into one during its build has no registers left, and abc then runs a
  # combinational check, where UNSATISFIABLE means that no input makes the two sides differ
  grep -q "Networks are equivalent" "$out/step$step.log" \
    || { grep -q "Running CEC" "$out/step$step.log" && grep -qx "UNSATISFIABLE *Time = *[0-9.]* sec" "$out/step$step.log"; } \
    || { tail -3 "$out/step$step.log"; echo "PROOF FAIL: step $step not proved"; exit 1; }
  echo "step $step: proved ($(grep -o 'Time = *[0-9.]* sec' "$out/step$step.log" | tail -1))"
}
cuts="w:u_reciprocal.cut_valid w:u_reciprocal.cut_quad w:u_reciprocal.cut_half w:u_reciprocal.cut_lower w:u_reciprocal.cut_upper"
miter_step 3 cut "" "expose gold_wrap/$(echo $cuts | sed 's# # gold_wrap/#g') gate_wrap/$(echo $cuts | sed 's# # gate_wrap/#g'); delete -port gold_wrap/w:w_* gate_wrap/w:w_*"
miter_step 4 free "-D FREE" ""
echo "PROOF PASS: the reciprocal with its operand register equals the lanes' select, from the common zero state"
