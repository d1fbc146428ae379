# Streamer mutant 0: the lane valid loses its reset and follows the fetch stage
s/^module biu_topo_streamer$/module biu_topo_streamer_mutant/
s/^      lane_valid <= '0;$/      for (int lane = 0; lane < BONDED_LANES; lane++) lane_valid[lane] <= fetch_valid \&\& (fetch_lane == LANE_W'(lane));/
