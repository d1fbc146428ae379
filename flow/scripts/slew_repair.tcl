# Slew repair by sizing and buffering

# Drive strengths of the buffers and inverters, weakest first
set drive_steps {
  BUF {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
  INV {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
}

# Return the driving cells of the nets with a pin or port over the slew
# target (ps) at any loaded corner, each with its net's worst slew and the
# net
proc slew_target_drivers {target} {
  set drivers {}
  set pins [concat [get_pins -of_objects [get_cells *]] [get_ports *]]
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew eq "INF" || $slew <= $target} {
      continue
    }
    if {[$pin is_top_level_port]} {
      set net [get_nets -quiet [get_full_name $pin]]
    } else {
      set net [$pin net]
    }
    if {$net eq "NULL" || $net eq ""} {
      continue
    }
    foreach other [get_pins -quiet -of_objects $net] {
      if {[$other is_driver] && ![$other is_top_level_port]} {
        set name [db_name [$other instance]]
        if {![dict exists $drivers $name] || [lindex [dict get $drivers $name] 0] < $slew} {
          dict set drivers $name [list $slew $net]
        }
      }
    }
  }
  return $drivers
}

# Return the next stronger master of a buffer or inverter in the same
# flavor, or an empty string at the strongest or for other cells
proc stronger_master {inst} {
  global drive_steps
  if {![regexp {^((BUF|INV)x[0-9a-z]+)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> base family flavor]} {
    return ""
  }
  set steps [dict get $drive_steps $family]
  set index [lsearch -exact $steps $base]
  if {$index < 0 || $index == [llength $steps] - 1} {
    return ""
  }
  return [[ord::get_db] findMaster "[lindex $steps [expr {$index + 1}]]_ASAP7_75t_$flavor"]
}

# Put the loads of a driver's net that lie on the far side of their median
# behind a new buffer at their centroid. The loads are split along the
# longer side of their bounding box; the half away from the driver moves.
proc split_far_loads {inst net index} {
  set block [ord::get_db_block]
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[$pin is_driver]} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    lappend loads [list {*}[[$iterm getInst] getLocation] $pin]
  }
  if {[llength $loads] < 2} {
    return ""
  }
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set loads [lsort -integer -index $axis $loads]
  set half [expr {[llength $loads] / 2}]
  set near [lrange $loads 0 [expr {$half - 1}]]
  set far [lrange $loads $half end]
  lassign [$inst getLocation] driver_x driver_y
  set driver [lindex [list $driver_x $driver_y] $axis]
  if {abs([lindex $far 0 $axis] - $driver) < abs([lindex $near end $axis] - $driver)} {
    set far $near
  }
  set x [expr {round([tcl::mathop::+ {*}[lmap load $far {lindex $load 0}]] / double([llength $far]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap load $far {lindex $load 1}]] / double([llength $far]))}]
  regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavor
  set dbu [$block getDbUnitsPerMicron]
  set pins [lmap load $far {lindex $load 2}]
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_$flavor -load_pins $pins \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name eco_slew_buffer_$index -net_name eco_slew_net_$index
  return "eco_slew_buffer_$index"
}

# Size up, and at the strongest size buffer, the drivers of the nets over
# the slew target, for a few rounds. Returns the edits made.
proc repair_slew_target {target rounds} {
  set block [ord::get_db_block]
  set edits {}
  set index 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set drivers [slew_target_drivers $target]
    puts [format "Slew round %d: %d nets over %.0f ps" $round [dict size $drivers] $target]
    if {[dict size $drivers] == 0} {
      break
    }
    dict for {name figures} $drivers {
      lassign $figures slew net
      set inst [$block findInst $name]
      set master [stronger_master $inst]
      if {$master ne "" && $master ne "NULL"} {
        lappend edits "$name [[$inst getMaster] getName] [$master getName]"
        puts [format "  %-40s %6.1f ps  %s -> %s" $name $slew [[$inst getMaster] getName] [$master getName]]
        $inst swapMaster $master
      } else {
        set buffer [split_far_loads $inst $net $index]
        if {$buffer eq ""} {
          puts [format "  %-40s %6.1f ps  no stronger size and no loads to split" $name $slew]
          continue
        }
        incr index
        lappend edits "$name [[$inst getMaster] getName] $buffer"
        puts [format "  %-40s %6.1f ps  half of its loads behind %s" $name $slew $buffer]
      }
    }
  }
  return $edits
}
