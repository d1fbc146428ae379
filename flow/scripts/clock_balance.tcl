# Clock tree balance

# Return the flop and latch clock pins below a clock net, each with the
# nearest clock gate above it, or an empty name on a free branch
proc sink_pins {net} {
  set nets [list [list $net ""]]
  set pins {}
  for {set index 0} {$index < [llength $nets]} {incr index} {
    lassign [lindex $nets $index] net gate
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![$iterm isInputSignal] || [$master isBlock]} {
        continue
      }
      set cell [$master getName]
      if {[string match ICG* $cell]} {
        if {[[$iterm getMTerm] getName] eq "CLK" && [[$inst findITerm GCLK] getNet] ne "NULL"} {
          lappend nets [list [[$inst findITerm GCLK] getNet] [$inst getName]]
        }
      } elseif {[string match BUF* $cell]} {
        if {[[$inst findITerm Y] getNet] ne "NULL"} {
          lappend nets [list [[$inst findITerm Y] getNet] $gate]
        }
      } elseif {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend pins [list [$inst getName]/CLK $gate]
      }
    }
  }
  return $pins
}

# Return the late rising arrival of a clock at a pin at one corner, in ps
proc sink_arrival {pin_name clock corner} {
  set pin [sta::find_pin $pin_name]
  set worst ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> path_corner path_clock] \
        && $path_corner eq $corner && $path_clock eq $clock} {
      set time [expr {[$path arrival] * 1e12}]
      if {$worst eq "" || $time > $worst} {
        set worst $time
      }
    }
  }
  $paths finish
  if {$worst eq ""} {
    error "no arrival of $clock at $pin_name at $corner"
  }
  return $worst
}

# Return the sinks' mean arrival for each nearest clock gate, the free
# branches under an empty name, and over all sinks under "all"
proc branch_means {clock corner} {
  sta::worst_slack_cmd max
  set sums {}
  foreach entry [sink_pins [[[ord::get_db_block] findBTerm $clock] getNet]] {
    lassign $entry pin gate
    set time [sink_arrival $pin $clock $corner]
    foreach key [list $gate all] {
      dict lappend sums $key $time
    }
  }
  set means {}
  dict for {key times} $sums {
    dict set means $key [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [llength $times] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
  return $means
}

# Print the spread of the branch means
proc report_branches {clock corner means} {
  lassign [dict get $means all] mean count low high
  set early 0
  set late 0
  dict for {gate entry} $means {
    if {$gate eq "all"} {
      continue
    }
    set offset [expr {[lindex $entry 0] - $mean}]
    if {$offset < -15.0} {
      incr early
    } elseif {$offset > 15.0} {
      incr late
    }
  }
  puts [format "%s at %s: %d sinks, mean %.1f ps, from %.1f to %.1f ps, free branches at %.1f ps" \
    $clock $corner $count $mean $low $high [lindex [dict get $means ""] 0]]
  puts [format "  %d of %d gated branches more than 15 ps early, %d more than 15 ps late" \
    $early [expr {[dict size $means] - 2}] $late]
}

# Number the delay buffers across calls
set ::clock_delay_count 0

# Delay each clock gate whose sinks arrive early on average by buffers in
# front of its clock pin, until its branch lies within half a buffer of the
# mean of all sinks. The tree builder balances the gates as single sinks
# with its own delay estimates, which left some gated branches 150 ps
# earlier than others at the slow corner, and every scan link and short
# path from such a branch to a later one then needed hold buffers.
proc balance_gates {clock corner buffer_master estimate} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  set means [branch_means $clock $corner]
  report_branches $clock $corner $means
  set target [lindex [dict get $means all] 0]

  # Find how far each early gate's clock pin must move
  set goals {}
  dict for {gate entry} $means {
    if {$gate in {"" all}} {
      continue
    }
    set shift [expr {$target - [lindex $entry 0]}]
    if {$shift > 10.0} {
      dict set goals $gate [expr {[sink_arrival $gate/CLK $clock $corner] + $shift}]
    }
  }
  puts "[dict size $goals] gated branches to delay"

  # Add one buffer a round in front of each gate still short of its goal
  set step 20.0
  set added 0
  for {set round 1} {$round <= 12 && [dict size $goals]} {incr round} {
    set moved {}
    dict for {gate goal} $goals {
      set now [sink_arrival $gate/CLK $clock $corner]
      if {$goal - $now < $step / 2.0} {
        dict unset goals $gate
        continue
      }
      set inst [$block findInst $gate]
      set clock_pin [$inst findITerm CLK]
      set parent [$clock_pin getNet]
      set name "clock_delay_[incr ::clock_delay_count]"
      set buffer [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block "${name}_net"]
      $net setSigType CLOCK
      lassign [$inst getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $parent
      [$buffer findITerm Y] connect $net
      $clock_pin disconnect
      $clock_pin connect $net
      dict set moved $gate $now
      incr added
    }
    if {![dict size $moved]} {
      break
    }
    eval $estimate
    sta::worst_slack_cmd max
    set total 0.0
    dict for {gate before} $moved {
      set total [expr {$total + [sink_arrival $gate/CLK $clock $corner] - $before}]
    }
    set step [expr {$total / [dict size $moved]}]
    puts [format "Round %d: delayed %d gates, %.1f ps a buffer" $round [dict size $moved] $step]
  }
  puts "Added $added clock delay buffers"
  report_branches $clock $corner [branch_means $clock $corner]
}

# Move the input of each macro leaf driver up the tree while that brings the
# macro clock pin nearer the sinks' mean arrival. Each driver starts at the
# input of the nearest leaf buffer, but its wire back to that buffer's net
# ran up to 99 um and its load is a macro pin, so the macros were clocked 30
# to 66 ps after the flops at the slow corner (run 05). One level up takes a
# buffer's delay off. A move that ends farther from the mean is undone. All
# drivers move together, one level a round, since each estimate times the
# whole design.
proc balance_macro_drivers {clock corner drivers estimate} {
  set block [ord::get_db_block]
  set means [branch_means $clock $corner]
  set target [lindex [dict get $means all] 0]
  set active {}
  foreach entry $drivers {
    lassign $entry driver_name pin_name
    dict set active $driver_name $pin_name
  }
  set moved 0
  for {set level 1} {$level <= 3 && [dict size $active]} {incr level} {
    set trials {}
    dict for {driver_name pin_name} $active {
      set before [expr {[sink_arrival $pin_name $clock $corner] - $target}]
      set input [[$block findInst $driver_name] findITerm A]
      set net [$input getNet]
      set source [$net getFirstOutput]
      if {$before < 10.0 || $source eq "NULL" || ![string match BUF* [[[$source getInst] getMaster] getName]]} {
        dict unset active $driver_name
        continue
      }
      set upper [[[$source getInst] findITerm A] getNet]
      $input disconnect
      $input connect $upper
      dict set trials $driver_name [list $pin_name $before $net $upper]
    }
    if {![dict size $trials]} {
      break
    }
    eval $estimate
    sta::worst_slack_cmd max

    # Keep the moves that brought a pin nearer the mean
    set undone 0
    dict for {driver_name trial} $trials {
      lassign $trial pin_name before net upper
      set after [expr {[sink_arrival $pin_name $clock $corner] - $target}]
      if {abs($after) >= abs($before)} {
        set input [[$block findInst $driver_name] findITerm A]
        $input disconnect
        $input connect $net
        dict unset active $driver_name
        incr undone
        puts [format "  %-40s %+6.1f ps, one level up %+6.1f ps: kept" $pin_name $before $after]
      } else {
        incr moved
        puts [format "  %-40s %+6.1f ps -> %+6.1f ps from the mean, input on %s" \
          $pin_name $before $after [$upper getName]]
      }
    }
    if {$undone} {
      eval $estimate
      sta::worst_slack_cmd max
    }
  }
  puts "Moved $moved macro driver inputs up the $clock tree"

  # Delay the macro clock pins that arrive early, one buffer a round
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set delayed 0
  set early $drivers
  for {set round 1} {$round <= 3 && [llength $early]} {incr round} {
    set trials {}
    foreach entry $early {
      lassign $entry driver_name pin_name
      set before [expr {[sink_arrival $pin_name $clock $corner] - $target}]
      if {$before > -15.0} {
        continue
      }
      set input [[$block findInst $driver_name] findITerm A]
      set source [$input getNet]
      set buffer [odb::dbInst_create $block $master "clock_delay_[incr ::clock_delay_count]"]
      set delayed_net [odb::dbNet_create $block "[$buffer getName]_net"]
      $delayed_net setSigType CLOCK
      lassign [[$input getInst] getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $source
      [$buffer findITerm Y] connect $delayed_net
      $input disconnect
      $input connect $delayed_net
      lappend trials [list $driver_name $pin_name $before $source $buffer]
    }
    if {![llength $trials]} {
      break
    }
    eval $estimate
    sta::worst_slack_cmd max
    set early {}
    foreach trial $trials {
      lassign $trial driver_name pin_name before source buffer
      set after [expr {[sink_arrival $pin_name $clock $corner] - $target}]
      if {abs($after) < abs($before)} {
        incr delayed
        lappend early [list $driver_name $pin_name]
        continue
      }
      set input [[$block findInst $driver_name] findITerm A]
      set delayed_net [[$buffer findITerm Y] getNet]
      $input disconnect
      $input connect $source
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $delayed_net
    }
  }
  if {$delayed} {
    eval $estimate
    sta::worst_slack_cmd max
  }
  puts "Added $delayed delay buffers ahead of early macro clock pins"
  foreach entry $drivers {
    lassign $entry driver_name pin_name
    puts [format "  %-40s %+6.1f ps from the mean at %s" $pin_name \
      [expr {[sink_arrival $pin_name $clock $corner] - $target}] $corner]
  }
}

# Whether a cell is one of the tree builder's dummy loads, a cell with no
# connected output
proc dummy_load {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return [expr {![[$inst getMaster] isSequential]}]
}

# Give the flops of every clock buffer or gate that also drives buffers,
# gates or macros a leaf buffer of their own, so that every flop sits below
# a leaf that can be delayed alone. The tree builder hangs some flops one
# or two levels above the other leaves of their tree, which put single
# flops 40 to 50 ps ahead of their branch.
proc split_mixed_leaves {clock} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set nets [list [[$block findBTerm $clock] getNet]]
  set split 0
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set net [lindex $nets $index]
    set flops {}
    set others 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set cell [$master getName]
      if {[dummy_load $inst]} {
        continue
      }
      if {[regexp {^(BUF|ICG)} $cell]} {
        incr others
        set output [$inst findITerm [expr {[string match ICG* $cell] ? "GCLK" : "Y"}]]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      } elseif {[$master isBlock] || ![$master isSequential]} {
        incr others
      } else {
        lappend flops $iterm
      }
    }
    set driver [$net getFirstOutput]
    if {!$others || ![llength $flops] || $driver eq "NULL"} {
      continue
    }
    set x 0.0
    set y 0.0
    foreach iterm $flops {
      lassign [[$iterm getInst] getLocation] flop_x flop_y
      set x [expr {$x + $flop_x / double([llength $flops])}]
      set y [expr {$y + $flop_y / double([llength $flops])}]
    }
    set master [[ord::get_db] findMaster [expr {[llength $flops] > 12 ? "BUFx8_ASAP7_75t_R" : "BUFx4_ASAP7_75t_R"}]]
    set buffer [odb::dbInst_create $block $master "clock_split_[incr split]"]
    set leaf [odb::dbNet_create $block "[$buffer getName]_net"]
    $leaf setSigType CLOCK
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $leaf
    foreach iterm $flops {
      $iterm disconnect
      $iterm connect $leaf
    }
  }
  puts "Gave $split clock nets' flops a leaf buffer of their own"
}

# Return the next stronger clock gate or buffer of the same kind, or an
# empty name
proc next_clock_size {cell} {
  set sizes {
    ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R
    BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R
    BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R
  }
  if {[dict exists $sizes $cell]} {
    return [dict get $sizes $cell]
  }
  return ""
}

# Return the next weaker clock gate or buffer of the same kind, or an empty
# name
proc previous_clock_size {cell} {
  set sizes {
    ICGx3_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx1_ASAP7_75t_R
    BUFx16f_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx8_ASAP7_75t_R
    BUFx8_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx4_ASAP7_75t_R
  }
  if {[dict exists $sizes $cell]} {
    return [dict get $sizes $cell]
  }
  return ""
}

# Return the branches of a clock with the late arrival of their sinks at one
# corner. A branch is a clock gate with the flops below it, or a buffer that
# drives free flops directly. Each entry holds the branch's input pin, its
# sinks' mean, count, earliest and latest arrival in ps.
proc clock_branches {clock corner {level gate}} {
  set block [ord::get_db_block]
  sta::worst_slack_cmd max
  set times {}
  set leaf_only {}
  foreach entry [sink_pins [[$block findBTerm $clock] getNet]] {
    lassign $entry pin gate
    if {$gate ne "" && $level eq "gate"} {
      set key $gate
    } else {
      set flop [$block findInst [string range $pin 0 end-4]]
      set net [[$flop findITerm CLK] getNet]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![regexp {^(BUF|ICG)} [[[$driver getInst] getMaster] getName]]} {
        continue
      }

      # Take a buffer as a branch only where it drives flops alone. A delay
      # in front of one that also drives buffers would delay their flops too.
      set key [[$driver getInst] getName]
      if {![dict exists $leaf_only $key]} {
        set only 1
        foreach iterm [$net getITerms] {
          set master [[$iterm getInst] getMaster]
          if {[$iterm isInputSignal] && ![dummy_load [$iterm getInst]] \
              && ([$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]])} {
            set only 0
          }
        }
        dict set leaf_only $key $only
      }
      if {![dict get $leaf_only $key]} {
        continue
      }
    }
    dict lappend times $key [sink_arrival $pin $clock $corner]
  }
  set branches {}
  dict for {name values} $times {
    set inst [$block findInst $name]
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    dict set branches $name [list $input [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [llength $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  return $branches
}

# Return the branch mean below which a share of the sinks lie
proc branch_share_arrival {branches share} {
  set rows {}
  set total 0
  dict for {name entry} $branches {
    lappend rows [list [lindex $entry 1] [lindex $entry 2]]
    incr total [lindex $entry 2]
  }
  set count 0
  foreach row [lsort -real -index 0 $rows] {
    incr count [lindex $row 1]
    if {$count >= $share * $total} {
      return [lindex $row 0]
    }
  }
  return [lindex [lindex [lsort -real -index 0 $rows] end] 0]
}

# Return the mean of all sinks and the spread of the branch means
proc branch_spread {branches} {
  set sum 0.0
  set count 0
  set means {}
  dict for {name entry} $branches {
    lassign $entry input mean sinks
    set sum [expr {$sum + $mean * $sinks}]
    incr count $sinks
    lappend means $mean
  }
  return [list [expr {$sum / $count}] [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]
}

# Bring every branch of a clock to a target arrival at one corner, the
# branch mean below which a share of the sinks lie. A branch is a clock
# gate with its flops, or at the leaf level each buffer or gate that drives
# flops. A late branch takes its clock one level higher in the tree, from
# the input of the buffer that drove it, which saves that buffer's delay;
# where that does not bring it nearer, its gate or leaf buffer is upsized.
# An early branch gets delay buffers in front of its input, or a weaker gate
# or leaf buffer where it is early by less than a delay buffer. Each round
# times the design again and undoes a change that left its branch farther
# from the target. The tree builder balances the branches from its own
# delay model and leaves its register tree unbalanced by wire: release
# 1.0's free flops spread over 104 ps at the slow corner, the far
# south-west of the core being the latest.
proc balance_branches {clock corner buffer_master tolerance share estimate {level gate}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  set root_net [[$block findBTerm $clock] getNet]
  set frozen {}
  set frozen_raise {}
  set frozen_resize {}
  set resized 0
  set raised 0
  set raised_to {}
  set raising 1
  set delayed 0
  set target [branch_share_arrival [clock_branches $clock $corner $level] $share]
  set step 25.0
  for {set round 1} {$round <= 8} {incr round} {
    set branches [clock_branches $clock $corner $level]
    lassign [branch_spread $branches] mean low high
    puts [format "Round %d: %d branches, target %.1f ps, sinks' mean %.1f ps, branch means from %.1f to %.1f ps" \
      $round [dict size $branches] $target $mean $low $high]
    set trials {}
    dict for {name entry} $branches {
      lassign $entry input mean
      set offset [expr {$mean - $target}]
      if {abs($offset) <= $tolerance || [dict exists $frozen $name]} {
        continue
      }
      set net [$input getNet]
      set inst [$input getInst]
      set stronger [next_clock_size [[$inst getMaster] getName]]
      set weaker [previous_clock_size [[$inst getMaster] getName]]
      if {$offset > 0 && (!$raising || [dict exists $frozen_raise $name]) && $stronger ne ""} {
        # Upsize a late branch that a raise did not bring nearer
        dict set trials $name [list $offset resize [$inst getMaster]]
        $inst swapMaster [[ord::get_db] findMaster $stronger]
      } elseif {$offset < 0 && -$offset < 0.6 * $step && $weaker ne "" && ![dict exists $frozen_resize $name]} {
        # Downsize an early branch that a delay buffer would overshoot
        dict set trials $name [list $offset resize [$inst getMaster]]
        $inst swapMaster [[ord::get_db] findMaster $weaker]
      } elseif {$offset > 0} {
        if {!$raising || [dict exists $frozen_raise $name]} {
          continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
          continue
        }
        set upper [[[$driver getInst] findITerm A] getNet]

        # Raise one branch onto a net, since each adds its load and makes
        # the net's other branches later
        if {$upper eq $root_net || [dict exists $raised_to [$upper getName]]} {
          continue
        }
        dict set raised_to [$upper getName] 1
        $input disconnect
        $input connect $upper
        dict set trials $name [list $offset raise $net]
      } else {
        set buffers {}
        set count [expr {min(4, max(1, round(-$offset / $step)))}]
        lassign [[$input getInst] getLocation] x y
        for {set index 0} {$index < $count} {incr index} {
          set buffer [odb::dbInst_create $block $master "clock_delay_[incr ::clock_delay_count]"]
          set delayed_net [odb::dbNet_create $block "[$buffer getName]_net"]
          $delayed_net setSigType CLOCK
          $buffer setLocation $x $y
          $buffer setPlacementStatus PLACED
          [$buffer findITerm A] connect [$input getNet]
          [$buffer findITerm Y] connect $delayed_net
          $input disconnect
          $input connect $delayed_net
          lappend buffers $buffer
        }
        dict set trials $name [list $offset delay [list $net $buffers]]
      }
    }
    if {![dict size $trials]} {
      break
    }
    eval $estimate

    # Undo every raise of the round and raise no more when a branch that
    # was not changed came out later than the latest branch before
    set after [clock_branches $clock $corner $level]
    set victims 0
    dict for {name entry} $after {
      if {![dict exists $trials $name] && [lindex $entry 1] > $high + $tolerance} {
        incr victims
      }
    }
    if {$victims} {
      dict for {name trial} $trials {
        lassign $trial before kind object
        if {$kind eq "raise"} {
          set input [lindex [dict get $after $name] 0]
          $input disconnect
          $input connect $object
          dict set frozen_raise $name 1
          dict unset trials $name
        }
      }
      set raising 0
      puts [format "  %d unchanged branches came out later than %.1f ps, so the round's raises are undone" $victims $high]
      eval $estimate
      set after [clock_branches $clock $corner $level]
    }

    # Keep the changes that brought a branch nearer the target
    set kept 0
    set undone 0
    set gain 0.0
    set added 0
    dict for {name trial} $trials {
      lassign $trial before kind object
      set input [lindex [dict get $after $name] 0]
      set offset [expr {[lindex [dict get $after $name] 1] - $target}]
      if {$kind eq "delay"} {
        set gain [expr {$gain + $offset - $before}]
        incr added [llength [lindex $object 1]]
      }
      if {abs($offset) < abs($before)} {
        incr kept
        if {$kind eq "raise"} {
          incr raised
        } elseif {$kind eq "resize"} {
          incr resized
        } else {
          incr delayed [llength [lindex $object 1]]
        }
        continue
      }
      if {$kind eq "resize"} {
        [$input getInst] swapMaster $object
        if {$before < 0} {
          dict set frozen_resize $name 1
        } else {
          dict set frozen $name 1
        }
        incr undone
        continue
      }
      $input disconnect
      if {$kind eq "raise"} {
        $input connect $object
        dict set frozen_raise $name 1
        incr undone
        continue
      } else {
        lassign $object source buffers
        $input connect $source
        foreach buffer $buffers {
          set delayed_net [[$buffer findITerm Y] getNet]
          odb::dbInst_destroy $buffer
          odb::dbNet_destroy $delayed_net
        }
      }
      dict set frozen $name 1
      incr undone
    }
    if {$added} {
      set step [expr {max(10.0, $gain / $added)}]
    }
    puts [format "  kept %d changes, undid %d, %.1f ps a delay buffer" $kept $undone $step]
    if {$undone} {
      eval $estimate
    }
  }
  set branches [clock_branches $clock $corner $level]
  lassign [branch_spread $branches] mean low high
  puts [format "%s at %s: %d branches raised a level, %d resized, %d delay buffers; branch means from %.1f to %.1f ps, sinks' mean %.1f ps" \
    $clock $corner $raised $resized $delayed $low $high $mean]
}

# Remove the clock buffers that a raised branch left without loads
proc remove_idle_clock_buffers {clock} {
  set block [ord::get_db_block]
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
        continue
      }
      set loads 0
      foreach iterm [$output getITerms] {
        incr loads [$iterm isInputSignal]
      }
      if {$loads || [llength [$output getBTerms]]} {
        continue
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      set found 1
    }
  }
  puts "Removed $removed $clock buffers left without loads"
}
