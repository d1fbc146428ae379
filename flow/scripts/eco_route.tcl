# BIU post-route repair, route of the changed nets

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/route_changed.tcl

# Read the repair with its pin access, without libraries. Run 15's route
# with the libraries and timing data loaded reached 31 GB, and run 17's
# without them 17 GB.
read_db $build/12_eco_access.odb
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set changed [lsort -unique [concat [read_changed_nets $build/reports/12_changed_nets.txt] \
  [read_changed_nets $build/reports/12_shift_nets.txt]]]
puts "Nets to route: [llength $changed]"

# BIU_ECO_PROBE=unrouted routes nothing, so that the route check is seen
# to fail on the open nets. BIU_ECO_PROBE=drc leaves the router's markers
# after the route unrepaired, so that the marker check is seen to fail.
set probe [expr {[info exists ::env(BIU_ECO_PROBE)] ? $::env(BIU_ECO_PROBE) : ""}]
if {$probe eq "unrouted"} {
  puts "BIU_ECO_PROBE=unrouted: the changed nets are not routed"
} elseif {$probe eq "drc"} {
  puts "BIU_ECO_PROBE=drc: markers of the router's check are not repaired"
} elseif {$probe ni {"" target}} {
  error "unknown BIU_ECO_PROBE $probe"
}

# Boxes {x1 y1 x2 y2} around the wires of the named nets, one a net,
# widened by margin database units. They are not merged: the router's
# check of run 24's nets in two merged boxes took over 40 GB.
proc wire_boxes {names margin} {
  set block [ord::get_db_block]
  set boxes {}
  foreach name $names {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} {
      continue
    }
    lassign [wire_box $wire] x1 y1 x2 y2
    lappend boxes [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
  }
  return [lsort -unique $boxes]
}

# The router's design rule check, with every net regular and wired, in the
# boxes around the named nets' wires. Returns the markers that name one of
# these nets as a source, each as {type layer sources box}, one for each
# place. The check of the route itself holds the other nets as special
# wires, and the router then keeps only the minimum spacing to them: run
# 24's route left corner-to-corner spacing violations on M2, M3 and M5
# that only this check finds.
proc changed_net_markers {names report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set wanted [dict create {*}[concat {*}[lmap name $names {list $name 1}]]]
  set markers {}
  global check_count
  foreach box [wire_boxes $names [expr {3 * $dbu}]] {
    incr check_count
    set file $report.$check_count
    file delete $file
    drt::check_drc -box $box -output_file $file -marker_name eco_check_$check_count
    if {![file exists $file]} {
      error "the router's check wrote no report for the box $box"
    }
    set handle [open $file]
    set text [read $handle]
    close $handle
    file delete $file
    set type ""
    set sources {}
    foreach line [split $text \n] {
      if {[regexp {^violation type: (.*)$} $line -> type]} {
        set sources {}
      } elseif {[regexp {^\s*srcs: (.*)$} $line -> list]} {
        set sources {}
        foreach item [regexp -all -inline {\S+} $list] {
          if {[regexp {^net:(.*)$} $item -> name]} {
            lappend sources $name
          }
        }
      } elseif {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer]} {
        set hit 0
        foreach name $sources {
          if {[dict exists $wanted $name]} {
            set hit 1
          }
        }
        if {$hit} {
          lappend markers [list $type $layer [lsort $sources] [list $x1 $y1 $x2 $y2]]
        }
      } elseif {[string trim $line] ne ""} {
        error "unread line in the router's check report: $line"
      }
    }
  }
  return [lsort -unique $markers]
}

# Route the changed nets with every other wire held. M2 and M3 are kept to
# a fifth of their capacity, since run 17's first route laid most of the
# long scan enable nets on M3, which has 1.8 times the resistance per um of
# M4 and M5.
set violations 0
if {[llength $changed]} {
  set_global_routing_layer_adjustment M2-M3 0.8
  set violations [route_changed_nets $changed 20.0 $build/reports/12_route_drc.rpt [expr {$probe ne "unrouted"}]]
} else {
  puts "No net changed, so nothing is routed and the wiring stays as it was"
}

# Check the new wires with the router's check, every net regular. Where a
# marker names a changed net, rip up every net that it names and route them
# again as changed nets, so that the router sees each of them as a route
# and not as a held special wire. The next round checks the boxes of the
# nets routed again, since a marker of their new wires names one of them.
# Up to three rounds; the stage fails on any marker left.
set check_count 0
set checked $changed
set repaired {}
set markers {}
if {[llength $changed] && $probe ne "unrouted"} {
  for {set round 1} {$round <= 4} {incr round} {
    step "Checking the routed nets, round $round"
    set markers [changed_net_markers $checked $build/reports/12_eco_check.rpt]
    puts "Markers that name a routed net: [llength $markers]"
    foreach marker $markers {
      lassign $marker type layer sources box
      puts "  $type on $layer: [join $sources {, }] at $box"
    }
    if {![llength $markers] || $probe eq "drc" || $round == 4} {
      break
    }
    set again {}
    foreach name [lsort -unique [concat {*}[lmap marker $markers {lindex $marker 2}]]] {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend again $name
    }
    step "Routing [llength $again] nets again, round $round"
    set violations [route_changed_nets $again 20.0 $build/reports/12_route_drc_$round.rpt 1]
    set repaired [lsort -unique [concat $repaired $again]]
    set checked $again
  }
}
set file [open $build/reports/12_repaired_nets.txt w]
foreach name $repaired {
  puts $file $name
}
close $file
if {[llength $markers]} {
  error "the router's check left [llength $markers] markers on the routed nets"
}

# Fill the rows again
set fillers {}
foreach flavor {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fillers
check_placement -verbose

# Record the route
set file [open $build/reports/12_eco_summary.txt a]
puts $file "Nets routed: [llength $changed], router violations: $violations, nets routed again for the router's check: [llength $repaired]"
close $file

save_stage 12_eco.odb
write_def $build/12_eco.def
