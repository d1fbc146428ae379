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

# Copy the shapes of a wire that meet a region into a special wire of its
# net, and return their number
proc copy_as_special {net wire region} {
  set special ""
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set count 0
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
      incr count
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
# pins' bounding boxes) are copied as special wires, which the router
# routes around, and the rest of the die is left empty, which keeps the
# router's passes over it cheap. Afterwards the wires go back to their
# nets. The new wires must stay within the margin, and the router must end
# with no violation and no open net. With route 0 nothing is routed, so
# that the checks are seen to fail.
proc route_changed_nets {names margin report route} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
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
  puts "Held nets: [llength $held], $copied of them as $shapes special shapes"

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
  puts "Router violations: $violations"
  foreach problem [lrange $problems 0 19] {
    puts "  $problem"
  }
  set open [expr {![design_is_routed -verbose]}]
  if {$violations > 0 || [llength $problems] > 0 || $open} {
    error "the route of the changed nets left $violations violations, [llength $problems] nets without a wire or outside their region, and [expr {$open ? "some" : "no"}] open nets"
  }
  return $violations
}
