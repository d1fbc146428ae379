# BIU post-route repair, route of the changed nets

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/route_changed.tcl

# Read the repair with its pin access, without libraries. Run 15's route
# with the libraries and timing data loaded reached 31 GB, and run 17's
# without them 17 GB.
read_db $build/12_eco_access.odb
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set changed [lsort -unique [concat [read_changed_nets $build/reports/12_changed_nets.txt] \
  [read_changed_nets $build/reports/12_shift_nets.txt]]]
puts "Nets to route: [llength $changed]"

# BIU_ECO_PROBE=unrouted routes nothing, so that the route check is seen
# to fail on the open nets. BIU_ECO_PROBE=drc is read by eco_check.tcl.
set probe [expr {[info exists ::env(BIU_ECO_PROBE)] ? $::env(BIU_ECO_PROBE) : ""}]
if {$probe eq "unrouted"} {
  puts "BIU_ECO_PROBE=unrouted: the changed nets are not routed"
} elseif {$probe ni {"" target drc}} {
  error "unknown BIU_ECO_PROBE $probe"
}

# Route the changed nets with every other wire held. M2 and M3 are kept to
# a fifth of their capacity, since run 17's first route laid most of the
# long scan enable nets on M3, which has 1.8 times the resistance per um of
# M4 and M5.
set violations 0
if {[llength $changed]} {
  set_global_routing_layer_adjustment M2-M3 0.8
  set violations [route_changed_nets $changed 20.0 $build/reports/12_route_drc.rpt [expr {$probe ne "unrouted"}]]
} else {
  puts "No net changed, so nothing is routed and the wiring stays as it was"
}

# Fill the rows again
set fillers {}
foreach flavor {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fillers
check_placement -verbose

# Record the route
set file [open $build/reports/12_eco_summary.txt a]
puts $file "Nets routed: [llength $changed], router markers against the held shapes with grown line ends: $violations (the router's check judges the real wiring)"
close $file

# The nets for the router's check (eco_check.tcl)
set file [open $build/reports/12_check_nets.txt w]
foreach name $changed {
  puts $file $name
}
close $file
file delete $build/reports/12_repaired_nets.txt

save_stage 12_eco.odb
write_def $build/12_eco.def
