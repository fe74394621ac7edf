#!/bin/bash
# equivalence of the sample builder's sub-core selects against the sample builder of a given commit
# usage: scripts/prove_sample_builder.sh GOLD_COMMIT [OUT] ; the gate side is the working tree's rtl, or RTL_DIR
#
# both copies sit in tests/proofs/sample_builder_miter.sv, each clock gate made the enable of its registers
# (tests/proofs/ungate.py) and without their own checks. every register starts at zero except the gate's sub-core
# selects, which start free. the miter resets in the first cycle, holds scan_en low, and assumes the protocol of
# the sample builder's checks on the lanes in every cycle outside reset:
#   at most one s first half, on lane0, in a cycle
#   in the next cycle its s second half on lane1 and its t first half on lane0 of the same sub-core, and no other
#   two cycles after it its t second half on lane1 of that sub-core, and no other
# it asserts every output equal, with invariants of the stage registers for the induction
set -euo pipefail
gold_rev=${1:?usage: $0 GOLD_COMMIT [OUT]}
out=${2:-build/proof-sample-builder}
gate_dir=${RTL_DIR:-rtl}
rm -rf "$out"
mkdir -p "$out/gold.in" "$out/gold" "$out/gate"

# the gold copy, and the modules that both copies share
git show "$gold_rev:rtl/lisr_sample_builder.sv" > "$out/gold.in/lisr_sample_builder.sv" \
  || { echo "PROOF FAIL: lisr_sample_builder.sv not in $gold_rev"; exit 1; }
shared="lisr_pkg.sv lisr_fp_add_align.sv lisr_fp_add_round.sv lisr_fp16_convert.sv lisr_ticket_table.sv"
for m in lisr_sample_builder.sv $shared; do
  test -f "$gate_dir/$m" || { echo "PROOF FAIL: $gate_dir/$m is missing"; exit 1; }
done
for m in $shared; do
  git show "$gold_rev:rtl/$m" | cmp -s - "$gate_dir/$m" || { echo "PROOF FAIL: $m differs from $gold_rev"; exit 1; }
done
python3 tests/proofs/ungate.py "$out/gold.in" "$out/gold" lisr_sample_builder.sv
python3 tests/proofs/ungate.py "$gate_dir" "$out/gate" lisr_sample_builder.sv lisr_ticket_table.sv
sed -i 's/^module lisr_sample_builder\b/module gold_sample_builder/' "$out/gold/lisr_sample_builder.sv"
grep -q "^module gold_sample_builder" "$out/gold/lisr_sample_builder.sv" \
  || { echo "PROOF FAIL: module lisr_sample_builder not found in $gold_rev"; exit 1; }
for m in lisr_pkg.sv lisr_fp_add_align.sv lisr_fp_add_round.sv lisr_fp16_convert.sv; do
  cp "$gate_dir/$m" "$out/gate/$m"
done
cp tests/proofs/sample_builder_miter.sv "$out/"

# k-induction from reset, one task for each group of the miter's invariants
groups="control stage2 stage2_ds_dy stage3 stage3_dt_dx stage3_dt_dy stage4 tickets outputs"
sources="lisr_pkg.sv lisr_fp_add_align.sv lisr_fp_add_round.sv lisr_fp16_convert.sv lisr_ticket_table.sv"
sources="$sources gold_sample_builder.sv lisr_sample_builder.sv sample_builder_miter.sv"
{
  echo "[tasks]"
  for group in $groups; do echo "$group"; done
  echo
  echo "[options]"
  echo "mode prove"
  echo "depth 5"
  echo "timeout 600"
  echo
  echo "[engines]"
  echo "smtbmc yices"
  echo
  echo "[script]"
  bit=0
  for group in $groups; do
    echo "$group: read_slang -G PROVED=9'd$((1 << bit)) --top sample_builder_miter $sources"
    bit=$((bit + 1))
  done
  cat <<'SBY'
delete t:$check t:$print %u a:src=sample_builder_miter.sv:* %d
setundef -zero -init w:* w:u_gate.stage1_core_select w:u_gate.stage2_core_select %u %d
prep -top sample_builder_miter

[files]
lisr_pkg.sv gate/lisr_pkg.sv
lisr_fp_add_align.sv gate/lisr_fp_add_align.sv
lisr_fp_add_round.sv gate/lisr_fp_add_round.sv
lisr_fp16_convert.sv gate/lisr_fp16_convert.sv
lisr_ticket_table.sv gate/lisr_ticket_table.sv
gold_sample_builder.sv gold/lisr_sample_builder.sv
lisr_sample_builder.sv gate/lisr_sample_builder.sv
sample_builder_miter.sv sample_builder_miter.sv
SBY
} > "$out/proof.sby"

# each task in a run of its own, since sby's job limit stalls a run of several tasks once a task fails
start=$(date +%s)
failed=0
for group in $groups; do
  (cd "$out" && timeout 900 sby -f proof.sby "$group") > "$out/proof_$group.out" 2>&1 || true
  verdict=$(cut -d' ' -f1 "$out/proof_$group/status" 2>/dev/null || true)
  elapsed=$(sed -n 's/.*Elapsed clock time.*(\([0-9]*\)).*/\1/p' "$out/proof_$group/logfile.txt" 2>/dev/null || true)
  echo "$group: ${verdict:-no status} (${elapsed:-?} s)"

  # a failure, a time-out, an error or a task that left no status fails the proof
  if [ "$verdict" != PASS ]; then
    grep -E "failed assertion|ERROR" "$out/proof_$group/logfile.txt" 2>/dev/null | head -2 || true
    failed=1
  fi
done
seconds=$(( $(date +%s) - start ))
if [ $failed != 0 ]; then
  echo "PROOF FAIL: the sample builder is not proved equal to $gold_rev (${seconds} s, see $out/proof_*.out)"
  exit 1
fi
echo "PROOF PASS: the sample builder equals $gold_rev under the sample protocol, by induction from reset (${seconds} s)"
