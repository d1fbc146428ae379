# BIU clock report

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/port_skew.tcl
set ::clock_tree_built 1
set checked [expr {[info exists ::env(BIU_CHECK_ODB)] ? $::env(BIU_CHECK_ODB) : "11_final.odb"}]
load_stage $checked {ss ff tt}

set block [ord::get_db_block]
set corners [sta::scenes]

# The sign-off limit on clock pin slew at the typical corner, in ps
set typical_slew_limit 60.0

# Take parasitics from the most advanced stage that the database reached
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set spef $build/reports/[file rootname $checked]_clocks.spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  puts "Parasitics extracted from the routed wires of $checked"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  puts "Parasitics estimated from the global route of $checked"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "Parasitics estimated from the placement of $checked"
}

# Return the nets of a clock below its port, through buffers and gates
proc clock_nets {port} {
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isInputSignal] || [$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $nets
}

# Return the late arrival of a rising clock at a pin, for each corner, in ps
proc clock_arrival {pin clock} {
  set arrival {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> corner path_clock] && $path_clock eq $clock} {
      set time [expr {[$path arrival] * 1e12}]
      if {![dict exists $arrival $corner] || $time > [dict get $arrival $corner]} {
        dict set arrival $corner $time
      }
    }
  }
  $paths finish
  return $arrival
}

# Return the worst slew of a pin at one corner, in ps
proc pin_slew {pin corner} {
  set vertex [lindex [$pin vertices] end]
  set worst 0.0
  foreach edge {rise fall} {
    set worst [expr {max($worst, [$vertex slew_scenes_string $edge [list [sta::find_scene $corner]] max 0 3])}]
  }
  return $worst
}

# Time the design once, so that every pin has its arrivals
sta::worst_slack_cmd max
foreach corner {ss ff} {
  report_clock_skew -scenes $corner
}

# The clock pins of the registers on port paths, which the port budgets
# time against the mean arrival (port_skew.tcl)
set port_registers {}
foreach pin_name [dict values [port_registers]] {
  dict set port_registers [string map {\\ ""} $pin_name] 1
}
puts "[dict size $port_registers] registers on port paths"

set failures 0
foreach clock {core_clk fab_clk} {
  set nets [clock_nets $clock]
  set buffers 0
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      incr buffers
    }
  }
  if {!$buffers} {
    puts "Error: $clock has no clock tree in $checked"
    incr failures
  }

  # Sort the clock pins into flops, macros and the tree's own pins
  set flop_pins {}
  set macro_pins {}
  set tree_pins {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {$pin eq "NULL" || $pin eq ""} {
        error "no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
      lappend tree_pins $pin
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[$master isBlock]} {
        lappend macro_pins $pin
      } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
        lappend flop_pins $pin
      }
    }
  }
  puts "\n$clock: [llength $nets] nets, $buffers buffers, [llength $flop_pins] flop and latch clock pins, [llength $macro_pins] macro clock pins"

  # Report insertion delay and skew at the flops, then each macro against
  # the flops' mean
  foreach corner {ss ff} {
    set times {}
    foreach pin $flop_pins {
      set arrival [clock_arrival $pin $clock]
      if {[dict exists $arrival $corner]} {
        lappend times [dict get $arrival $corner]
      }
    }
    if {![llength $times]} {
      puts "Error: no clock arrival at the $clock flops at $corner"
      incr failures
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set earliest [tcl::mathfunc::min {*}$times]
    set latest [tcl::mathfunc::max {*}$times]
    puts [format "  %s flops: insertion delay mean %.1f, min %.1f, max %.1f ps, skew %.1f ps" \
      $corner $mean $earliest $latest [expr {$latest - $earliest}]]
    foreach pin $macro_pins {
      set arrival [clock_arrival $pin $clock]
      if {![dict exists $arrival $corner]} {
        puts "Error: no clock arrival at [get_full_name $pin] at $corner"
        incr failures
        continue
      }
      set time [dict get $arrival $corner]
      puts [format "  %s macro %-28s %7.1f ps, %+6.1f ps from the flops' mean" $corner [get_full_name $pin] $time [expr {$time - $mean}]]
    }

    # Report how far the port registers lie from their own mean, which the
    # port budgets count from
    set port_mean ""
    set port_times {}
    foreach pin $flop_pins {
      if {![dict exists $port_registers [string map {\\ ""} [get_full_name $pin]]]} {
        continue
      }
      set arrival [clock_arrival $pin $clock]
      if {[dict exists $arrival $corner]} {
        dict set port_times [get_full_name $pin] [dict get $arrival $corner]
      }
    }
    if {![dict size $port_times]} {
      puts "  $corner port registers: none"
      continue
    }
    set port_mean [expr {[tcl::mathop::+ {*}[dict values $port_times]] / [dict size $port_times]}]
    set worst 0.0
    set worst_pin ""
    set far 0
    dict for {pin time} $port_times {
      set offset [expr {$time - $port_mean}]
      if {abs($offset) > 30.0} {
        incr far
      }
      if {abs($offset) > abs($worst)} {
        set worst $offset
        set worst_pin $pin
      }
    }
    puts [format "  %s port registers: %d, mean %.1f ps, %d more than 30 ps from it, farthest %+.1f ps at %s" \
      $corner [dict size $port_times] $port_mean $far $worst $worst_pin]
  }

  # Check the slew at every clock pin against the Liberty and constraint
  # limits at each corner, and at the flop and macro pins against the
  # sign-off limit at the typical corner
  foreach corner $corners {
    set worst 0.0
    set worst_pin ""
    set over 0
    foreach pin $tree_pins {
      set slew [pin_slew $pin $corner]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
    set limits $build/reports/[file rootname $checked]_clock_slew_$corner.txt
    close [open $limits w]
    foreach net $nets {
      report_check_types -max_slew -violators -net [sta::find_net [$net getName]] -max_count 100000 -scenes $corner >> $limits
    }
    set file [open $limits]
    set over [regexp -all -line {\(VIOLATED\)} [read $file]]
    close $file
    puts [format "  %s slew: worst %.1f ps at %s, %d pins over their limits" $corner $worst $worst_pin $over]
    incr failures $over
  }
  set over 0
  foreach pin [concat $flop_pins $macro_pins] {
    set slew [pin_slew $pin tt]
    if {$slew > $typical_slew_limit} {
      if {$over < 20} {
        puts [format "  Error: slew %.1f ps at %s over %.0f ps at tt" $slew [get_full_name $pin] $typical_slew_limit]
      }
      incr over
    }
  }
  puts "  tt: $over clock pins over $typical_slew_limit ps"
  incr failures $over
}

if {$failures} {
  error "clock check of $checked: $failures failures"
}
puts "\nClock check of $checked passed"
