# BIU functional mode

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Fabric clock
create_clock -name fab_clk -period 2500 [get_ports fab_clk]
set_clock_uncertainty -setup 75 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Functional mode holds the scan enable low, so every scan flop takes its
# functional input and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The macros have a typical view only, so they get twice the derate.
set macros [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $macros
set_timing_derate -late -cell_delay 1.10 $macros

# Port budgets count from the mean clock arrival at the registers.
proc port_budget {pattern outside budget} {
  set inputs [get_ports -filter "direction == input" $pattern]
  set outputs [get_ports -filter "direction == output" $pattern]
  set_input_delay {*}$outside -max $budget $inputs
  set_input_delay {*}$outside -min 0 $inputs
  set_output_delay {*}$outside -max $budget $outputs
  set_output_delay {*}$outside -min 0 $outputs
}

set core_outside [at_mean_arrival core_clk]
set fab_outside [at_mean_arrival fab_clk]

# Pair forces
port_budget pair_* $core_outside 450

# Positions
port_budget pos_* $core_outside 500

# Forces
port_budget force_* $core_outside 400

# Halo ring
port_budget ring_* $core_outside 550

# AHB-Lite, including HRESETn
port_budget ahb_* $fab_outside 1250

# Scan ports
# With scan_en held low, scan_in reaches only the unselected scan inputs and
# scan_out follows the last flop of each chain, so both get the loosest core
# budget to keep every port constrained.
port_budget scan_in* $core_outside 500
port_budget scan_out* $core_outside 500

# Core reset
# The input delay only makes the asynchronous core_rst_n a timed startpoint.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]

# core_rst_n enters through a two-flop synchronizer, so its paths are only
# bounded, to one core period, in place of the clock's check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n]

# The synchronizer decides the cycle in which the reset is seen, so the port
# has no hold requirement.
set_false_path -hold -from [get_ports core_rst_n]

# Crossings
# Every path between the two clocks passes the configuration crossing or a
# reset synchronizer. Its endpoints are found on the netlist.
proc crossing_endpoints {from to} {
  set endpoints {}
  set paths [find_timing_paths -path_delay max -from [get_clocks $from] -to [get_clocks $to] \
    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach path_end $paths {
    lappend endpoints [$path_end pin]
  }
  if {![llength $endpoints]} {
    error "no path from $from to $to: the crossing is missing from the netlist"
  }
  return $endpoints
}

set fab_to_core [crossing_endpoints fab_clk core_clk]
set core_to_fab [crossing_endpoints core_clk fab_clk]

# Toggles and held data from the fabric side are bounded to one core period,
# so the data settles before its qualifier leaves the synchronizer.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fab_clk] -to $fab_to_core

# The synchronizers and the held data make hold between the clocks meaningless.
set_false_path -hold -from [get_clocks fab_clk] -to $fab_to_core

# Acknowledges and read data to the fabric side get the same bound.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to $core_to_fab

# Hold between the clocks is meaningless here as well.
set_false_path -hold -from [get_clocks core_clk] -to $core_to_fab
