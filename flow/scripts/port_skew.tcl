# Clock arrival at the port registers
#
# The port budgets of the constraints count from the mean clock arrival at
# the registers on port paths, and the sign-off limit holds each of those
# registers within 5% of the period (50 ps at 1 GHz) of that mean at every
# corner. The post-route repair brings a register that the tree clocks late
# nearer the mean by faster Vt flavors of the clock buffers above it; the
# clock report prints how far they lie from it.

# Return the registers on port paths as a dict of instance name to clock
# pin name. The ports are followed through at most `depth` cells by odb,
# since the timer's fan-in search crashes on this netlist; the clock and
# scan ports, which reach every flop, are left out.
proc port_registers {{depth 6}} {
  set block [ord::get_db_block]
  set registers {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^(core_clk|fab_clk|scan_)} [$bterm getName]] || [$bterm getNet] eq "NULL" \
        || [$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set queue [list [list [$bterm getNet] 0]]
    set seen {}
    while {[llength $queue]} {
      lassign [lindex $queue 0] net level
      set queue [lrange $queue 1 end]
      if {[dict exists $seen [$net getName]] || $level > $depth} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
          continue
        }
        if {[$master isSequential]} {
          if {![string match ICG* [$master getName]] && [$inst findITerm CLK] ne "NULL"} {
            dict set registers [$inst getName] [$inst getName]/CLK
          }
          continue
        }
        foreach other [$inst getITerms] {
          if {[[$other getMTerm] getSigType] ne "SIGNAL" || [$other getNet] eq "NULL"} {
            continue
          }
          if {$input ? [$other isOutputSignal] : [$other isInputSignal]} {
            lappend queue [list [$other getNet] [expr {$level + 1}]]
          }
        }
      }
    }
  }
  return $registers
}

# Return the late rising arrival of a clock at a pin for each corner, in ps
proc port_clock_arrival {pin clock} {
  set arrival {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> corner path_clock] \
        && $path_clock eq $clock} {
      set time [expr {[$path arrival] * 1e12}]
      if {![dict exists $arrival $corner] || $time > [dict get $arrival $corner]} {
        dict set arrival $corner $time
      }
    }
  }
  $paths finish
  return $arrival
}

# Return, for one clock and corner, the port registers' mean arrival and
# each register's offset from it: {mean {instance offset ...}}
proc port_offsets {registers clock corner} {
  sta::worst_slack_cmd max
  set times {}
  dict for {name pin_name} $registers {
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL" || $pin eq ""} {
      error "no timing pin for $pin_name"
    }
    set arrival [port_clock_arrival $pin $clock]
    if {[dict exists $arrival $corner]} {
      dict set times $name [dict get $arrival $corner]
    }
  }
  if {![dict size $times]} {
    error "no port register has an arrival of $clock at $corner"
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $times]] / [dict size $times]}]
  set offsets {}
  dict for {name time} $times {
    dict set offsets $name [expr {$time - $mean}]
  }
  return [list $mean $offsets]
}

# Return the clock buffers above a register's clock pin, the leaf first,
# up to the clock port or the first cell that is not a buffer
proc clock_path_buffers {inst_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  set net [[$inst findITerm CLK] getNet]
  set buffers {}
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    if {![string match BUF* [[$cell getMaster] getName]]} {
      break
    }
    lappend buffers $cell
    set net [[$cell findITerm A] getNet]
  }
  return $buffers
}

# Swap the clock buffers above each port register that arrives more than
# `limit` ps after the port registers' mean at any of the corners to SLVT,
# the leaf first and one buffer a register a round, until none is late.
# Return the swaps as "instance old_master new_master" lines.
proc repair_port_skew {clock corners limit {rounds 4}} {
  set registers [port_registers]
  puts "[dict size $registers] registers on port paths"
  set swaps {}
  for {set round 1} {$round <= $rounds} {incr round} {
    set late {}
    foreach corner $corners {
      lassign [port_offsets $registers $clock $corner] mean offsets
      dict for {name offset} $offsets {
        if {$offset > $limit} {
          dict set late $name 1
          puts [format "  %s %s: %+.1f ps from the port registers' mean of %.1f ps" $corner $name $offset $mean]
        }
      }
    }
    if {![dict size $late]} {
      break
    }
    set chosen {}
    foreach name [dict keys $late] {
      foreach buffer [clock_path_buffers $name] {
        if {[regexp {^(.*_ASAP7_75t_)(R|L)$} [[$buffer getMaster] getName] -> base]} {
          dict set chosen [$buffer getName] [list $buffer $base]
          break
        }
      }
    }
    if {![dict size $chosen]} {
      puts "Warning: [dict size $late] port registers stay late, with every clock buffer above them in SLVT"
      break
    }
    dict for {name entry} $chosen {
      lassign $entry buffer base
      set master [[ord::get_db] findMaster ${base}SL]
      lappend swaps "$name [[$buffer getMaster] getName] [$master getName]"
      $buffer swapMaster $master
    }
    puts "Port skew round $round: [dict size $late] late port registers, [dict size $chosen] clock buffers to SLVT"
  }
  foreach corner $corners {
    lassign [port_offsets $registers $clock $corner] mean offsets
    set worst 0.0
    set worst_name ""
    dict for {name offset} $offsets {
      if {abs($offset) > abs($worst)} {
        set worst $offset
        set worst_name $name
      }
    }
    puts [format "  %s port registers of %s: mean %.1f ps, farthest %+.1f ps at %s" $corner $clock $mean $worst $worst_name]
  }
  return $swaps
}
