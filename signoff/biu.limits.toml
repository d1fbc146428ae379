# BARCHAN-BIU limits, from the requirements

kind = "block"
kit = "asap7"

# Ceiling: twice the planned 50,000 cells
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power for static drop
[power]
macro_mw = { fakeram_256x64 = 2.0, fakeregfile_64x64 = 1.2 }

# Functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

# Scan shift clocks
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "fab_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# Port budgets in functional mode
[[timing.port]]
name = "pair_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "pos_*"
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

[[timing.port]]
name = "force_*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

# Step time from the testbench's workload run (FIGURE step_cycles). Two
# bonded lanes have 448 cycles. One lane, with 576, is taken when trial
# synthesis runs over the cell estimate, as it did (207,609 cells with two
# lanes, 127,037 with one).
[[goal]]
figure = "bench_step_cycles"
max = 576

# Outline at RTL freeze: the 1.5:1 rectangle at 54% starting utilization,
# 146.2 x 220.3 um core, 33,014 um2 die
[[goal]]
figure = "die_area_um2"
max = 33100
