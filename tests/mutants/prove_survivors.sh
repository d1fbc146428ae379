#!/usr/bin/env bash
# Proofs for surviving mutants

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/mutants
out=${MUTANTS_BUILD:-$root/build/mutants}
mkdir -p "$out" && out=$(cd "$out" && pwd)
limit=${MUTANTS_TIMEOUT:-1200}

# To see the crossbar proof fail, point MUTANT_SED at a mutation that changes an output
mutant_sed=${MUTANT_SED:-$here/survivor_4.sed}
# and MUTANT92_SED at one that changes a bank output, such as bad_92.sed
mutant92_sed=${MUTANT92_SED:-$here/survivor_92.sed}

status=0

fail() {
  echo "prove_survivors: FAIL: $1"
  status=1
}

# Check the tools and inputs
for tool in sby yosys yosys-smtbmc yices-smt2 z3 timeout diff; do
  if ! command -v "$tool" >/dev/null; then
    echo "prove_survivors: $tool not found"
    echo "FAIL"
    exit 1
  fi
done
for file in "$mutant_sed" "$mutant92_sed" "$here/bank_add_gate.sv" "$here/bank_add_gate.sby" "$here/xbar_equivalence.sv" "$here/xbar_equivalence.sby" "$here/bank_idle_input.sv" \
            "$here/bank_idle_input.sby" "$root/rtl/biu_pkg.sv" "$root/rtl/biu_clock_gate.sv" \
            "$root/rtl/biu_scatter_xbar.sv" "$root/rtl/biu_acc_bank.sv" "$root/sim/cells/ICGx1_ASAP7_75t_R.sv"; do
  if [ ! -f "$file" ]; then
    echo "prove_survivors: missing $file"
    echo "FAIL"
    exit 1
  fi
done

# Run one sby proof in its own folder. A time-out or any result but PASS fails.
run_sby() {
  local name=$1
  local dir=$2
  local started=$SECONDS
  echo "prove_survivors: $name: running sby in $dir"
  (cd "$dir" && timeout "$limit" sby -f "$name.sby" > sby.log 2>&1)
  local code=$?
  local result
  result=$(grep -o 'DONE ([A-Z]*' "$dir/sby.log" | tail -n 1 | sed 's/DONE (//')
  echo "prove_survivors: $name: ${result:-no result} after $((SECONDS - started)) s"
  if [ $code -eq 124 ]; then
    fail "$name did not finish within $limit s, so it is undecided"
  elif [ "$result" != "PASS" ]; then
    grep -E 'failed assertion|Assert failed|ERROR' "$dir/sby.log" | head -n 5
    fail "$name ended ${result:-without a result}, see $dir/sby.log"
  fi
}

# Prove the crossbar against mutant 4
dir=$out/survivor_4
rm -rf "$dir"
mkdir -p "$dir"
cp "$root/rtl/biu_pkg.sv" "$root/rtl/biu_clock_gate.sv" "$root/rtl/biu_scatter_xbar.sv" \
   "$root/sim/cells/ICGx1_ASAP7_75t_R.sv" "$here/xbar_equivalence.sv" "$here/xbar_equivalence.sby" "$dir/"
sed -f "$mutant_sed" "$root/rtl/biu_scatter_xbar.sv" > "$dir/biu_scatter_xbar_mutant.sv"

# Check that the mutant renames the module and changes exactly one other line
changed=$(diff "$root/rtl/biu_scatter_xbar.sv" "$dir/biu_scatter_xbar_mutant.sv" | grep -c '^>')
echo "prove_survivors: survivor_4: mutant made with $(basename "$mutant_sed"), $changed lines changed"
if [ "$changed" -ne 2 ] || ! grep -q '^module biu_scatter_xbar_mutant$' "$dir/biu_scatter_xbar_mutant.sv"; then
  fail "the mutation did not apply as one changed line"
fi

# The proof cuts write_data. That is sound only while the mutated row_select cannot reach it,
# so check the whole input cone of write_data, through every flop.
echo "prove_survivors: survivor_4: checking that row_select is outside the cone of write_data"
if (cd "$dir" && yosys -q -l cone.log -p "read_slang biu_pkg.sv ICGx1_ASAP7_75t_R.sv biu_clock_gate.sv biu_scatter_xbar_mutant.sv --top biu_scatter_xbar_mutant; prep -top biu_scatter_xbar_mutant; flatten; select -assert-min 1 w:row_select; select -assert-min 1 w:bank_value %ci* w:row_select %i; select -assert-none w:write_data %ci* w:row_select %i" > /dev/null 2>&1); then
  echo "prove_survivors: survivor_4: cone check passed"
else
  fail "row_select reaches write_data, or the cone check did not run, see $dir/cone.log"
fi
run_sby xbar_equivalence "$dir"

# Prove that a bank ignores its update input while in_valid is low
dir=$out/bank_idle_input
rm -rf "$dir"
mkdir -p "$dir"
cp "$root/rtl/biu_pkg.sv" "$root/rtl/biu_clock_gate.sv" "$root/rtl/biu_acc_bank.sv" \
   "$root/sim/cells/ICGx1_ASAP7_75t_R.sv" "$here/bank_idle_input.sv" "$here/bank_idle_input.sby" "$dir/"
run_sby bank_idle_input "$dir"

# Prove the bank against mutant 92
dir=$out/survivor_92
rm -rf "$dir"
mkdir -p "$dir"
cp "$root/rtl/biu_pkg.sv" "$root/rtl/biu_clock_gate.sv" "$root/rtl/biu_acc_bank.sv" \
   "$root/sim/cells/ICGx1_ASAP7_75t_R.sv" "$here/bank_add_gate.sv" "$here/bank_add_gate.sby" "$dir/"
sed -f "$mutant92_sed" "$root/rtl/biu_acc_bank.sv" > "$dir/biu_acc_bank_mutant.sv"
changed=$(diff "$root/rtl/biu_acc_bank.sv" "$dir/biu_acc_bank_mutant.sv" | grep -c '^>')
echo "prove_survivors: survivor_92: mutant made with $(basename "$mutant92_sed"), $changed lines changed"
if [ "$changed" -ne 2 ] || ! grep -q '^module biu_acc_bank_mutant$' "$dir/biu_acc_bank_mutant.sv"; then
  fail "the mutation did not apply as one changed line"
fi
run_sby bank_add_gate "$dir"

if [ $status -eq 0 ]; then
  echo "prove_survivors: mutant 4 leaves every crossbar output that a bank reads unchanged"
  echo "prove_survivors: mutant 92 leaves every bank output that the block reads unchanged"
  echo "PASS"
else
  echo "FAIL"
fi
exit $status
