# BIU clock tree

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/timing_summary.tcl
source [file dirname [info script]]/clock_slew.tcl
source [file dirname [info script]]/clock_balance.tcl
source [file dirname [info script]]/scan_restitch.tcl
load_stage 7_detail_place.odb {ss ff tt}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Estimate clock wires on M5 (19 ohm/um). The platform's clock estimate of
# 51 ohm/um lies between M1 and M2, while the tree is routed on M4 to M7.
set_wire_rc -clock -layer M5

# Take the macro clock pins off the clock nets. The tree builder would put
# them on a macro tree of their own, clocked well before the flops, so each
# gets its own leaf driver once the tree is built.
set macro_clock_pins {}
foreach clock {core_clk fab_clk} {
  foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend macro_clock_pins [list $iterm $clock]
    }
  }
}
foreach entry $macro_clock_pins {
  [lindex $entry 0] disconnect
}
puts "Disconnected [llength $macro_clock_pins] macro clock pins"

# Build the trees of both clocks from their north pins, with RVT buffers
step "Building the clock trees"
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -sink_clustering_enable \
  -repair_clock_nets

# Return the nets of a clock tree below its port, through buffers only, so
# that the nets behind clock gates are left out
proc tree_nets {port} {
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return $nets
}

# Return the centre of a box in um
proc box_center {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Report where the trunks of core_clk end. The tree builder roots one tree
# for the clock gates and one for the free flops at the pin, and runs each
# trunk to the middle of its sinks, which lies near the core centre.
lassign [box_center [$block getCoreArea]] core_x core_y
foreach tree_root [[[$block findBTerm core_clk] getNet] getITerms] {
  if {![$tree_root isInputSignal]} {
    continue
  }
  set buffer [$tree_root getInst]
  set depth 1
  while {1} {
    set net [[$buffer findITerm Y] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      break
    }
    set buffer [[lindex $loads 0] getInst]
    incr depth
  }
  set x 0.0
  set y 0.0
  foreach iterm $loads {
    lassign [box_center [[$iterm getInst] getBBox]] load_x load_y
    set x [expr {$x + $load_x / [llength $loads]}]
    set y [expr {$y + $load_y / [llength $loads]}]
  }
  puts [format "core_clk trunk through %d buffers, then %d branches centred at %.1f %.1f um, %.1f um from the core centre" \
    $depth [llength $loads] $x $y [expr {abs($x - $core_x) + abs($y - $core_y)}]]
}

# Give each macro clock pin its own leaf driver, balanced to the flops. The
# driver copies the nearest leaf buffer of the free (ungated) tree and takes
# that buffer's input, so both sit at the same depth of the tree.
step "Adding the macro leaf drivers"

# Find the leaf buffers of each free tree, those that drive flops directly
set leaf_buffers {}
foreach clock {core_clk fab_clk} {
  dict set leaf_buffers $clock {}
  foreach tree_net [tree_nets $clock] {
    set driver [$tree_net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    foreach load [$tree_net getITerms] {
      set master [[$load getInst] getMaster]
      if {[$load isInputSignal] && [$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
        dict lappend leaf_buffers $clock [$driver getInst]
        break
      }
    }
  }
}

set halo [expr {round(($macro_halo + 0.5) * $dbu)}]
set macro_drivers {}
foreach entry $macro_clock_pins {
  lassign $entry iterm clock
  set macro [$iterm getInst]
  lassign [box_center [$iterm getBBox]] pin_x pin_y

  # Take the nearest leaf buffer
  set nearest {}
  set best 1e30
  foreach buffer [dict get $leaf_buffers $clock] {
    lassign [box_center [$buffer getBBox]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $buffer
    }
  }
  if {![llength $nearest]} {
    error "$clock has no leaf buffer for [$macro getName]"
  }

  # Place the driver beside the pin, outside the halo
  set pin_name [[$iterm getMTerm] getName]
  set name "clock_leaf_[string map {/ _} [$macro getName]]_$pin_name"
  set driver [odb::dbInst_create $block [$nearest getMaster] $name]
  set macro_box [$macro getBBox]
  set pin_box [$iterm getBBox]
  if {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax]} {
    set x [expr {[$macro_box xMin] - $halo - [[$nearest getMaster] getWidth]}]
  } else {
    set x [expr {[$macro_box xMax] + $halo}]
  }
  $driver setLocation $x [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  $driver setPlacementStatus PLACED

  # Connect it between the leaf buffer's input and the macro pin
  set leaf_net [odb::dbNet_create $block "${name}_net"]
  $leaf_net setSigType CLOCK
  [$driver findITerm A] connect [[$nearest findITerm A] getNet]
  [$driver findITerm Y] connect $leaf_net
  $iterm connect $leaf_net
  dict lappend macro_drivers $clock [list $name [$macro getName]/$pin_name]
  puts [format "  %-28s %-5s from the input of %s, %.1f um away" [$macro getName] $pin_name [$nearest getName] $best]
}

# Legalize the tree and the leaf drivers
step "Legalizing the tree"
detailed_placement
check_placement -verbose

# Time the built tree. The port budgets move to the mean clock arrival, so
# the constraints are read again.
set ::clock_tree_built 1
read_sdc $root/constraints/biu_func.sdc
estimate_parasitics -placement

# Balance the branches, gated and free, at the slow corner, then legalize
# the delay buffers
step "Balancing the branches"
balance_branches core_clk ss BUFx2_ASAP7_75t_R 10.0 0.95 {
  detailed_placement
  estimate_parasitics -placement
}
remove_idle_clock_buffers core_clk
detailed_placement
estimate_parasitics -placement

# Bring the macro clock pins to the flops' mean arrival at the slow corner
# (review finding R10)
step "Balancing the macro clock pins"
dict for {clock drivers} $macro_drivers {
  balance_macro_drivers $clock ss $drivers {estimate_parasitics -placement}
}

# Fix the flop clock pins whose slew is over the sign-off limit of 60 ps at
# the typical corner, less a margin for the step from placement estimates to
# routed wires
repair_clock_slew 52.0 {estimate_parasitics -placement}

# Reorder the scan chains along the built tree
step "Reordering the scan chains"
restitch_scan_chains $scan_chains $build/scan_chains.txt
estimate_parasitics -placement

report_corner_timing "Timing after the tree, before repair"
foreach scene {ss ff} {
  report_clock_skew -scenes $scene
}

# Repair setup, then hold at every loaded corner. The hold margin covers the
# step from placement estimates to extracted wires.
step "Repairing setup"
repair_timing -setup -repair_tns 100 -verbose
step "Repairing hold"
set hold_margin 10
repair_timing -hold -hold_margin $hold_margin -verbose

# Legalize the repairs
step "Legalizing the repairs"
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_corner_timing "Timing after the tree and repair"
foreach scene {ss ff} {
  report_clock_skew -scenes $scene
}
report_design_area

save_stage 8_cts.odb
