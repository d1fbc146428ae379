# BIU post-route repair
#
# The repair aims 10% under the slew and capacitance limits, so that the
# block keeps margin at integration. Late port registers get faster clock
# buffers, and nets over the slew target get stronger drivers, or at the
# strongest size a buffer for their far loads. Vt swaps then restore setup
# and hold; a swap keeps the footprint and pins, so no cell moves and no
# wire changes. Sized and new cells are legalized with every other cell
# locked, and only the nets whose pins changed or moved are routed again,
# with every other wire held as it is.

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/timing_summary.tcl
source [file dirname [info script]]/vt_swap.tcl
source [file dirname [info script]]/port_skew.tcl
source [file dirname [info script]]/slew_repair.tcl
set ::clock_tree_built 1
load_stage 11_final.odb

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

# Return each cell's footprint
proc cell_sizes {} {
  set sizes {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    dict set sizes [$inst getName] [list [$master getWidth] [$master getHeight]]
  }
  return $sizes
}

# Return each net's pins with their places and their cell's size. A Vt
# swap changes none of them, since the flavors share footprint and pins.
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      regsub {_(R|L|SL)$} [[$inst getMaster] getName] {} size
      lappend terms "[$inst getName]/[[$iterm getMTerm] getName] $size [$inst getLocation] [$inst getOrient]"
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

set slew_limit 320.0
set slew_target [expr {0.9 * $slew_limit}]
set cap_margin 10
set sizes_before [cell_sizes]
set pins_before [net_pins]
set clock_cells [clock_network_cells {core_clk fab_clk}]
set swaps {}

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

# The number of nets over the slew target, setup and hold paths below zero
proc violations {} {
  global slew_target
  set slew [dict size [slew_target_drivers $slew_target]]
  set setup [llength [find_timing_paths -path_delay max -slack_max -0.01 -group_path_count 10000 -endpoint_path_count 1]]
  set hold [llength [find_timing_paths -path_delay min -slack_max -0.01 -group_path_count 10000 -endpoint_path_count 1]]
  return [list $slew $setup $hold]
}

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

# Size the drivers of the nets over the slew target. Run 12's worst nets
# were scan enable branches, whose buffers were grouped before the final
# placement moved their flops (a BUFx4 for 16 flops over 150 um), and the
# scan enable root (a BUFx12f for 16 buffers over 153 um), which a stronger
# size alone does not bring under the target.
step "Sizing for the slew target of [format %.0f $slew_target] ps"
set slew_edits [repair_slew_target $slew_target 6]
report_corner_timing "Timing after the sizing"

step "Swapping Vt flavors"
puts "Before the swaps: [violations] (slew drivers, setup and hold endpoints)"
for {set round 1} {$round <= 4} {incr round} {
  set slew_cells [dict keys [slew_target_drivers $slew_target]]
  set setup_cells [path_cells [find_timing_paths -path_delay max -slack_max -0.01 \
    -group_path_count 1000 -endpoint_path_count 1]]
  set faster [swap_cells [lsort -unique [concat $slew_cells $setup_cells]] faster $clock_cells ""]
  set hold_cells [path_cells [find_timing_paths -path_delay min -slack_max -0.01 \
    -group_path_count 1000 -endpoint_path_count 1]]
  set slower [swap_cells $hold_cells slower $clock_cells 30.0]
  lassign [violations] slew setup hold
  puts "Swap round $round: $faster faster, $slower slower; left $slew slew drivers, $setup setup and $hold hold endpoints"
  if {$slew + $setup + $hold == 0 || $faster + $slower == 0} {
    break
  }
}
report_corner_timing "Timing after the swaps"
set file [open $build/reports/12_swaps.txt w]
puts $file [join [concat $port_swaps $swaps $slew_edits] \n]
close $file
puts "Cells swapped: [llength $port_swaps] clock buffers, [llength $swaps] others; [llength $slew_edits] sized or buffered (listed in $build/reports/12_swaps.txt)"

# Repair what the swaps left
lassign [violations] slew setup hold
# BIU_ECO_REROUTE=0 leaves the nets with route violations as they are
set drc_nets {}
set route_report $build/reports/10_route_drc.rpt
set reroute_violations [expr {![info exists ::env(BIU_ECO_REROUTE)] || $::env(BIU_ECO_REROUTE) ne "0"}]
if {!$reroute_violations} {
  puts "BIU_ECO_REROUTE=0: nets with route violations are not routed again"
} elseif {[file exists $route_report]} {
  set file [open $route_report]
  foreach {- name} [regexp -all -inline {\mnet:(\S+)} [read $file]] {
    dict set drc_nets $name 1
  }
  close $file
}
set resize [expr {$slew + $setup + $hold > 0}]
set reroute [expr {$resize || [llength $slew_edits] > 0 || [dict size $drc_nets] > 0}]
set changed {}
puts "Left after the swaps: $slew nets over the slew target, $setup setup and $hold hold endpoints"
puts "Nets with route violations: [dict size $drc_nets]"
if {$reroute} {
  remove_fillers
  if {$resize} {
    step "Repairing"
    global_route -start_incremental
    repair_design -slew_margin $cap_margin -cap_margin $cap_margin -verbose
    repair_timing -setup -repair_tns 100 -verbose
    repair_timing -hold -hold_margin 0 -verbose
    global_route -end_incremental
  }

  # Legalize the new and resized cells only, with the others locked
  step "Legalizing the changed cells"
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $sizes_before $name] \
        && [dict get $sizes_before $name] eq [list [$master getWidth] [$master getHeight]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Route the nets whose pins changed or moved, and the nets that the
  # detailed route left with violations
  set changed {}
  dict for {name pins} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      set net [$block findNet $name]
      if {![$net isSpecial] && [$net getITermCount] + [$net getBTermCount] > 1} {
        dict set changed $name 1
      }
    }
  }
  foreach name [dict keys $drc_nets] {
    if {[$block findNet $name] eq "NULL"} {
      error "the route report names net $name, which is not in the database"
    }
    dict set changed $name 1
  }
  puts "Nets to route again: [dict size $changed]"
} else {
  puts "The swaps left nothing to repair and the route has no violation, so no cell moves and no wire changes"
}

# Write the repaired placement and the nets that it leaves to route. The
# route runs in a session of its own: with this session's timing data and
# parasitics loaded as well, a trial reached 34 GB.
set file [open $build/reports/12_changed_nets.txt w]
foreach name [dict keys $changed] {
  puts $file $name
}
close $file
save_stage 12_eco_placed.odb
