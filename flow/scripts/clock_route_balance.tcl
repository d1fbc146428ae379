# BIU clock balance on the global route

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/timing_summary.tcl
source [file dirname [info script]]/clock_balance.tcl
set ::clock_tree_built 1
load_stage 8_cts.odb {ss ff tt}
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# Route globally to time the tree on its routes. The placement estimate
# takes every clock wire as straight M5, and release 1.0's routes put the
# far south-west of the register tree 60 ps later than that estimate, and
# the rest of the tree about 20 ps.
source [file dirname [info script]]/route_layers.tcl
step "Routing"
global_route -allow_congestion -congestion_iterations 100
estimate_parasitics -global_routing
report_corner_timing "Timing at global route, before the balance"
foreach scene {ss ff} {
  lassign [branch_spread [clock_branches core_clk $scene leaf]] mean low high
  puts [format "core_clk at %s before the balance: branch means from %.1f to %.1f ps, sinks' mean %.1f ps" $scene $low $high $mean]
}

# Find the macro leaf drivers that the tree stage added
set macro_drivers {}
foreach inst [$block getInsts] {
  if {![string match clock_leaf_* [$inst getName]]} {
    continue
  }
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      lappend macro_drivers [list [$inst getName] [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
}
puts "[llength $macro_drivers] macro leaf drivers"

# Balance the leaves and the macro clock pins at the slow corner, with
# every change routed again before it is timed
foreach inst [$block getInsts] {
  if {[regexp {^clock_delay_(\d+)$} [$inst getName] -> index]} {
    set ::clock_delay_count [expr {max($::clock_delay_count, $index)}]
  }
}
set reroute {
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  global_route -start_incremental
}
step "Balancing the leaves"
global_route -start_incremental
split_mixed_leaves core_clk
eval $reroute
balance_branches core_clk ss BUFx2_ASAP7_75t_R 8.0 0.95 $reroute leaf
step "Balancing the macro clock pins"
balance_macro_drivers core_clk ss $macro_drivers $reroute
remove_idle_clock_buffers core_clk
detailed_placement
global_route -end_incremental
check_placement -verbose

estimate_parasitics -global_routing
report_corner_timing "Timing at global route, after the balance"
foreach scene {ss ff} {
  lassign [branch_spread [clock_branches core_clk $scene leaf]] mean low high
  puts [format "core_clk at %s after the balance: branch means from %.1f to %.1f ps, sinks' mean %.1f ps" $scene $low $high $mean]
}

save_stage 9_clock_balance.odb
