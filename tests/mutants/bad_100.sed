# A walk with one credit more than the lane has entries, to see the mutant
# 100 proof fail: the queue can then fill while its head waits
s/localparam int CREDITS = BONDED_LANES \* LANE_FIFO_DEPTH;/localparam int CREDITS = BONDED_LANES * LANE_FIFO_DEPTH + 1;/
