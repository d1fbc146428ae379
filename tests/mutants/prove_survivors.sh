#!/usr/bin/env bash
# Proofs for surviving mutants

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/mutants
out=${MUTANTS_BUILD:-$root/build/mutants}
mkdir -p "$out" && out=$(cd "$out" && pwd)
limit=${MUTANTS_TIMEOUT:-1200}

# --bad runs the proofs of mutants 0, 99 and 100 (both) and of drain against
# update against a broken design or
# assumption, where each must find a counterexample
bad=0
if [ "${1:-}" = "--bad" ]; then
  bad=1
elif [ $# -gt 0 ]; then
  echo "prove_survivors: unknown option $1"
  echo "FAIL"
  exit 2
fi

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
for tool in sby yosys yosys-smtbmc yices-smt2 z3 timeout diff python3; do
  if ! command -v "$tool" >/dev/null; then
    echo "prove_survivors: $tool not found"
    echo "FAIL"
    exit 1
  fi
done
for file in "$here/survivor_0.sed" "$here/survivor_99.sed" "$here/bad_0.sed" "$here/bad_100.sed" "$here/pair_intake_enables.sed" \
            "$here/lane_reset.sv" "$here/lane_reset.sby" "$here/lane_alloc.sv" "$here/lane_alloc.sby" "$here/walk_done.sv" \
            "$here/walk_done.sby" "$here/pair_done_age.sv" "$here/pair_done_age.sby" \
            "$mutant_sed" "$mutant92_sed" "$here/bank_add_gate.sv" "$here/bank_add_gate.sby" "$here/xbar_equivalence.sv" "$here/xbar_equivalence.sby" "$here/bank_idle_input.sv" \
            "$here/bank_idle_input.sby" "$here/ungate.py" "$here/drain_phase.sv" "$here/drain_phase.sby" \
            "$here/drain_idle.sv" "$here/drain_idle.sby" "$here/drain_idle_free.sv" \
            "$here/lane_head.sv" "$here/lane_head.sby" "$here/survivor_100.sed" \
            "$here/lane_reset_data.sv" "$here/lane_reset_data.ys" "$here/lane_reset_data.blacklist" \
            "$root/rtl/biu_pkg.sv" "$root/rtl/biu_clock_gate.sv" \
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

# Copy the sources of a proof into its own folder
lane_sources="biu_pkg.sv biu_clock_gate.sv biu_step_ctrl.sv biu_topo_streamer.sv biu_csa_tree.sv biu_mult.sv
              biu_booth_encode.sv biu_booth_mult.sv biu_round_shift.sv biu_rsqrt_table.sv biu_rsqrt.sv biu_bond_lane.sv"
prepare() {
  local name=$1
  local dir=$out/$name
  rm -rf "$dir"
  mkdir -p "$dir"
  for file in $lane_sources; do
    cp "$root/rtl/$file" "$dir/"
  done
  cp "$root/sim/cells/ICGx1_ASAP7_75t_R.sv" "$here/$name.sv" "$here/$name.sby" "$dir/"
  echo "$dir"
}

# Turn a proof into a bounded search that must find a counterexample. The
# helper invariants are left out, so that only the proof's own claim can fail.
make_search() {
  local dir=$1
  local name=$2
  local depth=$3
  sed -i -e 's/^mode prove$/mode bmc/' -e '/^depth /d' -e "s/^mode bmc\$/mode bmc\ndepth $depth/" \
         -e 's/^abc pdr$/smtbmc yices/' "$dir/$name.sby"
  sed -i '/Invariants that make/,/^  end$/d' "$dir/$name.sv"
}

# Run a search that must end FAIL
run_search() {
  local name=$1
  local dir=$2
  local started=$SECONDS
  echo "prove_survivors: $name: running the search in $dir"
  (cd "$dir" && timeout "$limit" sby -f "$name.sby" > sby.log 2>&1)
  local result
  result=$(grep -o 'DONE ([A-Z]*' "$dir/sby.log" | tail -n 1 | sed 's/DONE (//')
  echo "prove_survivors: $name: ${result:-no result} after $((SECONDS - started)) s"
  if [ "$result" != "FAIL" ]; then
    fail "$name found no counterexample in its broken form, see $dir/sby.log"
  fi
}

# Write the single-clock copy of an RTL file, in which each register behind a
# clock gate takes the gate's enable
ungate() {
  if ! python3 "$here/ungate.py" "$1" "$2"; then
    fail "ungate.py could not write a single-clock copy of $(basename "$1")"
  fi
}

if [ $bad -eq 0 ]; then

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

fi

# Check that the pair intake's single-clock copy gives each register its own gate's enable
for pair in "take || reset:port_clk" "port_valid || reset:read_clk" "read_valid || reset:check_clk" \
            "(push && write_pointer[e]) || reset:row_clk"; do
  enable=${pair%%:*}
  clock=${pair##*:}
  if ! grep -A 5 -F ".enable      ($enable)," "$root/rtl/biu_pair_intake.sv" | grep -q "posedge $clock"; then
    fail "the pair intake's gate of $clock no longer has the enable $enable"
  fi
  if ! grep -q -F "if ($enable) begin" <(sed -f "$here/pair_intake_enables.sed" "$root/rtl/biu_pair_intake.sv"); then
    fail "pair_intake_enables.sed gives $clock no register with the enable $enable"
  fi
done
if [ "$(sed -f "$here/pair_intake_enables.sed" "$root/rtl/biu_pair_intake.sv" | grep -c 'posedge [a-z_]*_clk')" -ne 0 ]; then
  fail "pair_intake_enables.sed leaves a register behind a clock gate"
fi

# Mutant 0: the walk's lane valid without reset
dir=$(prepare lane_reset)
if [ $bad -eq 1 ]; then
  sed -f "$here/bad_0.sed" "$root/rtl/biu_topo_streamer.sv" > "$dir/biu_topo_streamer_mutant.sv"
  make_search "$dir" lane_reset 12
  run_search lane_reset "$dir"
else
  sed -f "$here/survivor_0.sed" "$root/rtl/biu_topo_streamer.sv" > "$dir/biu_topo_streamer_mutant.sv"
  run_sby lane_reset "$dir"
fi

# Mutant 0, the lane's data: a lane whose input valid may also be high while
# reset is high keeps every register and output equal to the lane's
dir=$out/lane_reset_data
rm -rf "$dir"
mkdir -p "$dir"
for file in biu_pkg.sv biu_clock_gate.sv biu_csa_tree.sv biu_mult.sv biu_booth_encode.sv biu_booth_mult.sv \
            biu_round_shift.sv biu_rsqrt_table.sv biu_rsqrt.sv; do
  cp "$root/rtl/$file" "$dir/"
done
cp "$root/sim/cells/ICGx1_ASAP7_75t_R.sv" "$here/lane_reset_data.sv" "$here/lane_reset_data.ys" \
   "$here/lane_reset_data.blacklist" "$dir/"
ungate "$root/rtl/biu_bond_lane.sv" "$dir/biu_bond_lane.sv"
if [ $bad -eq 1 ]; then
  # The extra valid outside reset as well, where the lanes must part
  sed -i 's/(EXTRA_VALID \&\& reset \&\& reset_valid)/(EXTRA_VALID \&\& reset_valid)/' "$dir/lane_reset_data.sv"
fi
started=$SECONDS
echo "prove_survivors: lane_reset_data: running yosys in $dir"
(cd "$dir" && timeout "$limit" yosys -q -l equiv.log -s lane_reset_data.ys > /dev/null 2>&1)
code=$?
matched=$(grep -o 'Found [0-9]* \$equiv cells' "$dir/status.txt" 2>/dev/null | grep -o '[0-9]*')
proven=no
grep -q 'Equivalence successfully proven!' "$dir/status.txt" 2>/dev/null && proven=yes
echo "prove_survivors: lane_reset_data: ${matched:-no} signals matched, proven: $proven, after $((SECONDS - started)) s"
if [ $bad -eq 1 ]; then
  if [ $code -ne 0 ] || [ -z "$matched" ] || [ "$proven" = yes ]; then
    fail "lane_reset_data did not find signals that part in its broken form, see $dir/equiv.log"
  else
    grep -c 'Unproven' "$dir/status.txt" | sed 's/^/prove_survivors: lane_reset_data: unproven signals: /'
  fi
elif [ $code -eq 124 ]; then
  fail "lane_reset_data did not finish within $limit s, so it is undecided"
elif [ $code -ne 0 ] || [ -z "$matched" ] || [ "$matched" -lt 10000 ] || [ "$proven" != yes ]; then
  grep 'Unproven' "$dir/status.txt" 2>/dev/null | head -n 5
  fail "lane_reset_data did not prove the two lanes equal, see $dir/equiv.log and $dir/status.txt"
fi

# Mutant 99: the walk done from the cycle after compute start
dir=$(prepare pair_done_age)
sed -f "$here/pair_intake_enables.sed" "$root/rtl/biu_pair_intake.sv" > "$dir/biu_pair_intake_enables.sv"
if [ $bad -eq 1 ]; then
  sed -i "s/age >= 4'd5/age >= 4'd6/" "$dir/pair_done_age.sv"
  make_search "$dir" pair_done_age 12
  run_search pair_done_age "$dir"
else
  run_sby pair_done_age "$dir"
fi
dir=$(prepare walk_done)
sed -f "$here/survivor_99.sed" "$root/rtl/biu_topo_streamer.sv" > "$dir/biu_topo_streamer_mutant.sv"
if [ $bad -eq 1 ]; then
  sed -i "s/age >= 4'd5/age >= 4'd4/" "$dir/walk_done.sv"
  make_search "$dir" walk_done 12
  run_search walk_done "$dir"
else
  run_sby walk_done "$dir"
fi

# Mutant 100: a lane entry's head loaded while the allocation pointer rests on it
dir=$(prepare lane_alloc)
if [ $bad -eq 1 ]; then
  sed -i -f "$here/bad_100.sed" "$dir/biu_topo_streamer.sv"
  make_search "$dir" lane_alloc 48
  run_search lane_alloc "$dir"
else
  run_sby lane_alloc "$dir"
fi

# Mutant 100, the last step: every word leaves the lane with the same head
# fields, and the force fields read no head register
dir=$(prepare lane_head)
sed -f "$here/survivor_100.sed" "$root/rtl/biu_bond_lane.sv" > "$dir/biu_bond_lane_mutant_gated.sv"
changed=$(diff "$root/rtl/biu_bond_lane.sv" "$dir/biu_bond_lane_mutant_gated.sv" | grep -c '^>')
echo "prove_survivors: lane_head: mutant made with survivor_100.sed, $changed lines changed"
if [ "$changed" -ne 2 ] || ! grep -q '^module biu_bond_lane_mutant$' "$dir/biu_bond_lane_mutant_gated.sv"; then
  fail "the mutation did not apply as one changed line"
fi
echo "prove_survivors: lane_head: checking that no head register is in the cone of the force fields"
if (cd "$dir" && yosys -q -l cone.log -p "read_slang biu_pkg.sv ICGx1_ASAP7_75t_R.sv biu_clock_gate.sv biu_csa_tree.sv biu_mult.sv biu_booth_encode.sv biu_booth_mult.sv biu_round_shift.sv biu_rsqrt_table.sv biu_rsqrt.sv biu_bond_lane_mutant_gated.sv --top biu_bond_lane_mutant; prep -top biu_bond_lane_mutant; flatten; select -assert-count 16 w:*.head; select -assert-min 1 w:head_force_i w:head_force_j %u w:head_force_k %u; select -assert-min 1 w:head_word %ci* w:*.head %i; select -assert-none w:head_force_i w:head_force_j %u w:head_force_k %u %ci* w:*.head %i" > /dev/null 2>&1); then
  echo "prove_survivors: lane_head: cone check passed"
else
  fail "a head register reaches the force fields, or the cone check did not run, see $dir/cone.log"
fi
ungate "$root/rtl/biu_bond_lane.sv" "$dir/biu_bond_lane.sv"
if [ $bad -eq 1 ]; then
  # Entry 4's head loads on every cycle, so a waiting word loses its head
  sed -i 's/(((in_valid || e == 4) \&\& alloc_ptr\[e\]) || reset)/(((in_valid || e == 4) \&\& (alloc_ptr[e] || e == 4)) || reset)/' \
    "$dir/biu_bond_lane_mutant_gated.sv"
  ungate "$dir/biu_bond_lane_mutant_gated.sv" "$dir/biu_bond_lane_mutant.sv"
  make_search "$dir" lane_head 40
  run_search lane_head "$dir"
else
  ungate "$dir/biu_bond_lane_mutant_gated.sv" "$dir/biu_bond_lane_mutant.sv"
  run_sby lane_head "$dir"
fi

# A drain request never meets an update in one cycle, the condition that the
# proof of mutant 92 leaves out. drain_phase proves that drain requests leave
# the drain unit only in the drain phase, drain_idle that no bank gets an
# update in it. Units with clock gates run as the single-clock copies that
# ungate.py writes.

dir=$out/drain_phase
rm -rf "$dir"
mkdir -p "$dir"
cp "$root/rtl/biu_pkg.sv" "$root/rtl/biu_clock_gate.sv" "$root/rtl/biu_step_ctrl.sv" \
   "$root/sim/cells/ICGx1_ASAP7_75t_R.sv" "$here/drain_phase.sv" "$here/drain_phase.sby" "$dir/"
ungate "$root/rtl/biu_force_drain.sv" "$dir/biu_force_drain.sv"
if [ $bad -eq 1 ]; then
  # The last force word marked at index 3, so that the drain phase ends
  # while reads are still being issued
  sed -i "s/output_index == 8'd255/output_index == 8'd3/" "$dir/biu_force_drain.sv"
  make_search "$dir" drain_phase 24
  run_search drain_phase "$dir"
else
  run_sby drain_phase "$dir"
fi

dir=$out/drain_idle
rm -rf "$dir"
mkdir -p "$dir"
for file in biu_pkg.sv biu_clock_gate.sv biu_sync.sv biu_sram_sp.sv biu_regfile.sv biu_halo_ring.sv \
            biu_step_ctrl.sv biu_csa_tree.sv biu_mult.sv biu_booth_encode.sv biu_booth_mult.sv \
            biu_round_shift.sv biu_rsqrt_table.sv biu_rsqrt.sv biu_ahb_slave.sv biu.sv; do
  cp "$root/rtl/$file" "$dir/"
done
for file in biu_topo_streamer.sv biu_bond_lane.sv biu_pair_intake.sv biu_scatter_xbar.sv biu_acc_bank.sv; do
  ungate "$root/rtl/$file" "$dir/$file"
done
cp "$root/sim/cells/ICGx1_ASAP7_75t_R.sv" "$here/drain_idle.sv" "$here/drain_idle.sby" \
   "$here/drain_idle_free.sv" "$dir/"
if [ $bad -eq 1 ]; then
  # Compute ends without waiting for the updates to finish
  sed -i 's/ \&\& updates_idle;/;/' "$dir/biu_step_ctrl.sv"
  make_search "$dir" drain_idle 90
  run_search drain_idle "$dir"
  # ungate.py must refuse a register on a gated clock that it cannot match to its gate
  sed 's/\.gated_clk   (output_clk)/.gated_clk   (output_clk_x)/' "$root/rtl/biu_force_drain.sv" > "$dir/spoiled_drain.sv"
  if python3 "$here/ungate.py" "$dir/spoiled_drain.sv" "$dir/spoiled_drain_ungated.sv"; then
    fail "ungate.py accepted a register whose gated clock has no gate"
  else
    echo "prove_survivors: ungate.py refused the spoiled drain unit, as it should"
  fi
else
  run_sby drain_idle "$dir"
fi

if [ $status -eq 0 ] && [ $bad -eq 1 ]; then
  echo "prove_survivors: the proofs of mutants 0, 99 and 100 and of drain against update each found a counterexample in their broken form"
  echo "PASS"
elif [ $status -eq 0 ]; then
  echo "prove_survivors: mutant 4 leaves every crossbar output that a bank reads unchanged"
  echo "prove_survivors: mutant 92 leaves every bank output that the block reads unchanged"
  echo "prove_survivors: mutant 0 leaves the lane's valid and busy outputs unchanged"
  echo "prove_survivors: mutant 0 leaves every register and output of the lane unchanged"
  echo "prove_survivors: mutant 99 leaves compute end unchanged"
  echo "prove_survivors: mutant 100 loads only a free lane entry or one that is leaving"
  echo "prove_survivors: mutant 100 leaves every word's head fields unchanged, and no force field reads a head"
  echo "prove_survivors: no bank gets a drain request and an update in one cycle"
  echo "PASS"
else
  echo "FAIL"
fi
exit $status
