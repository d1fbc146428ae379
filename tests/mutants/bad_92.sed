# A bank mutation that changes a valid output, to see the mutant 92 proof
# fail: the add stage never loads outside reset
s/^module biu_acc_bank$/module biu_acc_bank_mutant/
s/\.enable      (wait_valid || reset),/.enable      (reset),/
