# Slew and capacitance repair

# Drive strengths of the buffers and inverters, weakest first
set drive_steps {
  BUF {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
  INV {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
}

# Return the timer's name of a database pin. The timer's names drop the
# escapes of bracketed names (g_lane\[0\].u_bond_lane/...).
proc timer_pin {iterm} {
  set name [string map [list "\\" ""] "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set pin [sta::find_pin $name]
  if {$pin eq "" || $pin eq "NULL"} {
    error "the timer has no pin $name"
  }
  return $pin
}

# Return the nets over the slew or capacitance target at any loaded corner.
# A pin's slew target is slew_share of its limit, at most slew_target ps,
# and a driver's load may reach cap_share of its limit. The nets in changed
# are routed again after the repair, and their slew must stay under the
# target divided by 1 + margin, since a new route with every other net held
# came out up to 32% more resistive than the old one (run 17). Each net maps
# to {excess text}, where excess is the worst figure over its target.
proc electrical_misses {slew_target slew_share cap_share {changed {}} {margin 0.0}} {
  set misses {}
  foreach check {max_slew max_capacitance} {
    foreach {name limit value} [limit_table $check] {
      if {$check eq "max_slew"} {
        set target [expr {min($slew_target, $slew_share * $limit)}]
      } else {
        set target [expr {$cap_share * $limit}]
      }
      if {$target <= 0.0 || $value <= $target / (1.0 + $margin)} {
        continue
      }
      set net [pin_net_name $name]
      if {$net eq ""} {
        continue
      }
      if {$check eq "max_slew" && [dict exists $changed $net]} {
        set target [expr {$target / (1.0 + $margin)}]
      }
      if {$value <= $target} {
        continue
      }
      set excess [expr {$value / $target}]
      if {$check eq "max_slew"} {
        set text [format "slew %.1f ps at %s (target %.1f)" $value $name $target]
      } else {
        set text [format "load %.1f fF at %s (%.0f%% of %.1f)" $value $name [expr {100.0 * $value / $limit}] $limit]
      }
      if {![dict exists $misses $net] || [lindex [dict get $misses $net] 0] < $excess} {
        dict set misses $net [list $excess $text]
      }
    }
  }
  return $misses
}

# Return the worst slew and load share over every pin, each with its pin
proc electrical_worst {} {
  set worst {}
  foreach check {max_slew max_capacitance} {
    set figure 0.0
    set where ""
    foreach {name limit value} [limit_table $check] {
      set value [expr {$check eq "max_slew" ? $value : 100.0 * $value / $limit}]
      if {$value > $figure} {
        set figure $value
        set where $name
      }
    }
    lappend worst $figure $where
  }
  return $worst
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
  set master [[ord::get_db] findMaster "[lindex $steps [expr {$index + 1}]]_ASAP7_75t_$flavor"]
  return [expr {$master eq "NULL" ? "" : $master}]
}

# Mark every net on a cell's signal pins as changed
proc mark_cell_nets {inst changed_var} {
  upvar $changed_var changed
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      dict set changed [[$iterm getNet] getName] 1
    }
  }
}

# Whether the slew of a net is made mostly in its wire: the driver's own
# output slew is under 60% of the worst slew on the net, so the wire makes
# about four fifths of it. A stronger driver barely helps such a net.
proc wire_bound {driver net} {
  set own [get_property [timer_pin $driver] slew_max]
  set worst 0.0
  foreach iterm [$net getITerms] {
    set worst [expr {max($worst, [get_property [timer_pin $iterm] slew_max])}]
  }
  return [expr {$own < 0.6 * $worst}]
}

# Put the loads of a net that lie more than half its reach from the driver
# behind a new BUFx12f, halfway between the driver and their centroid.
# Splitting by count, with the buffer at the far half's centroid, made the
# slew worse on nets whose loads sit in one far cluster, since the driver
# then still drove the whole length. Return the new cell, or an empty
# string when the net has no load to move.
proc split_far_loads {driver net} {
  set block [ord::get_db_block]
  lassign [$driver getAvgXY] - driver_x driver_y
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver || ![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] - x y
    lappend loads [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y [timer_pin $iterm] $iterm]
  }
  if {![llength $loads]} {
    return ""
  }
  set reach [tcl::mathfunc::max {*}[lmap load $loads {lindex $load 0}]]
  set far {}
  foreach load $loads {
    if {[lindex $load 0] > 0.5 * $reach} {
      lappend far $load
    }
  }
  set x [expr {([tcl::mathop::+ {*}[lmap load $far {lindex $load 1}]] / [llength $far] + $driver_x) / 2}]
  set y [expr {([tcl::mathop::+ {*}[lmap load $far {lindex $load 2}]] / [llength $far] + $driver_y) / 2}]
  set flavor L
  regexp {_ASAP7_75t_(R|L|SL)$} [[[$driver getInst] getMaster] getName] -> flavor
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_$flavor -load_pins [lmap load $far {lindex $load 3}] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name eco_slew_buffer -net_name eco_slew_net

  # The resizer prefixes the module and appends a number to both names, so
  # the new cell is found as the driver of a moved load
  set buffer [[[lindex $far 0 4] getNet] getFirstOutput]
  if {$buffer eq "NULL" || [$buffer getInst] eq [$driver getInst]} {
    error "insert_buffer left the far loads of [$net getName] on their driver"
  }
  return [$buffer getInst]
}

# Size up the drivers of the nets over their targets, for a number of
# rounds. A driver that is not a buffer or inverter, is at its strongest
# size, or drives a net whose slew is made in its wire gets a buffer for its
# far loads instead. The nets that an edit touches join changed. Return the
# edits as "cell old_master new_master_or_buffer" lines.
proc repair_electrical {slew_target slew_share cap_share margin rounds changed_var clock_cells} {
  upvar $changed_var changed
  set block [ord::get_db_block]
  set edits {}
  for {set round 1} {$round <= $rounds} {incr round} {
    set misses [electrical_misses $slew_target $slew_share $cap_share $changed $margin]
    puts "Sizing round $round: [dict size $misses] nets over target"
    if {![dict size $misses]} {
      break
    }
    set count 0
    dict for {name miss} $misses {
      set text [lindex $miss 1]
      set net [$block findNet $name]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        puts "  $name: $text, driven by a port, left as it is"
        continue
      }
      set inst [$driver getInst]
      set cell [$inst getName]
      if {[dict exists $clock_cells $cell]} {
        puts "  $name: $text, in the clock network, left as it is"
        continue
      }
      set old [[$inst getMaster] getName]
      set master [stronger_master $inst]
      if {$master ne "" && ![wire_bound $driver $net]} {
        $inst swapMaster $master
        mark_cell_nets $inst changed
        lappend edits "$cell $old [$master getName]"
        puts "  $name: $text, $cell $old -> [$master getName]"
      } else {
        set buffer [split_far_loads $driver $net]
        if {$buffer eq ""} {
          puts "  $name: $text, no load to move, left as it is"
          continue
        }
        mark_cell_nets $buffer changed
        dict set changed $name 1
        lappend edits "$cell $old [$buffer getName]"
        puts "  $name: $text, far loads behind [$buffer getName]"
      }
      incr count
    }
    if {!$count} {
      break
    }
  }
  return $edits
}
