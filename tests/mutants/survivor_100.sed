# Lane mutant 100: in_valid stuck at 1 in the head gate's enable of entry 4,
# so that entry's head loads whenever the allocation pointer rests on it
s/^module biu_bond_lane$/module biu_bond_lane_mutant/
s/^      \.enable      ((in_valid \&\& alloc_ptr\[e\]) || reset),$/      .enable      (((in_valid || e == 4) \&\& alloc_ptr[e]) || reset),/
