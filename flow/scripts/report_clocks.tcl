# BIU clock report

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/port_skew.tcl
set ::clock_tree_built 1
set checked [expr {[info exists ::env(BIU_CHECK_ODB)] ? $::env(BIU_CHECK_ODB) : "11_final.odb"}]

# Refuse an unknown probe before the long load
set probe [expr {[info exists ::env(BIU_CLOCKS_PROBE)] ? $::env(BIU_CLOCKS_PROBE) : ""}]
if {$probe ni {"" late_sink late_macro bad_power}} {
  error "unknown BIU_CLOCKS_PROBE $probe"
}

load_stage $checked {ss ff tt}

set block [ord::get_db_block]
set corners [sta::scenes]

# The sign-off limit on clock pin slew at the typical corner, in ps
set typical_slew_limit 60.0

# Targets of the core_clk tree at ss and ff, in ps
set skew_limit 60.0
set macro_limit 40.0

# Macro clock pins that may lie outside the macro target, one line each:
# the pin, the earliest and latest offset from the flops' mean in ps, and
# the reason in one sentence, for example
#   {u_excl_list/u_macro/clk -40.0 55.0 "..."}
set macro_windows {
}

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
  set parasitics "extracted from the routed wires"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "estimated from the global route"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}
puts "Parasitics $parasitics of $checked"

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

# Delay one core_clk flop (BIU_CLOCKS_PROBE=late_sink) or macro clock pin
# (late_macro) by a chain of buffers in memory, so that the skew or macro
# target is seen to fail on a bad input. The chain comes after the
# parasitics, so its nets carry pin loads only.
if {$probe in {late_sink late_macro}} {
  set sink ""
  foreach net [clock_nets core_clk] {
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {$probe eq "late_macro" ? [$master isBlock] \
          : ![$master isBlock] && [$master isSequential] && ![string match ICG* [$master getName]]} {
        set sink $iterm
        break
      }
    }
    if {$sink ne ""} {
      break
    }
  }
  if {$sink eq ""} {
    error "the $probe probe found no core_clk pin to delay"
  }
  set probe_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
  lassign [[$sink getInst] getLocation] x y
  set probe_length 16
  for {set index 1} {$index <= $probe_length} {incr index} {
    set buffer [odb::dbInst_create $block $probe_master clock_probe_$index]
    set net [odb::dbNet_create $block clock_probe_${index}_net]
    $net setSigType CLOCK
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [$sink getNet]
    [$buffer findITerm Y] connect $net
    $sink disconnect
    $sink connect $net
  }
  set probe_pin [sta::find_pin [[$sink getInst] getName]/[[$sink getMTerm] getName]]
  puts "Probe: $probe_length buffers in memory ahead of [get_full_name $probe_pin]"
}

# Time the design once, so that every pin has its arrivals
sta::worst_slack_cmd max
if {[info exists probe_pin]} {
  set arrival [clock_arrival $probe_pin core_clk]
  foreach corner {ss ff} {
    if {[dict exists $arrival $corner]} {
      puts [format "Probe: %s arrives at %.1f ps at %s" [get_full_name $probe_pin] [dict get $arrival $corner] $corner]
    }
  }
}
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
set missed {}
set targets {}
set record {}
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

  # Count the cells that drive the clock nets by kind. Delay buffers and
  # macro leaf drivers are buffers that the tree step adds by name.
  set kinds {tree 0 delay 0 leaf 0 gate 0 inverter 0 other 0}
  set other_masters {}
  set drivers {}
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [dict exists $drivers [[$driver getInst] getName]]} {
      continue
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    dict set drivers [$inst getName] 1
    if {[string match clock_delay_* [$inst getName]]} {
      dict incr kinds delay
    } elseif {[string match clock_leaf_* [$inst getName]]} {
      dict incr kinds leaf
    } elseif {[string match BUF* $cell]} {
      dict incr kinds tree
    } elseif {[string match ICG* $cell]} {
      dict incr kinds gate
    } elseif {[string match INV* $cell]} {
      dict incr kinds inverter
    } else {
      dict incr kinds other
      dict incr other_masters $cell
    }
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

  # Read every flop's arrivals once, for all corners
  set flop_arrivals {}
  foreach pin $flop_pins {
    dict set flop_arrivals $pin [clock_arrival $pin $clock]
  }

  # Check the macro window table against the pins of the clock
  set windows {}
  if {$clock eq "core_clk"} {
    set macro_names {}
    foreach pin $macro_pins {
      dict set macro_names [get_full_name $pin] 1
    }
    foreach entry $macro_windows {
      lassign $entry name earliest latest reason
      if {[llength $entry] != 4 || ![string is double -strict $earliest] || ![string is double -strict $latest] \
          || $earliest > $latest || [string trim $reason] eq ""} {
        error "macro window entry is not a pin, two offsets and a reason: $entry"
      }
      if {![dict exists $macro_names $name]} {
        error "macro window entry $name names no macro clock pin of core_clk"
      }
      dict set windows $name [list $earliest $latest]
    }
    if {![llength $macro_pins]} {
      puts "Error: core_clk reaches no macro clock pin in $checked"
      incr failures
      foreach corner {ss ff} {
        lappend targets "Target $corner core_clk macro clock pins: none found, limit $macro_limit ps of the flops' mean, FAIL"
        lappend missed "$corner macro pins"
      }
    }
  }

  # Report insertion delay and skew at the flops, then each macro against
  # the flops' mean
  set rows {}
  foreach corner {ss ff tt} {
    set times {}
    set latest_pin ""
    set earliest_pin ""
    dict for {pin arrival} $flop_arrivals {
      if {[dict exists $arrival $corner]} {
        set time [dict get $arrival $corner]
        if {![llength $times] || $time > $latest} {
          set latest $time
          set latest_pin $pin
        }
        if {![llength $times] || $time < $earliest} {
          set earliest $time
          set earliest_pin $pin
        }
        lappend times $time
      }
    }
    if {![llength $times]} {
      puts "Error: no clock arrival at the $clock flops at $corner"
      incr failures
      lappend rows [format "  %-4s no arrival at the flops" $corner]
      if {$clock eq "core_clk" && $corner ne "tt"} {
        lappend targets "Target $corner core_clk skew: no arrival at the flops, limit $skew_limit ps, FAIL"
        lappend missed "$corner skew"
        if {[llength $macro_pins]} {
          lappend targets "Target $corner core_clk macro clock pins: no flop mean, limit $macro_limit ps of it, FAIL"
          lappend missed "$corner macro pins"
        }
      }
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set skew [expr {$latest - $earliest}]
    lappend rows [format "  %-4s %8.1f %8.1f %8.1f %8.1f" $corner $mean $earliest $latest $skew]
    if {$corner eq "tt"} {
      continue
    }
    puts [format "  %s flops: insertion delay mean %.1f, min %.1f, max %.1f ps, skew %.1f ps" \
      $corner $mean $earliest $latest $skew]

    # Hold the core_clk flops to the skew target
    if {$clock eq "core_clk"} {
      set verdict [expr {$skew <= $skew_limit ? "PASS" : "FAIL"}]
      lappend targets [format "Target %s core_clk skew: %.1f ps (%s at %.1f, %s at %.1f ps), limit %.1f ps, %s" \
        $corner $skew [get_full_name $latest_pin] $latest [get_full_name $earliest_pin] $earliest $skew_limit $verdict]
      if {$verdict eq "FAIL"} {
        incr failures
        lappend missed "$corner skew"
      }
    }

    set outside 0
    set worst ""
    foreach pin $macro_pins {
      set arrival [clock_arrival $pin $clock]
      if {![dict exists $arrival $corner]} {
        puts "Error: no clock arrival at [get_full_name $pin] at $corner"
        incr failures
        incr outside
        continue
      }
      set time [dict get $arrival $corner]
      set offset [expr {$time - $mean}]
      set name [get_full_name $pin]
      set listed ""
      if {[dict exists $windows $name]} {
        set listed [format ", listed window %+.1f to %+.1f ps" {*}[dict get $windows $name]]
      }
      puts [format "  %s macro %-28s %7.1f ps, %+6.1f ps from the flops' mean%s" $corner $name $time $offset $listed]

      # Hold each core_clk macro pin to its window, by default the target
      if {$clock ne "core_clk"} {
        continue
      }
      lassign [expr {[dict exists $windows $name] ? [dict get $windows $name] : [list -$macro_limit $macro_limit]}] low high
      set excess [expr {max($offset - $high, $low - $offset)}]
      if {$excess > 0.0} {
        incr outside
      }
      if {$worst eq "" || $excess > [lindex $worst 0]} {
        set worst [list $excess $name $offset $low $high]
      }
    }
    if {$clock eq "core_clk" && [llength $macro_pins]} {
      set verdict [expr {$outside ? "FAIL" : "PASS"}]
      if {$worst eq ""} {
        lappend targets [format "Target %s core_clk macro clock pins: no arrival at %d of %d, limit %.1f ps of the flops' mean, FAIL" \
          $corner $outside [llength $macro_pins] $macro_limit]
      } else {
        lassign $worst excess name offset low high
        lappend targets [format "Target %s core_clk macro clock pins: farthest %+.1f ps at %s, limit %+.1f to %+.1f ps of the flops' mean, %d of %d outside, %s" \
          $corner $offset $name $low $high $outside [llength $macro_pins] $verdict]
      }
      if {$verdict eq "FAIL"} {
        incr failures
        lappend missed "$corner macro pins"
      }
    }

    # Report how far the port registers lie from their own mean, which the
    # port budgets count from
    set port_mean ""
    set port_times {}
    foreach pin $flop_pins {
      if {![dict exists $port_registers [string map {\\ ""} [get_full_name $pin]]]} {
        continue
      }
      set arrival [dict get $flop_arrivals $pin]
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

  # Keep the clock's part of the record: the delay table, then the cells
  lappend record "$clock, late rising arrival at [llength $flop_pins] flop and latch clock pins, ps" \
    [format "  %-4s %8s %8s %8s %8s" corner mean min max skew] {*}$rows \
    [format "  %-34s %6d" "tree buffers (BUF*)" [dict get $kinds tree]] \
    [format "  %-34s %6d" "delay buffers (clock_delay_*)" [dict get $kinds delay]] \
    [format "  %-34s %6d" "macro leaf drivers (clock_leaf_*)" [dict get $kinds leaf]] \
    [format "  %-34s %6d" "clock gates (ICG*)" [dict get $kinds gate]] \
    [format "  %-34s %6d" "inverters (INV*)" [dict get $kinds inverter]] \
    [format "  %-34s %6d" "other cells" [dict get $kinds other]]
  dict for {cell count} $other_masters {
    lappend record [format "    %-32s %6d" $cell $count]
  }
  lappend record [format "  %-34s %6d" "cells in all" [dict size $drivers]] ""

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

# Read the power of the clock network at the typical corner from the
# Clock group of the power report, which holds the cells whose outputs are
# all clocks (buffers, gates, inverters) with the switching of the nets
# they drive. The clock pins of flops and macros stay in their own groups.
# No activity is set, so the tool's default applies: each clock toggles at
# its own rate, other inputs 0.1 times per shortest clock period at a duty
# of 0.5, propagated through the logic, and a gated clock at its clock's
# rate times the propagated duty of its enable.
set power_report $build/reports/[file rootname $checked]_clock_power.txt
set power_line ""
if {[catch {report_power -scene tt -digits 4 > $power_report} message]} {
  puts "Error: report_power at tt failed: $message"
} else {
  set file [open $power_report]
  set text [read $file]
  close $file

  # Spoil the report by tests/cases/clocks/bad_power.sed when
  # BIU_CLOCKS_PROBE=bad_power asks for a bad input
  if {$probe eq "bad_power"} {
    set text [exec sed -f $root/tests/cases/clocks/bad_power.sed << $text]
    puts "Probe: power report spoiled by bad_power.sed"
  }
  if {[regexp -line {^Clock\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> internal switching leakage total] \
      && [string is double -strict $internal] && [string is double -strict $switching] \
      && [string is double -strict $leakage] && [string is double -strict $total]} {
    set power_line [format "  internal %.3f mW, switching %.3f mW, leakage %.3f uW, total %.3f mW" \
      [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e6}] [expr {$total * 1e3}]]
  } else {
    puts "Error: no Clock group line read from $power_report"
  }
}
lappend record "Clock network power at tt, both clocks (report_power, Clock group)"
if {$power_line eq ""} {
  incr failures
  lappend missed "clock power"
  lappend record "  not read"
} else {
  lappend record $power_line
}

# Write and print the record
set record_file $build/reports/[file rootname $checked]_clock_record.txt
set record [linsert $record 0 "Clock network of $checked, parasitics $parasitics" ""]
set file [open $record_file w]
puts $file [join $record \n]
close $file
puts "\nClock record, written to $record_file"
puts [join $record \n]

# Print the target lines last, so that they end the log
puts "Clock targets of core_clk"
foreach line $targets {
  puts $line
}

if {$failures} {
  set summary [expr {[llength $missed] ? ", missed: [join $missed {, }]" : ""}]
  error "clock check of $checked: $failures failures$summary"
}
puts "\nClock check of $checked passed"
