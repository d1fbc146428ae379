# Routing of changed nets on a routed database

# Return the bounding box of a wire's shapes as {x1 y1 x2 y2}
proc wire_box {wire} {
  set xs {}
  set ys {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      lappend xs [$shape xMin] [$shape xMax]
      lappend ys [$shape yMin] [$shape yMax]
    }
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# Whether a box {x1 y1 x2 y2} meets any box of a list
proc meets_any {box boxes} {
  lassign $box x1 y1 x2 y2
  foreach other $boxes {
    lassign $other u1 v1 u2 v2
    if {$x2 >= $u1 && $x1 <= $u2 && $y2 >= $v1 && $y1 <= $v2} {
      return 1
    }
  }
  return 0
}

# Line-end growth of held shapes, in nm (database units at 1,000 a um),
# by layer: {side along}. The router keeps only the minimum spacing S to a held shape, not
# the corner-to-corner spacing C of the kit's rules (CORNERSPACING
# CONVEXCORNER, 20 nm on M2 and M3), and reports no violation: routes held
# that way left corner spacing violations on M2 and M3 next to held line
# ends. A held line end on M2 or M3 therefore gets a box 1 nm wider than
# the wire on each side and L nm long beyond the end. A new line end on the
# next track lies at most S - 1 from that box across the track, so the
# router keeps it at least sqrt(2S - 1) beyond the box, and so
# L + sqrt(2S - 1) >= C beyond the real end. With S = 18 nm and C = 20 nm,
# L is 16 nm. M4 to M7 (C = 40 nm) are not grown: there the one corner
# spacing violation seen was between two port wires at the die edge, and
# a route again clears it.
set ::held_growth {M2 {1 16} M3 {1 16}}

# The metal rectangles {layer x1 y1 x2 y2} of a wire shape: the shape
# itself, or each metal box of a via at its place
proc shape_rects {shape} {
  if {![$shape isVia]} {
    return [list [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
  }
  lassign [$shape getViaXY] x y
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getVia]
  }
  set rects {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
      continue
    }
    lappend rects [list [$layer getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
      [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
  }
  return $rects
}

# Whether a point lies inside any rectangle of a list on a layer
proc point_covered {layer px py rects} {
  foreach rect $rects {
    lassign $rect l x1 y1 x2 y2
    if {$l eq $layer && $px > $x1 && $px < $x2 && $py > $y1 && $py < $y2} {
      return 1
    }
  }
  return 0
}

# The growth boxes {layer x1 y1 x2 y2} at the line ends of a net's held
# rectangles: at each end of a rectangle along its layer's direction that
# no other rectangle of the net continues
proc line_end_boxes {rects} {
  set boxes {}
  foreach rect $rects {
    lassign $rect layer x1 y1 x2 y2
    if {![dict exists $::held_growth $layer]} {
      continue
    }
    lassign [dict get $::held_growth $layer] side along
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    if {[$tech_layer getDirection] eq "VERTICAL"} {
      set mx [expr {($x1 + $x2) / 2}]
      if {![point_covered $layer $mx [expr {$y2 + 1}] $rects]} {
        lappend boxes [list $layer [expr {$x1 - $side}] $y2 [expr {$x2 + $side}] [expr {$y2 + $along}]]
      }
      if {![point_covered $layer $mx [expr {$y1 - 1}] $rects]} {
        lappend boxes [list $layer [expr {$x1 - $side}] [expr {$y1 - $along}] [expr {$x2 + $side}] $y1]
      }
    } else {
      set my [expr {($y1 + $y2) / 2}]
      if {![point_covered $layer [expr {$x2 + 1}] $my $rects]} {
        lappend boxes [list $layer $x2 [expr {$y1 - $side}] [expr {$x2 + $along}] [expr {$y2 + $side}]]
      }
      if {![point_covered $layer [expr {$x1 - 1}] $my $rects]} {
        lappend boxes [list $layer [expr {$x1 - $along}] [expr {$y1 - $side}] $x1 [expr {$y2 + $side}]]
      }
    }
  }
  return $boxes
}

# Copy the shapes of a wire that meet a region into a special wire of its
# net, with growth boxes at their line ends, and return the number of
# shapes copied
proc copy_as_special {net wire region} {
  set special ""
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set count 0
  set rects {}
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {![meets_any [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] $region]} {
        continue
      }
      if {$special eq ""} {
        set special [odb::dbSWire_create $net ROUTED]
      }
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $special $via $x $y NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      lappend rects {*}[shape_rects $shape]
      incr count
    }
  }
  if {$special ne ""} {
    set tech [ord::get_db_tech]
    foreach box [line_end_boxes $rects] {
      lassign $box layer x1 y1 x2 y2
      odb::dbSBox_create $special [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
      incr ::grown_ends
    }
  }
  return $count
}

# Return the nets to route, one name a line as the database spells it
proc read_changed_nets {path} {
  set names {}
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {[string trim $line] ne ""} {
      lappend names $line
    }
  }
  close $file
  return $names
}

# Route the named nets and no other, with the pin access that an earlier
# session found. Every other routed net is held: its wire is detached from
# the net, so that the router can neither rip it up nor delete it when it
# writes its result, and the net becomes special for the routing. The
# shapes of held nets near the changed ones (within margin um of their
# pins' bounding boxes) are copied as special wires, with their M2 and M3
# line ends grown, which the router routes around; the rest of the die is
# left empty, which keeps the router's passes over it cheap. Afterwards
# the wires go back to their nets. The new wires must stay within the
# margin, and no net may be left open. The router's own markers are
# counted against the grown shapes, not the real ones, so they do not fail
# the route: the router's check of the routed nets in a session of its
# own (eco_check.tcl) judges the real wiring. With route 0 nothing is
# routed, so that the checks are seen to fail.
proc route_changed_nets {names margin report route} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  if {$dbu != 1000} {
    error "the line-end growth is in nm and needs 1000 database units a micron, not $dbu"
  }
  set reach [expr {round($margin * $dbu)}]
  set region {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "no net $name to route"
    }
    if {[$net getWire] ne "NULL"} {
      error "net $name still has its old wire"
    }
    set box [$net getTermBBox]
    lappend region [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }

  # Hold the other nets
  step "Holding the other nets"
  set held {}
  set copied 0
  set ::grown_ends 0
  set shapes 0
  set routed [dict create {*}[concat {*}[lmap name $names {list $name 1}]]]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL" || [dict exists $routed [$net getName]]} {
      continue
    }
    set box [$net getTermBBox]
    if {[meets_any [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $region]} {
      set count [copy_as_special $net $wire $region]
      if {$count > 0} {
        incr shapes $count
        incr copied
      }
    }
    $wire detach
    $net clearGuides
    $net setSpecial
    lappend held [list $net $wire]
  }
  puts "Held nets: [llength $held], $copied of them as $shapes special shapes, with $::grown_ends line ends grown"

  # Route the changed nets
  file delete $report
  if {$route} {
    step "Routing [llength $names] nets"
    global_route -verbose
    detailed_route -no_pin_access -output_drc $report -droute_end_iter 20 -verbose 1
  }

  # Give the held nets their wires back
  foreach pair $held {
    lassign $pair net wire
    foreach special [$net getSWires] {
      odb::dbSWire_destroy $special
    }
    $net clearSpecial
    $wire attach $net
  }

  # Check the new wires
  set violations 0
  if {[file exists $report]} {
    set file [open $report]
    set violations [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
  }
  set problems {}
  foreach name $names box $region {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} {
      lappend problems "$name has no wire"
      continue
    }
    lassign [wire_box $wire] x1 y1 x2 y2
    lassign $box u1 v1 u2 v2
    if {$x1 < $u1 || $y1 < $v1 || $x2 > $u2 || $y2 > $v2} {
      lappend problems "$name leaves its region"
    }
  }
  puts "Router markers against the held shapes, grown line ends included: $violations"
  foreach problem [lrange $problems 0 19] {
    puts "  $problem"
  }
  set open [expr {![design_is_routed -verbose]}]
  if {[llength $problems] > 0 || $open} {
    error "the route of the changed nets left [llength $problems] nets without a wire or outside their region, and [expr {$open ? "some" : "no"}] open nets"
  }
  return $violations
}
