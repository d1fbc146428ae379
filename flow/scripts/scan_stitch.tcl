# Scan chain stitching

# Read the placed database when run on its own
set standalone [expr {[ord::get_db_block] eq "NULL"}]
if {$standalone} {
  read_db $::env(SCAN_INPUT_DB)
}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 16
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc place_at {inst point} {
  set master [$inst getMaster]
  $inst setLocation [expr {[lindex $point 0] - [$master getWidth] / 2}] \
    [expr {[lindex $point 1] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

proc pin_location {bterm} {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    return {}
  }
  lassign [$bterm getFirstPinLocation] found x y
  if {!$found} {
    return {}
  }
  list $x $y
}

proc cell_of {iterm} {
  [[$iterm getInst] getMaster] getName
}

proc inputs_of {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend found $iterm
    }
  }
  return $found
}

proc loads_of {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend found $iterm
    }
  }
  return $found
}

proc output_net {inst name} {
  set iterm [$inst findITerm $name]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_$name"]
    $iterm connect $net
  }
  return $net
}

# Disconnect a pin, and remove a tie cell that is left without a load
proc release {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $iterm disconnect
  if {[llength [loads_of $net]] || [llength [$net getBTerms]]} {
    return
  }
  foreach driver [$net getITerms] {
    if {[string match TIE* [cell_of $driver]]} {
      odb::dbInst_destroy [$driver getInst]
    }
  }
  if {![llength [$net getITerms]]} {
    odb::dbNet_destroy $net
  }
}

# Trace a clock pin back through clock gates and buffers to its port
proc clock_source {net} {
  for {set depth 0} {$depth < 100} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {[string match ICG* [cell_of $driver]]} {
      set next [$inst findITerm CLK]
    } else {
      set next [inputs_of $inst]
      if {[llength $next] != 1} {
        error "clock net [$net getName] is driven by [$inst getName] ([cell_of $driver]), which is no buffer or clock gate"
      }
    }
    set net [$next getNet]
  }
  error "clock trace from [$net getName] does not reach a port"
}

# Position along a Hilbert curve of 2^order cells a side, which runs from the
# south-west corner to the south-east corner
proc hilbert_index {order x y} {
  set side [expr {1 << $order}]
  set index 0
  for {set s [expr {$side / 2}]} {$s > 0} {set s [expr {$s / 2}]} {
    set rx [expr {($x & $s) > 0}]
    set ry [expr {($y & $s) > 0}]
    incr index [expr {$s * $s * ((3 * $rx) ^ $ry)}]
    if {!$ry} {
      if {$rx} {
        set x [expr {$side - 1 - $x}]
        set y [expr {$side - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# Collect the scan flops
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![$master isSequential]} {
    continue
  }
  set cell [$master getName]
  if {[string match ICG* $cell]} {
    continue
  }
  if {![string match SDFH* $cell]} {
    error "[$inst getName] ($cell) is no rising-edge scan flop, so full scan is impossible"
  }
  lappend flops $inst
}
if {![llength $flops]} {
  error "the database holds no scan flop"
}
puts "scan: [llength $flops] scan flops"

# Find each flop's clock domain
set die [$block getDieArea]
set span [expr {max([$die dx], [$die dy])}]
set order 10
set grid [expr {1 << $order}]
set domain_flops [dict create core {} fab {}]
foreach inst $flops {
  set source [clock_source [[$inst findITerm CLK] getNet]]
  switch -- $source {
    core_clk { set domain core }
    fab_clk { set domain fab }
    default { error "[$inst getName] is clocked from $source" }
  }
  set domain_of([$inst getName]) $domain
  lassign [center $inst] x y
  set column [expr {min($grid - 1, ($x - [$die xMin]) * $grid / $span)}]
  set row [expr {min($grid - 1, ($y - [$die yMin]) * $grid / $span)}]
  dict lappend domain_flops $domain [list [hilbert_index $order $column $row] $inst]
}
set core [lsort -integer -index 0 [dict get $domain_flops core]]
set fab [lsort -integer -index 0 [dict get $domain_flops fab]]
set core_count [llength $core]
set fab_count [llength $fab]
puts "scan: $core_count core_clk flops, $fab_count fab_clk flops"

# Cut the curve into chains whose lengths differ by at most one flop
set total [expr {$core_count + $fab_count}]
set base_length [expr {$total / $chain_count}]
set longer [expr {$total % $chain_count}]
set starts {}
set lengths {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$base_length + ($chain < $longer)}]
  lappend starts $start
  lappend lengths $length
  incr start $length
}

# Insert the fabric flops as one segment where their median falls on the
# curve, shifted to lie inside one chain with core flops on both sides
set position 0
if {$fab_count} {
  set median [lindex $fab [expr {$fab_count / 2}] 0]
  set position [expr {[lsearch -integer -bisect -index 0 $core $median] + 1}]
  set middle [expr {$position + $fab_count / 2}]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {$middle < [lindex $starts $chain] + [lindex $lengths $chain]} {
      break
    }
  }
  set fab_chain [expr {min($chain, $chain_count - 1)}]
  set first [expr {[lindex $starts $fab_chain] + 1}]
  set last [expr {[lindex $starts $fab_chain] + [lindex $lengths $fab_chain] - 1 - $fab_count}]
  if {$last < $first} {
    error "$fab_count fab_clk flops do not fit inside one chain of [lindex $lengths $fab_chain]"
  }
  set position [expr {max($first, min($last, $position))}]
}
set sequence [concat [lrange $core 0 $position-1] $fab [lrange $core $position end]]

# Match synchronizer first stages (biu_sync stage1). The halo ring's stage1
# flops match too, which only keeps them off the chain ends.
proc first_stage {inst} {
  regexp {(^|[./])stage1([^A-Za-z0-9_]|$)} [$inst getName]
}

# Order each chain
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set start [lindex $starts $chain]
  set members {}
  foreach entry [lrange $sequence $start [expr {$start + [lindex $lengths $chain] - 1}]] {
    lappend members [lindex $entry 1]
  }

  # Turn the chain round when that shortens the wires to its ports
  set in_pin [pin_location [$block findBTerm "scan_in\[$chain\]"]]
  set out_pin [pin_location [$block findBTerm "scan_out\[$chain\]"]]
  if {[llength $in_pin] && [llength $out_pin]} {
    set head [center [lindex $members 0]]
    set tail [center [lindex $members end]]
    set forward [expr {[distance $in_pin $head] + [distance $tail $out_pin]}]
    set backward [expr {[distance $in_pin $tail] + [distance $head $out_pin]}]
    if {$backward < $forward} {
      set members [lreverse $members]
    }
  }

  # Keep synchronizer first stages off the end of every domain segment,
  # since the flop there drives a lockup latch or scan_out directly
  set count [llength $members]
  for {set index 0} {$index < $count} {incr index} {
    set inst [lindex $members $index]
    set segment_end [expr {$index == $count - 1 || $domain_of([$inst getName]) ne $domain_of([[lindex $members $index+1] getName])}]
    if {!$segment_end || ![first_stage $inst]} {
      continue
    }
    set domain $domain_of([$inst getName])
    for {set other [expr {$index - 1}]} {$other >= 0} {incr other -1} {
      set candidate [lindex $members $other]
      if {$domain_of([$candidate getName]) ne $domain} {
        set other -1
        break
      }
      if {![first_stage $candidate]} {
        break
      }
    }
    if {$other < 0} {
      error "chain $chain: no flop can replace [$inst getName] at the end of its segment"
    }
    lset members $index $candidate
    lset members $other $inst
    puts "scan: chain $chain: [$candidate getName] ends the $domain segment in place of [$inst getName]"
  }
  lappend chains $members
}

# Find the scan enable net after its port buffer, and every net of its
# buffer tree
set enable_port [$block findBTerm scan_en]
set enable_net [$enable_port getNet]
set loads [loads_of $enable_net]
if {[llength $loads] == 1 && [string match BUF* [cell_of [lindex $loads 0]]]} {
  set enable_net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
}
set enable_nets [list [$enable_port getNet]]
for {set index 0} {$index < [llength $enable_nets]} {incr index} {
  foreach load [loads_of [lindex $enable_nets $index]] {
    if {[string match BUF* [cell_of $load]]} {
      lappend enable_nets [[[$load getInst] findITerm Y] getNet]
    }
  }
}

# Check that every clock gate already takes the scan enable
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm SE] getNet]
  if {$net eq "NULL" || $net ni $enable_nets} {
    error "clock gate [$inst getName] does not take scan_en on SE"
  }
  incr gates
}
puts "scan: $gates clock gates take scan_en"

# Connect the scan enable of every flop that is not on the tree yet
set connected 0
foreach inst $flops {
  set pin [$inst findITerm SE]
  if {[$pin getNet] eq "NULL" || [$pin getNet] ni $enable_nets} {
    release $pin
    $pin connect $enable_net
    incr connected
  }
}
puts "scan: scan_en connected to $connected flops, [expr {[llength $flops] - $connected}] had it"

# Give every scan_out port a net of its own. Synthesis ties them all low,
# possibly from one tie cell whose net the ports share with other pins.
set shared_ports {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set net [$port getNet]
  if {$net ne "NULL" && ([llength [$net getBTerms]] > 1 || [llength [loads_of $net]])} {
    lappend shared_ports $port
  }
}
set shared_nets {}
foreach port $shared_ports {
  set net [$port getNet]
  $port disconnect
  if {$net ni $shared_nets} {
    lappend shared_nets $net
  }
}
foreach net $shared_nets {
  if {[llength [loads_of $net]] || [llength [$net getBTerms]]} {
    $net rename "[$net getName]_tie"
    continue
  }
  foreach driver [$net getITerms] {
    if {[string match TIE* [cell_of $driver]]} {
      odb::dbInst_destroy [$driver getInst]
    }
  }
  if {![llength [$net getITerms]]} {
    odb::dbNet_destroy $net
  }
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {[$port getNet] eq "NULL"} {
    set net [odb::dbNet_create $block "scan_out\[$chain\]"]
    $port connect $net
  }
}
puts "scan: [llength $shared_nets] shared nets taken off scan_out"

# Stitch the chains
set chains_file [expr {[info exists ::env(BIU_BUILD)] ? $::env(BIU_BUILD) : "build/flow"}]/scan_chains.txt
file mkdir [file dirname $chains_file]
set description [open $chains_file w]
puts $description "# chain port_in port_out length inverted segments wire_um"
set elements {}
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]

  # Take scan_in through a port buffer
  set port [$block findBTerm "scan_in\[$chain\]"]
  set port_net [$port getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $port_net
  }
  set loads [loads_of $port_net]
  if {[llength $loads] == 1 && [string match BUF* [cell_of [lindex $loads 0]]]} {
    set previous_net [output_net [[lindex $loads 0] getInst] Y]
  } elseif {![llength $loads]} {
    set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
    set location [pin_location $port]
    if {![llength $location]} {
      set location [center [lindex $members 0]]
    }
    place_at $buffer $location
    [$buffer findITerm A] connect $port_net
    set previous_net [output_net $buffer Y]
  } else {
    error "scan_in\[$chain\] already drives [llength $loads] pins"
  }
  set previous_point [center [lindex $members 0]]
  set wire 0

  # Chain the flops, with a lockup latch at each change of clock
  set previous {}
  set segments {}
  set segment_length 0
  set inverted 0
  foreach inst $members {
    set domain $domain_of([$inst getName])
    if {[llength $previous] && $domain ne $domain_of([$previous getName])} {
      lappend segments "$domain_of([$previous getName]):$segment_length"
      set segment_length 0

      # Clock the latch from the launching flop's clock net, so that it is
      # transparent while that clock is low. It holds the old bit through
      # the high phase after the launch edge, which gives the capturing
      # domain half a shift period of hold margin against clock skew.
      set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$lockups"]
      incr lockups
      set point [center $inst]
      place_at $lockup [list [expr {([lindex $previous_point 0] + [lindex $point 0]) / 2}] \
        [expr {([lindex $previous_point 1] + [lindex $point 1]) / 2}]]
      [$lockup findITerm CLK] connect [[$previous findITerm CLK] getNet]
      [$lockup findITerm D] connect $previous_net
      set previous_net [output_net $lockup Q]
      lappend elements "element $chain lockup [$lockup getName] $domain_of([$previous getName])"
    }
    set pin [$inst findITerm SI]
    release $pin
    $pin connect $previous_net
    set point [center $inst]
    set wire [expr {$wire + [distance $previous_point $point]}]
    set previous_point $point
    set previous_net [output_net $inst QN]
    set inverted [expr {!$inverted}]
    incr segment_length
    set previous $inst
    lappend elements "element $chain flop [$inst getName] $domain"
  }
  lappend segments "$domain:$segment_length"

  # Drive scan_out from the last flop, through a port buffer
  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$port getNet]
  set driver [$port_net getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [cell_of $driver]]} {
    set pin [[$driver getInst] findITerm A]
    release $pin
    $pin connect $previous_net
  } else {
    set location [pin_location $port]
    if {$driver ne "NULL"} {
      if {![string match TIE* [cell_of $driver]]} {
        error "scan_out\[$chain\] is driven by [[$driver getInst] getName] ([cell_of $driver])"
      }
      if {![llength $location]} {
        set location [center [$driver getInst]]
      }
      odb::dbInst_destroy [$driver getInst]
    }
    if {![llength $location]} {
      set location $previous_point
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    place_at $buffer $location
    [$buffer findITerm A] connect $previous_net
    [$buffer findITerm Y] connect $port_net
  }

  set length [llength $members]
  set wire_um [format %.1f [expr {double($wire) / $dbu}]]
  puts $description "chain $chain scan_in\[$chain\] scan_out\[$chain\] $length $inverted [join $segments ,] $wire_um"
  puts "scan: chain $chain length $length segments [join $segments ,] wire $wire_um um"
}
puts $description [join $elements \n]
close $description
puts "scan: $chain_count chains, $lockups lockup latches, description in $chains_file"

if {$standalone} {
  write_db $::env(SCAN_OUTPUT_DB)
}
