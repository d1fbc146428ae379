# BIU scan ports in shift mode

# Every chain starts and ends on a core_clk flop, because the fabric segment
# sits inside a chain between two lockup latches. The ports are therefore
# timed against core_clk, which carries the tester clock in this mode.
set scan_outside [at_mean_arrival core_clk]

# Scan inputs
# The chip's scan routing ahead of the block (tester channel, pads, or the
# previous block's scan_out and the wire from it) may use 4 ns of the 10 ns
# shift period. That leaves 6 ns for the port buffer and the wire to the
# first flop, which the placement of the scan pins on the south edge needs
# by a wide margin.
set_input_delay {*}$scan_outside -max 4000 [get_ports scan_in*]

# The driver outside may change scan_in right at the shift edge, so hold is
# checked with no outside delay.
set_input_delay {*}$scan_outside -min 0 [get_ports scan_in*]

# Scan outputs
# The logic that samples scan_out needs 4 ns of the period for its own wire
# and setup, the same share as the inputs, so a chain can run from one
# block's scan_out into the next block's scan_in within one period.
set_output_delay {*}$scan_outside -max 4000 [get_ports scan_out*]

# The sampling side is taken to need no hold time after the edge.
set_output_delay {*}$scan_outside -min 0 [get_ports scan_out*]
