#!/bin/bash
# usage: tests/domain_state_proof.sh [--self-test]
# Proves that '!s3_completion' stuck at 1 in the message-end update of the domain state changes no result.
set -u
cd "$(dirname "$0")/.."

fail() {
  echo "PROOF FAIL: $*"
  exit 1
}

for tool in yosys sby yices-smt2 timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
for file in rtl/coniston.sv rtl/coniston_clock_gate.sv rtl/coniston_ram_256x64.sv rtl/coniston_intake.sv \
            rtl/coniston_classify.sv rtl/coniston_domain_state.sv tests/icg_model.sv tests/intake_onehot_proof.sv \
            tests/domain_state_proof.sv; do
  [ -f "$file" ] || fail "$file missing"
done
domains=$(sed -n 's/^ *parameter int DOMAINS = \([0-9]*\).*/\1/p' rtl/coniston.sv | head -n 1)
[ -n "$domains" ] || fail "no DOMAINS in rtl/coniston.sv"

self_test=0
[ "${1:-}" = "--self-test" ] && self_test=1
work=${PROOF_DIR:-build/proof}/$([ $self_test -eq 1 ] && echo self_test || echo proof)
rm -rf "$work"
mkdir -p "$work"

# CLASSIFIER
# Flops and instances are cut into ports, so the miter compares every output and next state in one cycle,
# with s2_end replaced by an unrelated value in the other copy.
cat > "$work/boxes.v" << 'EOF'
module fakeram_256x64 (input clk, input ce_in, input we_in, input [7:0] addr_in, input [63:0] wd_in, output [63:0] rd_out);
endmodule
module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
endmodule
EOF

classify_check() {
  local name=$1
  shift
  {
    echo "read_verilog -sv -lib $work/boxes.v"
    echo "read_slang --top coniston_classify rtl/coniston_clock_gate.sv rtl/coniston_ram_256x64.sv rtl/coniston_classify.sv"
    echo "hierarchy -top coniston_classify"
    echo "proc"
    echo "flatten"
    echo "opt_clean"
    echo "expose -evert-dff t:\$dff"
    echo "expose -evert t:ICGx1_ASAP7_75t_R t:fakeram_256x64"
    echo "opt_clean"
    echo "select -assert-none t:\$ff t:\$dff t:\$dffe t:\$sdff t:\$sdffe t:\$adff t:\$dlatch t:ICGx1_ASAP7_75t_R t:fakeram_256x64"
    echo "copy coniston_classify reference"
    echo "copy coniston_classify other"
    echo "cd other"
    echo "rename s2_end s2_end_other"
    echo "add -input s2_end 12"
    echo "cd .."
    echo "cd reference"
    echo "add -input s2_end_other 12"
    echo "cd .."
    echo "miter -equiv -flatten -make_assert -make_outputs reference other miter"
    echo "hierarchy -top miter"
    for setting in "$@"; do
      echo "sat -verify -prove-asserts $setting miter"
    done
  } > "$work/$name.ys"
  timeout 1200 yosys -q -l "$work/$name.log" -s "$work/$name.ys" > /dev/null 2>&1
}

# The gated clocks need the kit's latch, so each proof runs on both clock edges.
run_sby() {
  local top=$1
  cat > "$work/$top.sby" << EOF
[options]
mode prove
depth 3
multiclock on

[engines]
smtbmc yices

[script]
read_rtlil $top.il
prep -top $top

[files]
$top.il
EOF
  (cd "$work" && timeout 3600 sby -f $top.sby > $top.log 2>&1)
  grep "summary:\|DONE" "$work/$top.log" | tail -n 4
}

# INTAKE
# The domain-state proof assumes that its read select has at most one bit set. The self-test holds one
# decode compare of the S0 register at 1.
intake_proof() {
  local mutation=""
  if [ $self_test -eq 1 ]; then
    mutation="select -set target t:\$eq a:src=rtl/coniston_intake.sv:150.* %i
mutate -list 1 -mode const1 -port Y -o $work/intake_mutation.ys @target
script $work/intake_mutation.ys"
  fi
  cat > "$work/intake.ys" << EOF
read_slang --top intake_onehot_proof -G DOMAINS=$domains rtl/coniston_clock_gate.sv rtl/coniston_intake.sv tests/icg_model.sv tests/intake_onehot_proof.sv
hierarchy -top intake_onehot_proof
proc
flatten
$mutation
setundef -zero -init
write_rtlil $work/intake_onehot_proof.il
EOF
  timeout 1200 yosys -q -l "$work/intake.log" -s "$work/intake.ys" > /dev/null 2>&1 ||
    fail "yosys could not prepare the intake proof (see $work/intake.log)"
  run_sby intake_onehot_proof
}

# DOMAIN STATE
# The mutation is applied to the second copy only, found by its line and cell type in that copy's cone.
domain_proof() {
  local cell=$1
  local port=$2
  cat > "$work/prepare.ys" << EOF
read_slang --top domain_state_proof -G DOMAINS=$domains rtl/coniston_clock_gate.sv rtl/coniston_domain_state.sv tests/icg_model.sv tests/domain_state_proof.sv
hierarchy -top domain_state_proof
proc
flatten
select -set target w:u_mutant.update %ci* t:$cell %i a:src=rtl/coniston_domain_state.sv:84.* %i
select -assert-count 1 @target
mutate -list 1 -mode const1 -port $port -o $work/mutation.ys @target
script $work/mutation.ys
setundef -zero -init
write_rtlil $work/domain_state_proof.il
EOF
  timeout 1200 yosys -q -l "$work/prepare.log" -s "$work/prepare.ys" > /dev/null 2>&1 ||
    fail "yosys could not prepare the proof (see $work/prepare.log)"
  grep -q "^mutate -mode const1 .* -port $port -portbit 0 " "$work/mutation.ys" ||
    fail "no mutation written to $work/mutation.ys"
  echo "mutation: $(cat "$work/mutation.ys")"
  run_sby domain_state_proof
}

if [ $self_test -eq 1 ]; then
  # The classifier does read s2_end while the end is valid and not from S3, so that check must fail.
  classify_check classify_used "-set in_s2_end_valid 1 -set in_s2_end_from_s3 0" &&
    fail "SELF-TEST: the classifier check passed with s2_end in use"
  grep -q "model found: FAIL" "$work/classify_used.log" ||
    fail "SELF-TEST: the classifier check with s2_end in use ended without a counterexample (see $work/classify_used.log)"
  echo "classifier with s2_end in use: counterexample found"

  intake_proof
  grep -q "DONE (FAIL, rc=2)" "$work/intake_onehot_proof.log" ||
    fail "SELF-TEST: the intake proof did not fail on a stuck decode bit (see $work/intake_onehot_proof.log)"

  # s3_cf stuck at 1 in the same expression sets the message end on every beat, which the outputs show.
  domain_proof '$logic_and' A
  grep -q "DONE (FAIL, rc=2)" "$work/domain_state_proof.log" ||
    fail "SELF-TEST: the domain-state proof did not fail on s3_cf stuck at 1 (see $work/domain_state_proof.log)"
  echo "PROOF SELF-TEST PASS: the three checks fail on a design that differs"
  exit 0
fi

classify_check classify "-set in_s2_end_valid 0" "-set in_s2_end_from_s3 1" ||
  fail "the classifier reads s2_end while the end is not valid or comes from S3 (see $work/classify.log)"
[ "$(grep -c "no model found: SUCCESS" "$work/classify.log")" -eq 2 ] ||
  fail "the classifier check did not prove both cases (see $work/classify.log)"
echo "classifier: s2_end is not read while s2_end_valid is low or s2_end_from_s3 is high"

intake_proof
grep -q "DONE (PASS, rc=0)" "$work/intake_onehot_proof.log" ||
  fail "the intake proof was not completed (see $work/intake_onehot_proof.log)"
echo "intake: s0_onehot never has more than one bit set"

domain_proof '$logic_not' Y
grep -q "DONE (PASS, rc=0)" "$work/domain_state_proof.log" ||
  fail "the domain-state proof was not completed (see $work/domain_state_proof.log)"
echo "PROOF PASS: the mutant's outputs equal the design's wherever the classifier reads them"
