# Edits on a routed database

# Return each cell's footprint
proc cell_sizes {} {
  set sizes {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    dict set sizes [$inst getName] [list [$master getWidth] [$master getHeight]]
  }
  return $sizes
}

# Return each net's pins with their places and their cell's size. A Vt
# swap changes none of them, since the flavors share footprint and pins.
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      regsub {_(R|L|SL)$} [[$inst getMaster] getName] {} size
      lappend terms "[$inst getName]/[[$iterm getMTerm] getName] $size [$inst getLocation] [$inst getOrient]"
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

# Legalize the new and resized cells only, with the others locked
proc legalize_changed_cells {sizes_before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $sizes_before $name] \
        && [dict get $sizes_before $name] eq [list [$master getWidth] [$master getHeight]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Return the routable nets whose pins changed or moved
proc changed_nets {pins_before} {
  set block [ord::get_db_block]
  set names {}
  dict for {name pins} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      set net [$block findNet $name]
      if {![$net isSpecial] && [$net getITermCount] + [$net getBTermCount] > 1} {
        lappend names $name
      }
    }
  }
  return $names
}
