# Clock pin slew repair

# Return the nets of a clock tree below its port, through buffers and clock
# gates
proc clock_nets {port} {
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set cell [[[$iterm getInst] getMaster] getName]
      if {[$iterm isInputSignal] && [regexp {^(BUF|ICG)} $cell] && [[$iterm getMTerm] getName] in {A CLK}} {
        set output [[$iterm getInst] findITerm [expr {[string match ICG* $cell] ? "GCLK" : "Y"}]]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $nets
}

# Return the worst slew of a pin at one corner, in ps
proc pin_slew {iterm corner} {
  set vertex [lindex [[sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] vertices] 0]
  set slew 0.0
  foreach edge {rise fall} {
    set slew [expr {max($slew, [$vertex slew_scenes_string $edge [list [sta::find_scene $corner]] max 0 3])}]
  }
  return $slew
}

# Return the centre of an instance in um
proc inst_center {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Split a clock buffer in two, the new one taking the half of the loads that
# lies farther away
proc split_buffer {buffer} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set output [[$buffer findITerm Y] getNet]
  lassign [inst_center $buffer] buffer_x buffer_y
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [inst_center [$iterm getInst]] x y
      lappend loads [list [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}] $iterm $x $y]
    }
  }
  set far [lrange [lsort -real -decreasing -index 0 $loads] 0 [expr {[llength $loads] / 2 - 1}]]
  set x 0.0
  set y 0.0
  foreach entry $far {
    set x [expr {$x + [lindex $entry 2] / [llength $far]}]
    set y [expr {$y + [lindex $entry 3] / [llength $far]}]
  }
  set index 1
  while {[$block findInst "[$buffer getName]_split$index"] ne "NULL" || [$block findNet "[$output getName]_split$index"] ne "NULL"} {
    incr index
  }
  set twin [odb::dbInst_create $block [$buffer getMaster] "[$buffer getName]_split$index"]
  $twin setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $twin setPlacementStatus PLACED
  set net [odb::dbNet_create $block "[$output getName]_split$index"]
  $net setSigType CLOCK
  [$twin findITerm A] connect [[$buffer findITerm A] getNet]
  [$twin findITerm Y] connect $net
  foreach entry $far {
    set iterm [lindex $entry 1]
    $iterm disconnect
    $iterm connect $net
  }
  puts "Split [$buffer getName], [llength $far] of [llength $loads] loads to [$twin getName]"
}

# Upsize the driver of every flop clock pin whose slew at the typical corner
# is over the limit, in ps, and split a buffer that is already the largest.
# The estimate command times the changed nets again after each round.
proc repair_clock_slew {limit estimate} {
  set next_size {
    BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R
    BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R
    BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R
    ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R
    ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R
  }
  for {set round 1} {$round <= 5} {incr round} {
    set slow_drivers {}
    foreach clock {core_clk fab_clk} {
      foreach net [clock_nets $clock] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^(BUF|ICG)} [[[$driver getInst] getMaster] getName]]} {
          continue
        }
        foreach load [$net getITerms] {
          set master [[$load getInst] getMaster]
          if {![$load isInputSignal] || ![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
            continue
          }
          if {[pin_slew $load tt] > $limit} {
            lappend slow_drivers [$driver getInst]
            break
          }
        }
      }
    }
    puts "Clock slew round $round: [llength $slow_drivers] drivers over $limit ps at tt"
    if {![llength $slow_drivers]} {
      return
    }
    foreach inst $slow_drivers {
      set cell [[$inst getMaster] getName]
      set loads 0
      foreach iterm [[[$inst findITerm [expr {[string match ICG* $cell] ? "GCLK" : "Y"}]] getNet] getITerms] {
        incr loads [$iterm isInputSignal]
      }
      if {[dict exists $next_size $cell]} {
        puts "Upsizing [$inst getName] from $cell to [dict get $next_size $cell]"
        $inst swapMaster [[ord::get_db] findMaster [dict get $next_size $cell]]
        continue
      }
      if {[string match BUF* $cell] && $loads >= 4} {
        split_buffer $inst
        continue
      }

      # A largest buffer with few loads is slow because its input is, so
      # its own driver is upsized instead
      set parent [[[$inst findITerm [expr {[string match ICG* $cell] ? "CLK" : "A"}]] getNet] getFirstOutput]
      if {$parent ne "NULL" && [dict exists $next_size [[[$parent getInst] getMaster] getName]]} {
        set parent [$parent getInst]
        set parent_cell [[$parent getMaster] getName]
        puts "Upsizing [$parent getName] from $parent_cell to [dict get $next_size $parent_cell], ahead of [$inst getName]"
        $parent swapMaster [[ord::get_db] findMaster [dict get $next_size $parent_cell]]
      } else {
        puts "Warning: [$inst getName] ($cell, $loads loads) and its driver cannot be upsized"
      }
    }
    eval $estimate
  }
}
