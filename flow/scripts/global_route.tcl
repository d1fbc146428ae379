# BIU global route

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/timing_summary.tcl
source [file dirname [info script]]/clock_slew.tcl
set ::clock_tree_built 1
load_stage 9_clock_balance.odb {ss ff tt}
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source [file dirname [info script]]/route_layers.tcl

# Route globally and return the overflow of each layer and in total, from
# the router's final congestion table, which is kept in a summary file
proc route_and_count {arguments report summary} {
  file delete -force $report
  utl::teeStringBegin
  global_route -allow_congestion -congestion_report_file $report {*}$arguments
  set messages [utl::teeStringEnd]
  set overflow {}
  set table [string range $messages [string last "Layer         Resource" $messages] end]
  set file [open $summary w]
  puts $file [string range $table 0 [string first "\n\n" $table]]
  close $file
  foreach line [split $table \n] {
    if {[regexp {^\s*(M\d+|Total)\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> layer count]} {
      dict set overflow $layer $count
    }
  }
  if {![dict exists $overflow Total]} {
    error "the global router printed no congestion table"
  }
  return $overflow
}

# Return the congested places of a report on one layer within a band of y,
# in um. A place that the router gives no layer counts for every layer, and
# the router writes no report without congestion.
proc congestion_in_band {report layer band_bottom band_top} {
  set found {}
  if {![file exists $report]} {
    return $found
  }
  set file [open $report]
  set text [read $file]
  close $file
  foreach {match x1 y1 x2 y2 marker_layer} [regexp -all -inline \
      {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)} $text] {
    if {$marker_layer in [list $layer -] && $y2 > $band_bottom && $y1 < $band_top} {
      lappend found [list $x1 $y1 $x2 $y2]
    }
  }
  return $found
}

# Find the middle band, where the halo ring crosses the bank row
set band_bottom 1e30
set band_top -1e30
foreach inst [$block getInsts] {
  if {[string match fakeregfile* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    set band_bottom [expr {min($band_bottom, double([$box yMin]) / $dbu)}]
    set band_top [expr {max($band_top, double([$box yMax]) / $dbu)}]
  }
}
foreach bterm [$block getBTerms] {
  if {[string match ring_* [$bterm getName]]} {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      set band_bottom [expr {min($band_bottom, double([$box yMin]) / $dbu)}]
      set band_top [expr {max($band_top, double([$box yMax]) / $dbu)}]
    }
  }
}
puts [format "Middle band from y = %.1f to %.1f um" $band_bottom $band_top]

# Route. The detailed router's pin access is left to the detailed route,
# because here it took over an hour on 4 threads.
step "Routing"
set report $build/reports/9_congestion.rpt
set summary $build/reports/9_congestion_summary.txt
set overflow [route_and_count {-congestion_iterations 100 -verbose} $report $summary]

# Stop on any overflow, and name the layers of the middle band that carry
# the ring and the crossbar
set band_markers {}
foreach layer {M4 M6} {
  set markers [congestion_in_band $report $layer $band_bottom $band_top]
  set line "Congested places on $layer in the middle band ([format %.1f $band_bottom] to [format %.1f $band_top] um): [llength $markers]"
  puts $line
  set file [open $summary a]
  puts $file $line
  close $file
  lappend band_markers {*}$markers
}
dict for {layer count} $overflow {
  puts [format "Overflow %-5s %d" $layer $count]
}
if {[dict get $overflow Total] || [llength $band_markers]} {
  write_db $build/9_global_route_failed.odb
  error "global route overflows by [dict get $overflow Total], see $report"
}

# Repair with global route parasitics, then route the changed nets again
estimate_parasitics -global_routing
report_corner_timing "Timing at global route, before repair"

step "Repairing slew, capacitance and fanout"
set repair_reports [list $build/reports/9_congestion_repair_design.rpt $build/reports/9_congestion_repair_timing.rpt \
  $build/reports/9_congestion_clock_slew.rpt]
file delete -force {*}$repair_reports
repair_design -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [lindex $repair_reports 0]

step "Repairing setup and hold"
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100 -verbose
set hold_margin 10
repair_timing -hold -hold_margin $hold_margin -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [lindex $repair_reports 1]

# Fix the flop clock pins that the routed wires took over the sign-off limit
# of 60 ps at the typical corner, less a margin for extraction. The changed
# nets are routed again before each new estimate. This comes after the
# resizer's repairs, which refuse to run on parasitics that odb edits have
# left out of date (EST-0104).
step "Repairing clock slew"
estimate_parasitics -global_routing
global_route -start_incremental
repair_clock_slew 57.0 {
  global_route -end_incremental
  estimate_parasitics -global_routing
  global_route -start_incremental
}
detailed_placement
global_route -end_incremental -congestion_report_file [lindex $repair_reports 2]
check_placement -verbose

# Stop on congestion that the repairs brought back. The router writes these
# reports only where it overflows.
foreach repair_report $repair_reports {
  if {[file exists $repair_report]} {
    write_db $build/9_global_route_failed.odb
    error "global route overflows after the repairs, see $repair_report"
  }
}

estimate_parasitics -global_routing
report_corner_timing "Timing at global route, after repair"
foreach scene {ss ff} {
  report_clock_skew -scenes $scene
}
report_design_area

save_stage 9_global_route.odb
