# BIU global placement

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/pins.tcl
load_stage 4_pdn.odb

# Remove the synthesis buffers and buffer every port instead
remove_buffers
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

# Target a density ten points above the share of the rows that the cells fill
set block [ord::get_db_block]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set density [format %.2f [expr {min($cell_area / $row_area + 0.10, 0.90)}]]
puts [format "Cells fill %.1f%% of the rows; placement density %s" [expr {100 * $cell_area / $row_area}] $density]

# Place without the pins, then move the pins to the placed cells
step "Placing without pins"
global_placement -skip_io -density $density
step "Placing pins"
place_biu_pins

# Build the scan enable tree by location, level by level up to one root.
# Each buffer takes at most 16 loads of one bin, and the bins double in
# width at each level, so a net above the flops spans about two bins. With
# bins four times wider, a third-level net of release 1.0 ran over a 160 um
# bin and reached 319 ps of slew at FF after routing. The netlist is edited
# in odb because the resizer spends hours on a net with twenty thousand
# loads.
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc buffer_by_location {net bin level} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster [lindex {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx12f_ASAP7_75t_R} [expr {min($level, 3) - 1}]]]
  set bins {}
  foreach iterm [net_loads $net] {
    lassign [[$iterm getInst] getLocation] x y
    dict lappend bins "[expr {$x / ($bin * $dbu)}] [expr {$y / ($bin * $dbu)}]" [list $x $y $iterm]
  }
  set index 0
  dict for {key loads} $bins {
    set loads [lsort -integer -index 1 $loads]
    for {set first 0} {$first < [llength $loads]} {incr first 16} {
      set group [lrange $loads $first [expr {$first + 15}]]
      set buffer [odb::dbInst_create $block $master scan_en_buffer_${level}_$index]
      set output [odb::dbNet_create $block scan_en_${level}_$index]
      foreach load $group {
        set iterm [lindex $load 2]
        $iterm disconnect
        $iterm connect $output
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr index
    }
  }
  puts "Buffered [$net getName] by $index buffers on $bin um bins"
}

proc build_scan_enable_tree {net} {
  set bin 10
  for {set level 1} {[llength [net_loads $net]] > 1} {incr level} {
    buffer_by_location $net $bin $level
    set bin [expr {2 * $bin}]
  }
}

# Return every load below the scan enable tree to its root net, and remove
# the tree's buffers and nets
proc remove_scan_enable_tree {net} {
  set block [ord::get_db_block]
  set loads {}
  set buffers {}
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [net_loads [lindex $nets $index]] {
      set inst [$iterm getInst]
      if {[string match scan_en_buffer_* [$inst getName]]} {
        lappend buffers $inst
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend loads $iterm
      }
    }
  }
  foreach inst $buffers {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  foreach iterm $loads {
    $iterm connect $net
  }
  puts "Removed the scan enable tree of [llength $buffers] buffers over [llength $loads] loads"
}

# Buffer the scan enable for the placer, which would otherwise time a net
# of over fourteen thousand loads
step "Buffering the scan enable"
set scan_enable [[$block findBTerm scan_en] getNet]
build_scan_enable_tree $scan_enable

# Place for timing and routability, or in CI for routability alone, which
# takes a third of the time
set driven -routability_driven
if {![info exists ::env(BIU_GPL_TIMING_DRIVEN)] || $::env(BIU_GPL_TIMING_DRIVEN)} {
  lappend driven -timing_driven
}
step "Placing, driven by [join [lmap flag $driven {string range $flag 1 end-7}] { and }]"
global_placement {*}$driven -density $density

# Build the scan enable tree again on the placed loads. The placer moves the
# flops of a leaf group apart, and release 1.0's groups of 16 ended up spread
# over as much as 172 um.
step "Buffering the scan enable on the placed loads"
remove_scan_enable_tree $scan_enable
build_scan_enable_tree $scan_enable
estimate_parasitics -placement
report_wns
report_tns

# Stop on an unconstrained endpoint or an unclocked register. Scan inputs
# stay unconstrained until the chains are stitched.
set stitched 0
foreach inst [$block getInsts] {
  set scan_in [$inst findITerm SI]
  if {$scan_in ne "NULL" && [$scan_in getNet] ne "NULL"} {
    set stitched 1
    break
  }
}
set report $build/reports/5_check_setup.txt
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops > $report
set problems {}
foreach line [split [string trim [exec cat $report]] \n] {
  if {[string match Warning:* $line] || (!$stitched && [string match */SI [string trim $line]])} {
    continue
  }
  lappend problems [string trim $line]
}
if {[llength $problems]} {
  puts [join $problems \n]
  error "[llength $problems] endpoints or registers are unconstrained, see $report"
}

save_stage 5_global_place.odb
