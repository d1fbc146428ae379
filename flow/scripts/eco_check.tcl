# BIU post-route repair, the router's check of the routed nets
#
# One round: reads 12_eco.odb in a session of its own, so that the router's
# check loads every net regular and wired, and checks a box around each
# net of reports/12_check_nets.txt. The route of the changed nets holds the
# other nets as special wires, against which the router keeps only the
# minimum spacing: run 24's route left corner-to-corner spacing violations
# on M2, M3 and M5 that sign-off's routing check found and the route did
# not. The route now grows the held M2 and M3 line ends for that rule
# (route_changed.tcl), and its own markers count against the grown shapes,
# so this check of the real wiring is the one that decides. It must run in
# a new session, since in the session of a route it reuses the router's
# design with the held nets still special.
#
# Where a marker names a checked net, the check writes every regular net
# that it names to reports/12_again_nets.txt. A second session
# (BIU_ECO_STEP=route) rips them up and routes them again as changed nets,
# so that the router sees each of them as a route, and writes the database
# again; the next round checks the nets routed again. The route too needs
# a session of its own, since after the check the router's design holds
# every net regular and wired: a route in the check's session grew to
# 29 GB. Each step writes reports/12_check_state.txt: "clean" when no
# marker names a checked net, "route" when nets are to be routed again,
# "again" after the route. With BIU_ECO_ROUND=last, or BIU_ECO_PROBE=drc,
# a marker fails the check.

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/route_changed.tcl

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

set round [expr {[info exists ::env(BIU_ECO_ROUND)] ? $::env(BIU_ECO_ROUND) : 1}]
set step_name [expr {[info exists ::env(BIU_ECO_STEP)] ? $::env(BIU_ECO_STEP) : "check"}]
set probe [expr {[info exists ::env(BIU_ECO_PROBE)] ? $::env(BIU_ECO_PROBE) : ""}]
if {$probe eq "drc"} {
  puts "BIU_ECO_PROBE=drc: a marker is not repaired"
}
read_db $build/12_eco.odb
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
file delete $build/reports/12_check_state.txt

proc write_lines {path lines {mode w}} {
  set file [open $path $mode]
  foreach line $lines {
    puts $file $line
  }
  close $file
}

if {$step_name eq "check"} {
  set checked [read_changed_nets $build/reports/12_check_nets.txt]
  puts "Nets to check, round $round: [llength $checked]"
  set check_count 0
  step "Checking the routed nets"
  set markers [changed_net_markers $checked $build/reports/12_eco_check.rpt]
  puts "Markers that name a checked net: [llength $markers]"
  foreach marker $markers {
    lassign $marker type layer sources box
    puts "  $type on $layer: [join $sources {, }] at $box"
  }
  write_lines $build/reports/12_eco_markers_$round.txt $markers
  if {![llength $markers]} {
    write_lines $build/reports/12_eco_summary.txt [list "Router's check of the routed nets, round $round: no marker"] a
    write_lines $build/reports/12_check_state.txt clean
    exit 0
  }
  if {$round eq "last" || $probe eq "drc"} {
    error "the router's check found [llength $markers] markers on the routed nets in round $round"
  }
  set again {}
  foreach name [lsort -unique [concat {*}[lmap marker $markers {lindex $marker 2}]]] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend again $name
    }
  }
  if {![llength $again]} {
    error "the markers of round $round name no regular net to route again"
  }
  write_lines $build/reports/12_again_nets.txt $again
  write_lines $build/reports/12_eco_summary.txt [list "Router's check of the routed nets, round $round: [llength $markers] markers, [llength $again] nets to route again"] a
  write_lines $build/reports/12_check_state.txt route
  exit 0
} elseif {$step_name ne "route"} {
  error "unknown BIU_ECO_STEP $step_name"
}

# Route the nets of the markers again, as the route of the changed nets
# does: without the filler cells, which go back afterwards
set again [read_changed_nets $build/reports/12_again_nets.txt]
foreach name $again {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
remove_fillers
set_global_routing_layer_adjustment M2-M3 0.8
step "Routing [llength $again] nets again, round $round"
route_changed_nets $again 20.0 $build/reports/12_route_drc_$round.rpt 1
set fillers {}
foreach flavor {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fillers
check_placement -verbose

write_lines $build/reports/12_check_nets.txt $again
write_lines $build/reports/12_repaired_nets.txt $again a
write_lines $build/reports/12_check_state.txt again
save_stage 12_eco.odb
write_def $build/12_eco.def
