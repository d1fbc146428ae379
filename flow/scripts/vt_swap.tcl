# Vt flavor swaps on a routed database
#
# The three flavors of a cell (_R, _L and _SL) share footprint and pins, so
# a swap moves no cell and changes no wire. The post-route repair swaps
# cells to a faster flavor for slew and setup and to a slower one for hold;
# the leakage recovery swaps them to slower flavors where slack allows.

# The cells of the clock network: from the clock ports forward through every
# buffer, inverter and clock gate, up to the registers' clock pins. They keep
# their flavor, so that no clock arrival changes.
proc clock_network_cells {ports} {
  set block [ord::get_db_block]
  set cells {}
  set nets {}
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      error "no clock port $port"
    }
    lappend nets [$bterm getNet]
  }
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [dict exists $cells [$inst getName]]} {
        continue
      }
      if {![regexp {^(BUF|INV|CKINV|HB|ICG)} [$master getName]]} {
        continue
      }
      dict set cells [$inst getName] 1
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      }
    }
  }
  return $cells
}

# Whether a cell may change flavor: a logic cell with a flavor, outside the
# clock network, and not a register, latch, clock gate or tie cell (whose
# clock pin load, setup or hold time would change)
proc swappable {inst clock_cells} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master isSequential]} {
    return 0
  }
  set name [$master getName]
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $name]} {
    return 0
  }
  if {[regexp {^(ICG|DLL|DHL|SDF|DFF|ASYNC|TIE)} $name]} {
    return 0
  }
  return [expr {![dict exists $clock_cells [$inst getName]]}]
}

# The master one flavor step slower (toward RVT) or faster (toward SLVT), or
# an empty string at the end of the range
proc flavor_step {inst direction} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> base flavor]} {
    return ""
  }
  if {$direction eq "slower"} {
    set steps {SL L L R}
  } else {
    set steps {R L L SL}
  }
  if {![dict exists $steps $flavor]} {
    return ""
  }
  set master [[ord::get_db] findMaster $base[dict get $steps $flavor]]
  if {$master eq "NULL"} {
    return ""
  }
  return $master
}

# The database's name of a timing instance. The timer's names drop the
# escapes of hierarchical names with brackets (g_lane[0].u_bond_lane/...),
# under which findInst finds nothing, so every procedure here names cells
# as the database does.
proc db_name {instance} {
  return [[sta::sta_to_db_inst $instance] getName]
}

# The worst setup slack and the worst slew at each cell's outputs, in ps
# (the constraints' unit), read for every cell in one pass
proc output_figures {} {
  set figures {}
  foreach pin [get_pins -of_objects [get_cells *] -filter "direction == output"] {
    set cell [db_name [$pin instance]]
    set slack [get_property $pin slack_max]
    set slew [get_property $pin slew_max]
    if {$slack eq "" || $slack eq "INF"} {
      set slack 1e30
    }
    if {$slew eq "" || $slew eq "INF"} {
      set slew 0.0
    }
    if {[dict exists $figures $cell]} {
      lassign [dict get $figures $cell] old_slack old_slew
      set slack [expr {min($slack, $old_slack)}]
      set slew [expr {max($slew, $old_slew)}]
    }
    dict set figures $cell [list $slack $slew]
  }
  return $figures
}

# Return every pin of a limit check (max_slew or max_capacitance) as a flat
# list of name, limit and value, each at its worst loaded corner. The table
# lists every pin with a limit, met or not, in the constraints' units.
proc limit_table {check} {
  utl::redirectStringBegin
  report_check_types -$check -max_count 100000000 -no_line_splits
  set text [utl::redirectStringEnd]
  set rows {}
  foreach {- name limit value} [regexp -all -inline -line \
      {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+-?[0-9.]+ \((?:MET|VIOLATED)\)$} $text] {
    if {$limit > 0.0} {
      lappend rows $name $limit $value
    }
  }
  if {![llength $rows]} {
    error "report_check_types -$check listed no pin"
  }
  return $rows
}

# Return the database name of the net on a timing pin or port, or an empty
# string for an unconnected pin
proc pin_net_name {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "" || $pin eq "NULL"} {
    error "the limit report names $name, which the timer does not find"
  }
  if {[$pin is_top_level_port]} {
    set net [[sta::sta_to_db_port [$pin port]] getNet]
  } else {
    set net [[sta::sta_to_db_pin $pin] getNet]
  }
  if {$net eq "NULL"} {
    return ""
  }
  return [$net getName]
}

# Return the nets with a pin over its slew target or a driver over its load
# target at any loaded corner, each with its driving cell (empty for a
# port) and a text. A pin's slew target is slew_share of its limit, at most
# slew_target ps, and a load may reach load_share of its driver's limit.
proc guard_misses {slew_target slew_share load_share} {
  set block [ord::get_db_block]
  set misses {}
  foreach check {max_slew max_capacitance} {
    foreach {name limit value} [limit_table $check] {
      if {$check eq "max_slew"} {
        set target [expr {min($slew_share * $limit, $slew_target)}]
      } else {
        set target [expr {$load_share * $limit}]
      }
      if {$value <= $target} {
        continue
      }
      set net [pin_net_name $name]
      if {$net eq "" || [dict exists $misses $net]} {
        continue
      }
      set driver [[$block findNet $net] getFirstOutput]
      set cell [expr {$driver eq "NULL" ? "" : [[$driver getInst] getName]}]
      if {$check eq "max_slew"} {
        set text [format "slew %.1f ps at %s" $value $name]
      } else {
        set text [format "load %.1f fF at %s (%.0f%% of its limit)" $value $name [expr {100.0 * $value / $limit}]]
      }
      dict set misses $net [list $cell $text]
    }
  }
  return $misses
}

# The cells on the data part of the paths of find_timing_paths, from the
# launching register's output to the endpoint, without the endpoint's cell
proc path_cells {paths} {
  set cells {}
  foreach path_end $paths {
    set pins [[$path_end path] pins]
    foreach pin [lrange $pins 1 end-1] {
      if {[$pin is_top_level_port]} {
        continue
      }
      dict set cells [db_name [$pin instance]] 1
    }
  }
  return [dict keys $cells]
}
