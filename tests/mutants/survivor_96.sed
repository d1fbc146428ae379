# Configuration crossing mutant 96: the fabric reset notice stays in REQUEST under reset
s/fab_state_next = fab_answered ? CLEARED : REQUEST;/fab_state_next = 1'b0 ? CLEARED : REQUEST;/
