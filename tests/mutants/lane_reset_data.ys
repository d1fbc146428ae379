# Mutant 0 against the lane's data (see lane_reset_data.sv). Run in a folder
# that holds the single-clock lane from ungate.py; writes status.txt.
read_slang biu_pkg.sv ICGx1_ASAP7_75t_R.sv biu_clock_gate.sv biu_csa_tree.sv biu_mult.sv biu_booth_encode.sv biu_booth_mult.sv biu_round_shift.sv biu_rsqrt_table.sv biu_rsqrt.sv biu_bond_lane.sv lane_reset_data.sv --top gold_lane
proc
memory
flatten
opt_clean
async2sync
dffunmap
design -stash gold
read_slang biu_pkg.sv ICGx1_ASAP7_75t_R.sv biu_clock_gate.sv biu_csa_tree.sv biu_mult.sv biu_booth_encode.sv biu_booth_mult.sv biu_round_shift.sv biu_rsqrt_table.sv biu_rsqrt.sv biu_bond_lane.sv lane_reset_data.sv --top gate_lane
proc
memory
flatten
opt_clean
async2sync
dffunmap
design -stash gate
design -copy-from gold -as gold gold_lane
design -copy-from gate -as gate gate_lane
equiv_make -blacklist lane_reset_data.blacklist gold gate equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct -seq 2
tee -o status.txt equiv_status
