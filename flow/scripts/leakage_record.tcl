# BIU leakage record

source [file dirname [info script]]/load.tcl
set ::clock_tree_built 1

# Load the closed database in shift mode
read_corner_libraries {ss ff}
read_db $build/12_eco.odb
utl::teeStringBegin
read_sdc $root/constraints/biu_shift.sdc
read_sdc $root/constraints/biu_scan.sdc
set messages [utl::teeStringEnd]
if {[regexp {\[(WARNING|ERROR) STA-\d+\]} $messages]} {
  error "the shift constraints name objects that are not in the design"
}
source $platform/setRC.tcl
foreach corner [sta::scenes] {
  read_spef -corner $corner $build/12_eco.spef
}

set db [ord::get_db]
set block [ord::get_db_block]

# Return the worst shift-mode setup and hold slack at SS and FF, in ps
proc shift_slacks {} {
  set slacks {}
  foreach corner {ss ff} {
    set scene [sta::find_scene $corner]
    dict set slacks "shift_$corner\_setup" [expr {[sta::worst_slack_scene $scene max] * 1e12}]
    dict set slacks "shift_$corner\_hold" [expr {[sta::worst_slack_scene $scene min] * 1e12}]
  }
  return $slacks
}

set figures {}
dict for {key value} [shift_slacks] {
  dict set figures "closed $key" $value
}
step "Timed the closed database in shift mode"

# Give each cell its master of the recovered database. The recovery changes
# only flavors, so this session times the recovered database without a
# second load of the libraries and parasitics.
set side [odb::dbDatabase_create]
odb::read_db $side $build/13_recover.odb
set recovered_insts [[[$side getChip] getBlock] getInsts]
if {[llength $recovered_insts] != [llength [$block getInsts]]} {
  error "13_recover has [llength $recovered_insts] instances and 12_eco [llength [$block getInsts]]"
}
set swapped 0
foreach recovered $recovered_insts {
  set inst [$block findInst [$recovered getName]]
  if {$inst eq "NULL"} {
    error "[$recovered getName] of 13_recover is not in 12_eco"
  }
  set name [[$recovered getMaster] getName]
  set closed_name [[$inst getMaster] getName]
  if {$name eq $closed_name} {
    continue
  }
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> stem] ||
      ![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $closed_name -> closed_stem] || $stem ne $closed_stem} {
    error "[$inst getName] is $closed_name in 12_eco and $name in 13_recover, not another flavor"
  }
  set master [$db findMaster $name]
  if {$master eq "NULL" || ![$inst swapMaster $master]} {
    error "[$inst getName] could not take $name"
  }
  incr swapped
}
odb::dbDatabase_destroy $side
puts "Cells of another flavor in 13_recover: $swapped"

# BIU_RECORD_PROBE=hold takes 200 ps more hold uncertainty on the recovered
# database, so that the check below is seen to fail
set probe [expr {[info exists ::env(BIU_RECORD_PROBE)] ? $::env(BIU_RECORD_PROBE) : ""}]
if {$probe eq "hold"} {
  set_clock_uncertainty -hold 208 [get_clocks core_clk]
  puts "Probe: hold uncertainty of core_clk 208 ps on the recovered database"
} elseif {$probe ne ""} {
  error "unknown BIU_RECORD_PROBE $probe"
}

dict for {key value} [shift_slacks] {
  dict set figures "recovered $key" $value
}
step "Timed the recovered database in shift mode"

# Read the recovery's own figures
set file [open $build/reports/13_recover_figures.txt]
foreach line [split [read $file] \n] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {![regexp {^(closed|recovered) (\S+) (\S+)$} $line -> state key value]} {
    error "unparsed line in 13_recover_figures.txt: $line"
  }
  dict set figures "$state $key" $value
}
close $file

# Check every figure
set timing_keys {}
foreach mode {func shift} {
  foreach corner {ss ff} {
    foreach check {setup hold} {
      lappend timing_keys "${mode}_${corner}_$check"
    }
  }
}
set keys [concat {leakage_total_mw leakage_macros_mw R_count L_count SL_count R_area L_area SL_area} $timing_keys]
foreach state {closed recovered} {
  foreach key $keys {
    if {![dict exists $figures "$state $key"]} {
      error "no $state figure $key"
    }
    set value [dict get $figures "$state $key"]
    if {![string is double -strict $value] || abs($value) >= 1e6} {
      error "the $state figure $key is not a measured value: $value"
    }
    if {$key ni $timing_keys && $value < 0.0} {
      error "the $state figure $key is negative: $value"
    }
  }
  if {[dict get $figures "$state leakage_macros_mw"] <= 0.0} {
    error "the $state leakage of the macros is not positive"
  }
  if {[dict get $figures "$state leakage_total_mw"] <= [dict get $figures "$state leakage_macros_mw"]} {
    error "the $state leakage is no more than the macros' leakage"
  }
  foreach measure {count area} {
    if {[dict get $figures "$state R_$measure"] + [dict get $figures "$state L_$measure"] +
        [dict get $figures "$state SL_$measure"] <= 0} {
      error "the $state Vt mix holds no cells"
    }
  }
}

# Return one figure
proc figure {state key} {
  global figures
  return [dict get $figures "$state $key"]
}

# Return a number with thousands separators
proc grouped {number} {
  regsub -all {\d(?=(\d{3})+(\.|$))} $number {&,}
}

# Build the table rows
set rows {}
set leakage {}
foreach state {closed recovered} {
  set total [figure $state leakage_total_mw]
  set macros [figure $state leakage_macros_mw]
  dict lappend leakage total [format "%.3f" $total]
  dict lappend leakage macros [format "%.3f" $macros]
  dict lappend leakage cells [format "%.3f" [expr {$total - $macros}]]
}
lappend rows [list "TT leakage, total (mW)" {*}[dict get $leakage total]]
lappend rows [list "TT leakage, nine macros (mW)" {*}[dict get $leakage macros]]
lappend rows [list "TT leakage, standard cells (mW)" {*}[dict get $leakage cells]]
foreach measure {count area} label {"standard cells" "standard cell area (um2)"} \
    unit {cells "area (um2)"} {
  set sums {}
  foreach state {closed recovered} {
    set sum 0.0
    foreach flavor {R L SL} {
      set sum [expr {$sum + [figure $state ${flavor}_$measure]}]
    }
    dict set sums $state $sum
  }
  set digits [expr {$measure eq "count" ? 0 : 1}]
  lappend rows [list $label {*}[lmap state {closed recovered} {
    grouped [format "%.*f" $digits [dict get $sums $state]]
  }]]
  foreach flavor {SL L R} name {SLVT LVT RVT} {
    set row [list "$name $unit"]
    foreach state {closed recovered} {
      set value [figure $state ${flavor}_$measure]
      lappend row [format "%s (%.1f%%)" [grouped [format "%.*f" $digits $value]] \
        [expr {100.0 * $value / [dict get $sums $state]}]]
    }
    lappend rows $row
  }
}
set violations {}
foreach key $timing_keys {
  lassign [split $key _] mode corner check
  set closed [figure closed $key]
  set recovered [figure recovered $key]
  lappend rows [list "$mode $check at [string toupper $corner] (ps)" \
    [format "%+.1f" $closed] [format "%+.1f" $recovered]]
  if {$recovered < 0.0 && ($recovered < $closed || "$mode $check" eq "shift hold")} {
    lappend violations [format "%s %s at %s: %+.1f ps closed, %+.1f ps recovered" \
      $mode $check [string toupper $corner] $closed $recovered]
  }
}

# Write the record
set widths {0 0 0}
foreach row [linsert $rows 0 {figure closed recovered}] {
  set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
}
set rule [join [lmap width $widths {string repeat = $width}] "  "]
set format [format "%%-%ds  %%%ds  %%%ds" {*}$widths]
set lines {}
lappend lines "Leakage record" "==============" ""
lappend lines "The recovery stage wrote this record for the closed database (12_eco)"
lappend lines "and the recovered one (13_recover), both with the flow's extraction of"
lappend lines "12_eco. Leakage is the TT corner's, and the Vt mix counts every standard"
lappend lines "cell but fillers, decaps and taps. Slack is the worst of its mode and"
lappend lines "corner, functional with biu_func.sdc and shift with biu_shift.sdc and"
lappend lines "biu_scan.sdc."
lappend lines "" $rule [format $format figure closed recovered] $rule
foreach row $rows {
  lappend lines [format $format {*}$row]
}
lappend lines $rule ""
if {[llength $violations]} {
  lappend lines "FAILED: [llength $violations] results are violations that the recovery made, or shift-mode hold misses:" ""
  foreach violation $violations {
    lappend lines "- $violation"
  }
} else {
  lappend lines "No setup or hold result became a violation in either mode at SS or FF, and shift-mode hold is met."
}
set file [open $build/reports/13_leakage_record.rst w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]

if {[llength $violations]} {
  error "[llength $violations] setup or hold results of the recovered database are violations that the recovery made or shift-mode hold misses"
}
