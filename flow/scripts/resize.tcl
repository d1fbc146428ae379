# BIU repair after global placement

source [file dirname [info script]]/load.tcl
load_stage 5_scan_stitch.odb

# Move each clock gate to the middle of the flops that it clocks. The placer
# left some gates near the clock pin, and the tree builder then ran a
# buffered trunk of its own from each of them to a far group of flops.
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
set distance 0.0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
  }
  if {!$count} {
    error "clock gate [$inst getName] clocks nothing"
  }
  set box [$inst getBBox]
  set width [$box getDX]
  set height [$box getDY]
  set new_x [expr {round(min(max($x / $count - $width / 2.0, [$core xMin]), [$core xMax] - $width))}]
  set new_y [expr {round(min(max($y / $count - $height / 2.0, [$core yMin]), [$core yMax] - $height))}]
  set distance [expr {$distance + abs($new_x - [$box xMin]) + abs($new_y - [$box yMin])}]
  $inst setLocation $new_x $new_y
  incr moved
}
puts [format "Moved %d clock gates to their flops, %.1f um on average" $moved \
  [expr {$distance / max($moved, 1) / [$block getDbUnitsPerMicron]}]]
estimate_parasitics -placement

# Repair slew, capacitance, fanout and long wires. The scan enable is
# released for this, because the resizer leaves nets held constant alone
# and the enable switches in shift mode. The later stages hold it constant,
# so this is its only repair before the post-route repair, and it aims 20%
# under the limits to leave room for the routed wires (256 ps and 80%).
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]

# Repair setup, with ideal clocks
repair_timing -setup -skip_pin_swap
estimate_parasitics -placement
report_wns
report_tns
report_design_area

save_stage 6_resize.odb
