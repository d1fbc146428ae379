# Streamer mutant 99: the walk reports done from the cycle after compute start
s/^module biu_topo_streamer$/module biu_topo_streamer_mutant/
s/if (walk_armed \&\& !walking \&\& !read_valid \&\& !word_valid \&\& !fetch_valid) begin/if (1'b1) begin/
