# Pair intake for single-clock proofs: each register behind a clock gate is
# written as a register with the gate's enable, which is what the gate does
# at the RTL. The proof scripts check that each enable matches its gate.
s/^  always_ff @(posedge port_clk) begin$/  always_ff @(posedge clk) if (take || reset) begin/
s/^  always_ff @(posedge read_clk) begin$/  always_ff @(posedge clk) if (port_valid || reset) begin/
s/^  always_ff @(posedge check_clk) begin$/  always_ff @(posedge clk) if (read_valid || reset) begin/
s/^    always_ff @(posedge row_clk\[e\]) begin$/    always_ff @(posedge clk) if ((push \&\& write_pointer[e]) || reset) begin/
