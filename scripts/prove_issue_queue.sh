#!/bin/bash
# equivalence of the issue queue's write select against the issue queue of a given commit
# usage: scripts/prove_issue_queue.sh GOLD_COMMIT [OUT] ; the gate side is the working tree's rtl, or RTL_DIR
#
# the change keeps every register and only restructures the logic ahead of them, so the two modules are matched
# register by register and net by net (yosys equiv_make, equiv_simple, equiv_induct) and every output and register
# input is proved equal; each clock gate is made the enable of its registers (tests/proofs/ungate.py) on both sides,
# so the gate's enable is among the proved points
set -euo pipefail
gold_rev=${1:?usage: $0 GOLD_COMMIT [OUT]}
out=${2:-build/proof-issue-queue}
gate_dir=${RTL_DIR:-rtl}
rm -rf "$out"

mkdir -p "$out/gold.in" "$out/gold" "$out/gate"
git show "$gold_rev:rtl/lisr_issue_queue.sv" > "$out/gold.in/lisr_issue_queue.sv" \
  || { echo "PROOF FAIL: lisr_issue_queue.sv not in $gold_rev"; exit 1; }
git show "$gold_rev:rtl/lisr_pkg.sv" > "$out/gold_pkg.sv"
test -f "$gate_dir/lisr_issue_queue.sv" || { echo "PROOF FAIL: $gate_dir/lisr_issue_queue.sv is missing"; exit 1; }
cmp -s "$out/gold_pkg.sv" "$gate_dir/lisr_pkg.sv" || { echo "PROOF FAIL: the package differs from $gold_rev"; exit 1; }
python3 tests/proofs/ungate.py "$out/gold.in" "$out/gold" lisr_issue_queue.sv
python3 tests/proofs/ungate.py "$gate_dir" "$out/gate" lisr_issue_queue.sv
sed -i 's/^module lisr_issue_queue\b/module gold_issue_queue/' "$out/gold/lisr_issue_queue.sv"
sed -i 's/^module lisr_issue_queue\b/module gate_issue_queue/' "$out/gate/lisr_issue_queue.sv"
grep -q "^module gold_issue_queue" "$out/gold/lisr_issue_queue.sv" && grep -q "^module gate_issue_queue" "$out/gate/lisr_issue_queue.sv" \
  || { echo "PROOF FAIL: module lisr_issue_queue not found"; exit 1; }
yosys -q -l "$out/proof.log" -p "
  read_slang $gate_dir/lisr_pkg.sv $out/gold/lisr_issue_queue.sv $out/gate/lisr_issue_queue.sv \
    --top gold_issue_queue --top gate_issue_queue
  proc
  chformal -remove
  delete t:\$print t:\$check
  opt_clean
  equiv_make gold_issue_queue gate_issue_queue equiv
  hierarchy -top equiv
  equiv_simple -seq 2
  equiv_induct -seq 2
  equiv_status -assert
" > "$out/proof.out" 2>&1 || { tail -5 "$out/proof.log"; echo "PROOF FAIL: the issue queue is not proved equal to $gold_rev"; exit 1; }
grep -E "Found [0-9]+ \\\$equiv cells|Of those cells [0-9]+ are proven" "$out/proof.log" | tail -2
echo "PROOF PASS: the issue queue equals $gold_rev"
