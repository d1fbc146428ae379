# BIU post-route repair, shift-mode hold

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/timing_summary.tcl
source [file dirname [info script]]/eco_edit.tcl
set ::clock_tree_built 1

# Read the functional repair in shift mode. Every other stage reads
# biu_func.sdc, which holds scan_en low, so no other repair sees the scan
# inputs, the lockup latches or scan_out.
read_corner_libraries {ss ff}
read_db $build/12_eco_placed.odb
utl::teeStringBegin
read_sdc $root/constraints/biu_shift.sdc
read_sdc $root/constraints/biu_scan.sdc
set messages [utl::teeStringEnd]
if {[regexp {\[(WARNING|ERROR) STA-\d+\]} $messages]} {
  error "the shift constraints name objects that are not in the design"
}
source $platform/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}]

# Take the final stage's extraction, as the functional repair does
foreach corner [sta::scenes] {
  read_spef -corner $corner $build/11_final.spef
}
set block [ord::get_db_block]

# Return the worst hold slack at each corner, in ps
proc hold_figures {} {
  set figures {}
  foreach name [sta::scenes] {
    dict set figures $name [expr {[sta::worst_slack_scene [sta::find_scene $name] min] * 1e12}]
  }
  return $figures
}

# Whether an endpoint belongs to the scan path alone
proc scan_endpoint {name} {
  return [regexp {(/SI$|^scan_lockup_\S+/D$|^scan_out)} $name]
}

# Return the hold endpoints below a slack in ps, as {name slack} pairs
proc hold_endpoints {slack_max} {
  set endpoints {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $slack_max \
      -group_path_count 100000 -endpoint_path_count 1] {
    lappend endpoints [list [get_full_name [$path_end pin]] [sta::time_sta_ui [$path_end slack]]]
  }
  return $endpoints
}

# Print the endpoints below zero, scan and functional apart
proc report_hold_misses {title} {
  set misses [hold_endpoints -0.01]
  set scan 0
  foreach item $misses {
    incr scan [scan_endpoint [lindex $item 0]]
  }
  puts [format "%s: %d endpoints below zero in shift mode, %d of them on the scan path" \
    $title [llength $misses] $scan]
  foreach item [lrange [lsort -real -index 1 $misses] 0 19] {
    puts [format "  %8.1f ps  %s" [lindex $item 1] [lindex $item 0]]
  }
}

set hold_before [hold_figures]
report_corner_timing "Shift-mode timing before the repair"
report_hold_misses "Before the repair"
report_checks -path_delay min -fields {slew cap fanout} -digits 1

# BIU_SHIFT_PROBE=unrepaired leaves the database as the functional repair
# wrote it, so that the check below is seen to fail
set probe [expr {[info exists ::env(BIU_SHIFT_PROBE)] ? $::env(BIU_SHIFT_PROBE) : ""}]
if {$probe ni {"" unrepaired}} {
  error "unknown BIU_SHIFT_PROBE $probe"
}

set sizes_before [cell_sizes]
set pins_before [net_pins]
set insts_before [llength [$block getInsts]]
if {$probe eq ""} {
  remove_fillers
  est::set_parasitics_src detailed_routing
  global_route -start_incremental

  # Repair every shift-mode endpoint up to zero. The functional repair has
  # already met hold on the same tree, so this pass finds what func mode
  # does not time or bounds otherwise (core_rst_n into its synchronizer,
  # for one).
  step "Repairing shift-mode hold to zero"
  repair_timing -hold -hold_margin 0 -verbose

  # Give a margin to the endpoints where a hold buffer costs func mode
  # nothing: the scan path, endpoints that func mode does not time, and
  # endpoints with at least 100 ps of functional setup slack in the
  # functional repair's record. The others within the margin are left out of
  # this pass only, because this session does not time func-mode setup.
  set func_setup {}
  set file [open $build/reports/12_func_setup.txt]
  foreach line [split [read $file] \n] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {![regexp {^(\S+) (-?[0-9.]+)$} $line -> name slack]} {
      error "unparsed line in 12_func_setup.txt: $line"
    }
    dict set func_setup $name $slack
  }
  close $file
  if {[dict size $func_setup] < 10000} {
    error "12_func_setup.txt holds [dict size $func_setup] endpoints, fewer than the design's flops"
  }
  set hold_margin 10.0
  set setup_floor 100.0
  set others {}
  foreach item [hold_endpoints $hold_margin] {
    set name [lindex $item 0]
    if {![scan_endpoint $name] && [dict exists $func_setup $name] \
        && [dict get $func_setup $name] < $setup_floor} {
      lappend others $name
    }
  }
  set other_pins [concat [get_pins -quiet $others] [get_ports -quiet $others]]
  if {[llength $other_pins] != [llength $others]} {
    error "found [llength $other_pins] of the [llength $others] functional endpoints within the margin"
  }
  step [format "Repairing to %.0f ps, %d endpoints with less functional setup slack than %.0f ps left out" \
    $hold_margin [llength $others] $setup_floor]
  if {[llength $others]} {
    set_false_path -hold -to $other_pins
  }
  repair_timing -hold -hold_margin $hold_margin -verbose
  if {[llength $others]} {
    unset_path_exceptions -hold -to $other_pins
    set timed [llength [find_timing_paths -path_delay min -to $other_pins \
      -group_path_count 100000 -endpoint_path_count 1]]
    if {$timed != [llength $others]} {
      error "$timed of the [llength $others] functional endpoints are timed again after the margin pass"
    }
  }
  global_route -end_incremental

  step "Legalizing the hold buffers"
  legalize_changed_cells $sizes_before
} else {
  puts "BIU_SHIFT_PROBE=unrepaired: no repair"
}
set nets [changed_nets $pins_before]
set buffers [expr {[llength [$block getInsts]] - $insts_before}]
set hold_after [hold_figures]
report_corner_timing "Shift-mode timing after the repair"
report_hold_misses "After the repair"

# Record the repair and the nets that it changed
set line [format "Shift-mode hold repair: %d buffers, %d nets to route; worst hold %+.1f ps at SS and %+.1f ps at FF before, %+.1f and %+.1f after" \
  $buffers [llength $nets] [dict get $hold_before ss] [dict get $hold_before ff] \
  [dict get $hold_after ss] [dict get $hold_after ff]]
puts $line
if {$probe eq ""} {
  set file [open $build/reports/12_shift_hold.txt w]
  puts $file $line
  close $file
  set file [open $build/reports/12_shift_nets.txt w]
  puts $file [join $nets \n]
  close $file
}

# Check hold at both corners
foreach corner {ss ff} {
  if {[dict get $hold_after $corner] < 0.0} {
    error [format "shift-mode hold is %.1f ps at %s after the repair" \
      [dict get $hold_after $corner] [string toupper $corner]]
  }
}
save_stage 12_eco_shift.odb
