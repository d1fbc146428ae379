# BIU post-route repair

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/timing_summary.tcl
source [file dirname [info script]]/vt_swap.tcl
source [file dirname [info script]]/port_skew.tcl
source [file dirname [info script]]/slew_repair.tcl
source [file dirname [info script]]/eco_edit.tcl
set ::clock_tree_built 1
load_stage 11_final.odb {ss ff tt}

set block [ord::get_db_block]

# Read sign-off's parasitics when a folder of them is given, else extract
if {[info exists ::env(BIU_SPEF_DIR)]} {
  foreach corner [sta::scenes] {
    read_spef -corner $corner $::env(BIU_SPEF_DIR)/$corner.spef
  }
} else {
  # The final stage's extraction of the same wires. Extracting in this
  # session would rewrite every net's wire in the database, and the
  # rewrite drops the router's patches: run 09's 12_eco.def had none of
  # 11_final.def's 159,964 patch rectangles, and the GDS from it broke
  # V1.M2.EN.2 20,704 times.
  foreach corner [sta::scenes] {
    read_spef -corner $corner $build/11_final.spef
  }
}
report_corner_timing "Timing before the repair"

# Targets at 90% of every slew and load limit (288 ps for the cells' 320).
# A net that is routed again must stay 30% under its slew target before
# the route.
set slew_target 288.0
set slew_share 0.9
set cap_share 0.9
set reroute_margin 0.3
set sizes_before [cell_sizes]
set pins_before [net_pins]
set clock_cells [clock_network_cells {core_clk fab_clk}]
set swaps {}

# The nets that detailed routing left with violations are routed again.
# BIU_ECO_REROUTE=0 leaves them as they are.
set changed {}
set route_report $build/reports/10_route_drc.rpt
if {[info exists ::env(BIU_ECO_REROUTE)] && $::env(BIU_ECO_REROUTE) eq "0"} {
  puts "BIU_ECO_REROUTE=0: nets with route violations are not routed again"
} elseif {[file exists $route_report]} {
  set file [open $route_report]
  foreach {- name} [regexp -all -inline {\mnet:(\S+)} [read $file]] {
    if {[$block findNet $name] eq "NULL"} {
      error "the route report names net $name, which is not in the database"
    }
    dict set changed $name 1
  }
  close $file
}
set drc_nets [dict size $changed]
puts "Nets with route violations: $drc_nets"

# Swap one step in a direction; return the number of cells swapped
proc swap_cells {names direction clock_cells min_setup} {
  global swaps
  set block [ord::get_db_block]
  set figures {}
  if {$min_setup ne ""} {
    set figures [output_figures]
  }
  set count 0
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![swappable $inst $clock_cells]} {
      continue
    }
    if {$min_setup ne "" && (![dict exists $figures $name] \
        || [lindex [dict get $figures $name] 0] < $min_setup)} {
      continue
    }
    set master [flavor_step $inst $direction]
    if {$master eq ""} {
      continue
    }
    lappend swaps "$name [[$inst getMaster] getName] [$master getName]"
    $inst swapMaster $master
    incr count
  }
  return $count
}

# Return the database names of the drivers of the nets over target
proc miss_drivers {} {
  global slew_target slew_share cap_share changed reroute_margin
  set block [ord::get_db_block]
  set drivers {}
  foreach name [dict keys [electrical_misses $slew_target $slew_share $cap_share $changed $reroute_margin]] {
    set driver [[$block findNet $name] getFirstOutput]
    if {$driver ne "NULL"} {
      lappend drivers [[$driver getInst] getName]
    }
  }
  return $drivers
}

# The number of nets over target, setup and hold paths below zero
proc violations {} {
  global slew_target slew_share cap_share changed reroute_margin
  set electrical [dict size [electrical_misses $slew_target $slew_share $cap_share $changed $reroute_margin]]
  set setup [llength [find_timing_paths -path_delay max -slack_max -0.01 -group_path_count 10000 -endpoint_path_count 1]]
  set hold [llength [find_timing_paths -path_delay min -slack_max -0.01 -group_path_count 10000 -endpoint_path_count 1]]
  return [list $electrical $setup $hold]
}

# Swap cells to a faster flavor where a net is over target or a path misses
# setup, and data path cells to a slower one where a path misses hold
proc swap_rounds {label} {
  global clock_cells
  for {set round 1} {$round <= 4} {incr round} {
    set setup_cells [path_cells [find_timing_paths -path_delay max -slack_max -0.01 \
      -group_path_count 1000 -endpoint_path_count 1]]
    set faster [swap_cells [lsort -unique [concat [miss_drivers] $setup_cells]] faster $clock_cells ""]
    set hold_cells [path_cells [find_timing_paths -path_delay min -slack_max -0.01 \
      -group_path_count 1000 -endpoint_path_count 1]]
    set slower [swap_cells $hold_cells slower $clock_cells 30.0]
    lassign [violations] electrical setup hold
    puts "$label round $round: $faster faster, $slower slower; left $electrical nets over target, $setup setup and $hold hold endpoints"
    if {$electrical + $setup + $hold == 0 || $faster + $slower == 0} {
      break
    }
  }
}

# Record the starting point
set summary {}
lassign [violations] electrical setup hold
lassign [electrical_worst] worst_slew slew_pin worst_load load_pin
lappend summary [format "Before the repair: %d nets over target, worst slew %.1f ps at %s, worst load %.0f%% of its limit at %s" \
  $electrical $worst_slew $slew_pin $worst_load $load_pin]
puts [lindex $summary end]
puts "Before the repair: $setup setup and $hold hold endpoints below zero"

# Port registers that the tree clocks late. Sign-off holds them within 50 ps
# of the port registers' mean; the repair aims at 45, since sign-off's own
# extraction put run 11's worst register 1.6 to 3.0 ps nearer the mean than
# this session's. Run 11: u_pair_intake/pair_ready at +80.6 ps (SS) on a
# leaf 60 um west of its branch buffer; SLVT on the leaf and that buffer
# brought it to +29.9 (SS) and +41.9 ps (FF) in a trial on 12_eco.odb. The
# data path swaps below then repair what the earlier clock costs in setup.
step "Clocking the late port registers earlier"
set port_swaps [repair_port_skew core_clk [sta::scenes] 45.0]
report_corner_timing "Timing after the clock buffer swaps"

step "Swapping Vt flavors"
swap_rounds "Swap"
report_corner_timing "Timing after the swaps"

# Size what the swaps left. Sized and new cells change their nets' pins,
# so those nets are routed again and judged with the reroute margin. The
# nets that insert_buffer makes or splits get a placement estimate, while
# every other net keeps its extracted wire.
step "Sizing for the slew and load targets"
est::set_parasitics_src placement
set edits [repair_electrical $slew_target $slew_share $cap_share $reroute_margin 10 changed $clock_cells]
est::set_parasitics_src detailed_routing
set buffers 0
foreach edit $edits {
  if {[regexp {^\S+ \S+ (\S+)$} $edit -> new] && [[ord::get_db] findMaster $new] eq "NULL"} {
    incr buffers
  }
}
set sized [expr {[llength $edits] - $buffers}]
puts "Sized $sized drivers and inserted $buffers buffers"
report_corner_timing "Timing after the sizing"

if {[llength $edits]} {
  step "Swapping Vt flavors after the sizing"
  swap_rounds "Swap after sizing"
  report_corner_timing "Timing after the second swaps"
}
set file [open $build/reports/12_swaps.txt w]
puts $file [join [concat $port_swaps $swaps $edits] \n]
close $file
puts "Cells swapped: [llength $port_swaps] clock buffers, [llength $swaps] others; $sized sized, $buffers buffers (listed in $build/reports/12_swaps.txt)"

# Repair what the swaps and the sizing left
lassign [violations] electrical setup hold
puts "Left after the swaps and the sizing: $electrical nets over target, $setup setup and $hold hold endpoints"
set resize [expr {$electrical + $setup + $hold > 0}]
set reroute [expr {$resize || [llength $edits] > 0 || $drc_nets > 0}]
if {$reroute} {
  remove_fillers
  if {$resize} {
    step "Repairing"
    global_route -start_incremental
    repair_design -slew_margin 10 -cap_margin 10 -verbose
    repair_timing -setup -repair_tns 100 -verbose
    repair_timing -hold -hold_margin 0 -verbose
    global_route -end_incremental
  }

  # Legalize the new and resized cells and add the nets whose pins changed
  # or moved
  step "Legalizing the changed cells"
  legalize_changed_cells $sizes_before
  foreach name [changed_nets $pins_before] {
    dict set changed $name 1
  }
} else {
  puts "The swaps left nothing to repair and the route has no violation, so no cell moves and no wire changes"
}
report_corner_timing "Timing after the repair, before the route"
set electrical [dict size [electrical_misses $slew_target $slew_share $cap_share $changed $reroute_margin]]
lassign [electrical_worst] worst_slew slew_pin worst_load load_pin
lappend summary [format "Before the route: %d nets over target with the reroute margin, worst slew %.1f ps, worst load %.0f%% of its limit" \
  $electrical $worst_slew $worst_load]
lappend summary "Cells swapped: [llength $port_swaps] clock buffers to SLVT, [llength $swaps] Vt swaps"
lappend summary "Cells sized: $sized, buffers inserted: $buffers, nets with route violations: $drc_nets"
lappend summary "Nets to route again: [dict size $changed]"
puts "Nets to route again: [dict size $changed]"

# Write the functional setup slack of every timed endpoint, worst over the
# corners, for the shift-mode hold repair, which cannot time func mode
step "Writing the functional setup slack of every endpoint"
set file [open $build/reports/12_func_setup.txt w]
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  puts $file [format "%s %.1f" [get_full_name [$path_end pin]] [sta::time_sta_ui [$path_end slack]]]
}
close $file

# Write the nets to route and the placed database. The route runs in
# sessions of its own, since run 15's repair and route in one session
# reached 34 GB.
set file [open $build/reports/12_changed_nets.txt w]
foreach name [dict keys $changed] {
  puts $file $name
}
close $file
set file [open $build/reports/12_eco_summary.txt w]
puts $file [join $summary \n]
close $file
save_stage 12_eco_placed.odb
