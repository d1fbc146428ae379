# Mutant 0 with the fetch stage's reset taken away as well, to see the
# mutant 0 proof fail: the lane valid then rises after the reset ends
s/^module biu_topo_streamer$/module biu_topo_streamer_mutant/
s/^      lane_valid <= '0;$/      for (int lane = 0; lane < BONDED_LANES; lane++) lane_valid[lane] <= fetch_valid \&\& (fetch_lane == LANE_W'(lane));/
s/^      fetch_valid <= 1'b0;$/      fetch_valid <= word_valid;/
