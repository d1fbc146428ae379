# BIU utilization and Vt mix report

source [file dirname [info script]]/load.tcl
set ::clock_tree_built 1
set checked [expr {[info exists ::env(BIU_CHECK_ODB)] ? $::env(BIU_CHECK_ODB) : "biu_final.odb"}]
load_stage $checked {ss tt}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Swap every logic cell to SLVT in memory when BIU_CELLS_PROBE=slvt asks
# for a bad input, so that the mix check below is seen to fail
set probe [expr {[info exists ::env(BIU_CELLS_PROBE)] ? $::env(BIU_CELLS_PROBE) : ""}]
if {$probe eq "slvt"} {
  set db [ord::get_db]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    if {[regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> stem]} {
      set twin [$db findMaster "${stem}SL"]
      if {$twin ne "NULL" && [$inst swapMaster $twin]} {
        incr swapped
      }
    }
  }
  puts "Probe: $swapped cells swapped to SLVT in memory"
} elseif {$probe ne ""} {
  error "unknown BIU_CELLS_PROBE $probe"
}

# Sum the count and area of the cells by kind and by Vt flavor. The flavor
# is the suffix of the master's name: _R, _L or _SL. Fillers and decaps
# (CORE SPACER) and taps (CORE WELLTAP) are left out of the mix, since they
# hold no logic and exist in one flavor only. Tie cells, clock buffers,
# clock gates and lockup latches are counted like any other cell.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set macro_area 0.0
set kinds {}
set flavors {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    dict incr kinds macro
    continue
  }
  set type [$master getType]
  if {$type eq "CORE_SPACER"} {
    set kind filler
  } elseif {$type eq "CORE_WELLTAP"} {
    set kind tap
  } else {
    set kind logic
  }
  dict incr kinds $kind
  if {$kind ne "logic"} {
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavor]} {
    error "cell [$inst getName] of [$master getName] has no Vt flavor in its name"
  }
  dict incr flavors "$flavor count"
  if {![dict exists $flavors "$flavor area"]} {
    dict set flavors "$flavor area" 0.0
  }
  dict set flavors "$flavor area" [expr {[dict get $flavors "$flavor area"] + $area}]
}

set logic_area 0.0
set logic_count 0
foreach flavor {R L SL} {
  if {[dict exists $flavors "$flavor count"]} {
    incr logic_count [dict get $flavors "$flavor count"]
    set logic_area [expr {$logic_area + [dict get $flavors "$flavor area"]}]
  }
}
if {$logic_count == 0} {
  error "$checked holds no logic cells"
}

puts "Cells of $checked"
dict for {kind count} $kinds {
  puts [format "  %-8s %8d" $kind $count]
}
puts [format "Core %.1f um2, macros %.1f um2, logic %.1f um2" $core_area $macro_area $logic_area]
puts [format "Utilization of the core outside the macros: %.2f%%" [expr {100.0 * $logic_area / ($core_area - $macro_area)}]]
puts [format "Logic and macro area over the core: %.2f%%" [expr {100.0 * ($logic_area + $macro_area) / $core_area}]]
puts "Vt mix of the logic cells"
puts [format "  %-6s %8s %7s %12s %7s" flavor cells share "area um2" share]
foreach flavor {R L SL} {
  set count 0
  set area 0.0
  if {[dict exists $flavors "$flavor count"]} {
    set count [dict get $flavors "$flavor count"]
    set area [dict get $flavors "$flavor area"]
  }
  puts [format "  %-6s %8d %6.1f%% %12.1f %6.1f%%" [dict get {R RVT L LVT SL SLVT} $flavor] $count \
    [expr {100.0 * $count / $logic_count}] $area [expr {100.0 * $area / $logic_area}]]
}

# Leakage at the typical and slow corners
foreach corner {tt ss} {
  set power [sta::design_power [sta::find_scene $corner]]
  puts [format "Leakage at %s: %.3f mW" $corner [expr {[lindex $power 2] * 1e3}]]
}

# Check the mix by cell count
set shares {}
foreach flavor {R L SL} {
  set count 0
  if {[dict exists $flavors "$flavor count"]} {
    set count [dict get $flavors "$flavor count"]
  }
  dict set shares $flavor [expr {100.0 * $count / $logic_count}]
}
set misses {}
if {[dict get $shares SL] > 25.0} {
  lappend misses [format "SLVT %.1f%% of %d cells is over 25%%" [dict get $shares SL] $logic_count]
}
if {[dict get $shares R] < 35.0} {
  lappend misses [format "RVT %.1f%% of %d cells is under 35%%" [dict get $shares R] $logic_count]
}
if {[llength $misses] > 0} {
  foreach miss $misses {
    puts "Vt mix FAILED: $miss"
  }
  exit 1
}
puts [format "Vt mix passed: SLVT %.1f%% (at most 25%%), RVT %.1f%% (at least 35%%) of %d cells" \
  [dict get $shares SL] [dict get $shares R] $logic_count]
