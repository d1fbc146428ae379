# Scan chain reordering by clock leaf

# Follow a scan path from a net to the next scan input, lockup latch or
# scan_out port, also behind the buffers that repair put on the net
proc scan_successor {net {depth 0}} {
  foreach iterm [$net getITerms] {
    set cell [[[$iterm getInst] getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {($pin eq "SI" && [string match SDF* $cell]) || ($pin eq "D" && [string match DLL* $cell])} {
      return [list pin $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return [list port $bterm]
    }
  }
  if {$depth < 8} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set found [scan_successor [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
        if {[llength $found]} {
          return $found
        }
      }
    }
  }
  return {}
}

proc is_lockup {inst} {
  string match DLL* [[$inst getMaster] getName]
}

# Return the flops and lockup latches of a chain in shift order
proc scan_chain_elements {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set elements {}
  while {1} {
    lassign [scan_successor $net] kind next
    if {$kind eq ""} {
      error "chain $chain ends at net [$net getName] before scan_out\[$chain\]"
    }
    if {$kind eq "port"} {
      if {[$next getName] ne "scan_out\[$chain\]"} {
        error "chain $chain reaches [$next getName]"
      }
      return $elements
    }
    set inst [$next getInst]
    lappend elements $inst
    if {[llength $elements] > 100000} {
      error "chain $chain does not end"
    }
    set net [[$inst findITerm [expr {[is_lockup $inst] ? "Q" : "QN"}]] getNet]
    if {$net eq "NULL"} {
      error "chain $chain stops at [$inst getName]"
    }
  }
}

# Disconnect a scan input, and remove the buffers that are then left
# without a load
proc release_scan_input {iterm} {
  set net [$iterm getNet]
  $iterm disconnect
  set removed 0
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        return $removed
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      return $removed
    }
    set buffer [$driver getInst]
    set input [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
  return $removed
}

# Return the clock port and the driver at each level of the tree down to a
# leaf driver
proc clock_ancestors {driver} {
  set ancestors [list $driver]
  for {set depth 0} {$depth < 100} {incr depth} {
    set cell [[$driver getMaster] getName]
    set input [$driver findITerm [expr {[string match ICG* $cell] ? "CLK" : "A"}]]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      error "clock driver [$driver getName] ($cell) has no clock input"
    }
    set net [$input getNet]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [linsert $ancestors 0 [$bterm getName]]
      }
    }
    set output [$net getFirstOutput]
    if {$output eq "NULL"} {
      error "clock net [$net getName] has no driver"
    }
    set driver [$output getInst]
    set ancestors [linsert $ancestors 0 $driver]
  }
  error "clock trace from [$driver getName] does not reach a port"
}

# Return the early and late rising clock arrival at a driver's output at
# one corner, in ps
proc clock_arrivals {driver corner} {
  set output [expr {[string match ICG* [[$driver getMaster] getName]] ? "GCLK" : "Y"}]
  set vertex [lindex [[sta::find_pin [$driver getName]/$output] vertices] 0]
  set result {}
  foreach min_max {min max} {
    set best ""
    set paths [$vertex path_iterator rise $min_max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop\)} [$path tag] -> path_corner] && $path_corner eq $corner} {
        set time [expr {[$path arrival] * 1e12}]
        if {$best eq "" || ($min_max eq "min" ? $time < $best : $time > $best)} {
          set best $time
        }
      }
    }
    $paths finish
    if {$best eq ""} {
      error "no clock arrives at [$driver getName]/$output at $corner"
    }
    lappend result $best
  }
  return $result
}

# Return the hold slack that a link from one leaf to another lacks at each
# corner, summed in ps: the late arrival at the capturing leaf over the
# early one at the launching leaf, less the pessimism of their common path
# and the allowance
proc skew_cost {from to ancestors_from ancestors_to arrivals allowance} {
  set common ""
  foreach a [lrange $ancestors_from 1 end] b [lrange $ancestors_to 1 end] {
    if {$a ne $b} {
      break
    }
    set common $a
  }
  set cost 0.0
  dict for {corner spare} $allowance {
    set credit 0.0
    if {$common ne ""} {
      lassign [dict get $arrivals $common $corner] common_early common_late
      set credit [expr {$common_late - $common_early}]
    }
    set early [lindex [dict get $arrivals $from $corner] 0]
    set late [lindex [dict get $arrivals $to $corner] 1]
    set cost [expr {$cost + max(0.0, $late - $early - $credit - $spare)}]
  }
  return $cost
}

proc scan_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Reorder the flops inside each domain segment of every chain so that
# consecutive flops hang on one clock leaf, or on leaves whose skew the link
# absorbs, and rewrite the chain description. Each segment keeps its
# members and its first and last flop, so the ports, the lockup latches,
# the chain lengths and the synchronizer rule at the segment ends stay as
# they were stitched.
proc restitch_scan_chains {chain_count chains_file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min

  # Trace the chains and find each flop's clock leaf
  set chains {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set elements [scan_chain_elements $chain]
    dict set chains $chain $elements
    foreach inst $elements {
      set box [$inst getBBox]
      set center($inst) [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      if {[is_lockup $inst]} {
        continue
      }
      set clock_net [[$inst findITerm CLK] getNet]
      if {$clock_net eq "NULL" || [$clock_net getFirstOutput] eq "NULL"} {
        error "[$inst getName] has no clock tree driver"
      }
      set driver [[$clock_net getFirstOutput] getInst]
      set leaf($inst) $driver
      if {![info exists ancestors($driver)]} {
        set ancestors($driver) [clock_ancestors $driver]
      }
      set port($inst) [lindex $ancestors($driver) 0]
    }
  }

  # A link between two flops on one leaf keeps at least 60 ps of hold slack
  # at ss and 20 ps at ff (clock to QN and wire, less hold time and
  # uncertainty). A link to another leaf costs 1 um of wire, and 2 um for
  # each ps of skew beyond allowances that leave 10 ps of that slack.
  set allowance {ss 50.0 ff 10.0}
  set leaf_change [expr {1.0 * $dbu}]
  set skew_weight [expr {2.0 * $dbu}]

  # Read the clock arrivals at every driver of the trees
  set arrivals {}
  foreach driver [array names ancestors] {
    foreach node [lrange $ancestors($driver) 1 end] {
      if {![dict exists $arrivals $node]} {
        foreach corner [dict keys $allowance] {
          dict set arrivals $node $corner [clock_arrivals $node $corner]
        }
      }
    }
  }
  puts "scan: [array size ancestors] clock leaves, [dict size $arrivals] tree drivers timed"

  # Walk each segment from its first flop, always to the cheapest flop
  # left, and end on its last flop
  set orders {}
  dict for {chain elements} $chains {
    set segments {}
    set segment {}
    foreach inst $elements {
      if {[is_lockup $inst]} {
        lappend segments $segment [list $inst]
        set segment {}
      } else {
        lappend segment $inst
      }
    }
    lappend segments $segment

    set order {}
    foreach segment $segments {
      if {[llength $segment] < 4} {
        lappend order {*}$segment
        continue
      }
      set current [lindex $segment 0]
      set remaining [lrange $segment 1 end-1]
      lappend order $current
      while {[llength $remaining]} {
        set best 0
        set best_cost 1e30
        set index 0
        foreach inst $remaining {
          set cost [scan_distance $center($current) $center($inst)]
          if {$leaf($inst) ne $leaf($current)} {
            set pair "$leaf($current) $leaf($inst)"
            if {![info exists step_cost($pair)]} {
              set step_cost($pair) [expr {$leaf_change + $skew_weight * [skew_cost $leaf($current) $leaf($inst) \
                $ancestors($leaf($current)) $ancestors($leaf($inst)) $arrivals $allowance]}]
            }
            set cost [expr {$cost + $step_cost($pair)}]
          }
          if {$cost < $best_cost} {
            set best_cost $cost
            set best $index
          }
          incr index
        }
        set current [lindex $remaining $best]
        set remaining [lreplace $remaining $best $best]
        lappend order $current
      }
      lappend order [lindex $segment end]
    }
    if {[lsort $order] ne [lsort $elements]} {
      error "chain $chain: the new order does not hold the same elements"
    }
    dict set orders $chain $order
  }

  # Count the links between leaves, their skew cost and the wire
  set totals {}
  foreach {name source} [list before $chains after $orders] {
    foreach key {links cost wire} {
      dict set totals $name $key 0
    }
    dict for {chain elements} $source {
      set previous ""
      foreach inst $elements {
        if {[is_lockup $inst]} {
          continue
        }
        if {$previous ne ""} {
          dict set totals $name wire [expr {[dict get $totals $name wire] + [scan_distance $center($previous) $center($inst)]}]
          if {$leaf($previous) ne $leaf($inst) && $port($previous) eq $port($inst)} {
            dict set totals $name links [expr {[dict get $totals $name links] + 1}]
            dict set totals $name cost [expr {[dict get $totals $name cost] + [skew_cost $leaf($previous) $leaf($inst) \
              $ancestors($leaf($previous)) $ancestors($leaf($inst)) $arrivals $allowance]}]
          }
        }
        set previous $inst
      }
    }
  }

  # Relink each scan input whose predecessor changed, straight from the
  # predecessor's QN
  set relinked 0
  set removed 0
  dict for {chain order} $orders {
    set old [dict get $chains $chain]
    for {set index 1} {$index < [llength $order]} {incr index} {
      set inst [lindex $order $index]
      set previous [lindex $order $index-1]
      if {[lindex $old [lsearch -exact $old $inst]-1] eq $previous} {
        continue
      }
      if {[is_lockup $inst] || [is_lockup $previous]} {
        error "chain $chain: the link at lockup latch [$inst getName] would change"
      }
      set scan_input [$inst findITerm SI]
      incr removed [release_scan_input $scan_input]
      set output [$previous findITerm QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "[$previous getName]_QN"]
      }
      $scan_input connect [$output getNet]
      incr relinked
    }
  }

  # Trace the chains again and write their description
  set lines {}
  set element_lines {}
  dict for {chain order} $orders {
    if {[scan_chain_elements $chain] ne $order} {
      error "chain $chain does not trace in the planned order"
    }
    set segments {}
    set length 0
    set segment_length 0
    set wire 0
    set previous ""
    foreach inst $order {
      if {[is_lockup $inst]} {
        lappend segments "$domain:$segment_length"
        set segment_length 0
        lappend element_lines "element $chain lockup [$inst getName] $domain"
        continue
      }
      set domain [dict get {core_clk core fab_clk fab} $port($inst)]
      if {$previous ne ""} {
        incr wire [scan_distance $center($previous) $center($inst)]
      }
      set previous $inst
      incr length
      incr segment_length
      lappend element_lines "element $chain flop [$inst getName] $domain"
    }
    lappend segments "$domain:$segment_length"
    set wire_um [format %.1f [expr {double($wire) / $dbu}]]
    lappend lines "chain $chain scan_in\[$chain\] scan_out\[$chain\] $length [expr {$length % 2}] [join $segments ,] $wire_um"
    puts "scan: chain $chain length $length segments [join $segments ,] wire $wire_um um"
  }
  set description [open $chains_file.tmp w]
  puts $description "# chain port_in port_out length inverted segments wire_um"
  puts $description [join [concat $lines $element_lines] \n]
  close $description
  file rename -force $chains_file.tmp $chains_file

  foreach name {before after} {
    puts [format "scan: %s: %d links between clock leaves, %.0f ps of hold slack short, %.0f um of scan wire" $name \
      [dict get $totals $name links] [dict get $totals $name cost] [expr {double([dict get $totals $name wire]) / $dbu}]]
  }
  puts "scan: $relinked scan inputs relinked, $removed link buffers removed, description in $chains_file"
}
