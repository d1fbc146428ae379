# Pin regions and macro queries

# Return the names of the ports that match a pattern
proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  if {![llength $names]} {
    error "no port matches $pattern"
  }
  return $names
}

# Find a macro by its instance name
proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one macro matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

# Return the placed outline of a macro in microns
proc macro_box {pattern} {
  set box [[find_macro $pattern] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
}

# Place every port but the halo ring, whose pins are fixed at the floorplan
proc place_biu_pins {} {
  global macro_halo
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set die_width [expr {double([$die xMax]) / $dbu}]

  # Bound the north edge by the west and east macro columns
  set west_column [expr {[lindex [macro_box {u_pos_copy_a/}] 2] + $macro_halo}]
  set east_column [expr {[lindex [macro_box {u_pos_copy_c/}] 0] - $macro_halo}]
  set middle [expr {$die_width / 2}]

  # Positions over the west column
  set_io_pin_constraint -pin_names [port_names pos_*] -region top:2-$west_column

  # AHB-Lite, clocks and core reset in the middle
  set names [concat [port_names ahb_*] core_clk fab_clk core_rst_n]
  set_io_pin_constraint -pin_names $names -region top:[expr {$middle - 20}]-[expr {$middle + 20}]

  # Forces over the east column
  set_io_pin_constraint -pin_names [port_names force_*] -region top:$east_column-[expr {$die_width - 2}]

  # Pair forces and scan on the south edge
  set_io_pin_constraint -pin_names [concat [port_names pair_*] [port_names scan_*]] -region bottom:*

  place_pins -hor_layers M6 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
}
