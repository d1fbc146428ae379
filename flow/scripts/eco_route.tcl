# BIU post-route repair, route of the changed nets

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/timing_summary.tcl
source [file dirname [info script]]/vt_swap.tcl
source [file dirname [info script]]/slew_repair.tcl
source [file dirname [info script]]/route_changed.tcl
set ::clock_tree_built 1
load_stage 12_eco_placed.odb
set block [ord::get_db_block]

# Read the nets to route, one name a line as the database spells it
set changed {}
set file [open $build/reports/12_changed_nets.txt]
foreach line [split [read $file] \n] {
  if {[string trim $line] ne ""} {
    lappend changed $line
  }
}
close $file
puts "Nets to route: [llength $changed]"

# Route them, with every other wire held
if {[llength $changed] > 0} {
  route_changed_nets $changed 20.0 $build/reports/12_route_drc.rpt
} else {
  puts "No net changed, so nothing is routed"
}

# Fill the rows again
set fillers {}
foreach flavor {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fillers
check_placement -verbose

save_stage 12_eco.odb
write_def $build/12_eco.def
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build/12_eco.v

# Time the repaired wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/12_eco.spef
foreach corner [sta::scenes] {
  read_spef -corner $corner $build/12_eco.spef
}
report_corner_timing "Timing after the repair, extracted"

# Check the slew against the repair's target and the limit
set slew_limit 320.0
set slew_target [expr {0.9 * $slew_limit}]
set over_target [slew_target_drivers $slew_target]
set over_limit [slew_target_drivers $slew_limit]
dict for {name figures} $over_target {
  puts [format "Over the slew target: %s drives a net at %.1f ps" $name [lindex $figures 0]]
}
if {[dict size $over_limit] > 0} {
  error "[dict size $over_limit] nets are over the slew limit of $slew_limit ps after the repair"
}
puts [format "Nets over the slew target of %.0f ps after the repair: %d" $slew_target [dict size $over_target]]
