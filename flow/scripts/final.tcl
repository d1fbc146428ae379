# BIU final database

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/timing_summary.tcl
set ::clock_tree_built 1
load_stage 10_detail_route.odb

set block [ord::get_db_block]

# Return the number of instances whose master matches a pattern
proc count_cells {pattern} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

# Fill every gap in the rows. The one-site filler closes any gap, and the
# taps stay where they are. The placer takes fillers of each Vt flavor, to
# continue the implant of the cells beside them.
set fillers {}
foreach flavor {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
set taps [count_cells TAPCELL*]
filler_placement $fillers
check_placement -verbose
puts "Fillers [count_cells FILLER*], taps $taps"
if {[count_cells TAPCELL*] != $taps} {
  error "filler placement changed the taps"
}

# Check that the cells cover the rows exactly
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + wide([$box dx]) * [$box dy]}]
}
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + wide([$master getWidth]) * [$master getHeight]}]
  }
}
if {$cell_area != $row_area} {
  error "cells cover [expr {$cell_area}] of [expr {$row_area}] dbu2 of the rows"
}
puts "Every row is filled"

# Connect the fillers to the supplies and check every supply pin
global_connect
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open
    }
  }
}
if {$open} {
  error "$open supply pins are unconnected"
}

# Check the routing once more
set routed [design_is_routed -verbose]
set antennas [check_antennas -report_file $build/reports/11_antennas.rpt]
if {!$routed || $antennas} {
  puts "Warning: the final database has [expr {$routed ? "no" : "some"}] open nets and $antennas antenna violations"
}

# Write the database, the DEF and the netlist without the physical cells
save_stage 11_final.odb
write_def $build/11_final.def
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build/11_final.v
step "Wrote $build/11_final.def and $build/11_final.v"

# Time the extracted wires at both corners
set spef $build/11_final.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
foreach corner [sta::scenes] {
  read_spef -corner $corner $spef
}
report_corner_timing "Final timing, extracted"
report_design_area
