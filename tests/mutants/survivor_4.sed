# Crossbar mutant 4
s/^module biu_scatter_xbar$/module biu_scatter_xbar_mutant/
s/row_select\[b\]\[e\]\[s\] = source_hit\[b\]\[s\] && row\[e\];/row_select[b][e][s] = ((b == 2 \&\& s == 5) || source_hit[b][s]) \&\& row[e];/
