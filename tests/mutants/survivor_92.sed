# Bank mutant 92: reset inverted in the add stage's clock enable
s/^module biu_acc_bank$/module biu_acc_bank_mutant/
s/\.enable      (wait_valid || reset),/.enable      (wait_valid || !reset),/
