# BIU post-route repair, timing of the routed repair

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/timing_summary.tcl
source [file dirname [info script]]/vt_swap.tcl
source [file dirname [info script]]/slew_repair.tcl
set ::clock_tree_built 1

# A session reads the constraints of one mode only, so the shift mode is
# timed in a second session on the functional session's extraction
set mode [expr {[info exists ::env(BIU_ECO_MODE)] ? $::env(BIU_ECO_MODE) : "func"}]
if {$mode eq "func"} {
  load_stage 12_eco.odb {ss ff tt}
} elseif {$mode eq "shift"} {
  read_corner_libraries {ss ff tt}
  read_db $build/12_eco.odb
  utl::teeStringBegin
  read_sdc $root/constraints/biu_shift.sdc
  read_sdc $root/constraints/biu_scan.sdc
  set messages [utl::teeStringEnd]
  if {[regexp {\[(WARNING|ERROR) STA-\d+\]} $messages]} {
    error "the shift constraints name objects that are not in the design"
  }
  source $platform/setRC.tcl
} else {
  error "unknown BIU_ECO_MODE $mode"
}

# Extract the repaired wires. The database is not written again, since
# the extraction drops the router's patches.
if {$mode eq "func"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/12_eco.spef
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $build/12_eco.v
}
foreach corner [sta::scenes] {
  read_spef -corner $corner $build/12_eco.spef
}
report_corner_timing "Timing after the repair, extracted ($mode mode)"

# BIU_ECO_PROBE=target lowers the targets to 150 ps and half of each load
# limit, and BIU_ECO_PROBE=hold adds 200 ps of hold uncertainty to core_clk,
# so that the checks below are seen to fail
set slew_target 288.0
set share 0.9
set probe [expr {[info exists ::env(BIU_ECO_PROBE)] ? $::env(BIU_ECO_PROBE) : ""}]
if {$probe eq "target"} {
  set slew_target 150.0
  set share 0.5
  puts "BIU_ECO_PROBE=target: slew target $slew_target ps, loads at most half their limit"
} elseif {$probe eq "hold"} {
  set_clock_uncertainty -hold 208 [get_clocks core_clk]
  puts "BIU_ECO_PROBE=hold: hold uncertainty of core_clk 208 ps"
} elseif {$probe ni {"" unrouted}} {
  error "unknown BIU_ECO_PROBE $probe"
}

# Check every net against the targets at every corner
step "Checking the slew and load targets"
set misses [electrical_misses $slew_target $share $share]
set count 0
dict for {name miss} $misses {
  if {[incr count] <= 50} {
    puts "Over target: $name, [lindex $miss 1]"
  }
}
lassign [electrical_worst] worst_slew slew_pin worst_load load_pin
set lines [list [format "After the route, %s mode: %d nets over target, worst slew %.1f ps at %s, worst load %.0f%% of its limit at %s" \
  $mode [dict size $misses] $worst_slew $slew_pin $worst_load $load_pin]]

# Time hold at SS and FF. Shift mode must meet it here, since the recovery
# only slows data path cells and no later stage repairs hold.
set hold {}
foreach corner {ss ff} {
  dict set hold $corner [expr {[sta::worst_slack_scene [sta::find_scene $corner] min] * 1e12}]
}
lappend lines [format "After the route, %s mode: worst hold %+.1f ps at SS, %+.1f ps at FF" \
  $mode [dict get $hold ss] [dict get $hold ff]]
if {$probe eq ""} {
  set file [open $build/reports/12_eco_summary.txt a]
  puts $file [join $lines \n]
  close $file
}

# Print the record of the repair
set file [open $build/reports/12_eco_summary.txt]
puts [string trimright [read $file]]
close $file
if {$probe ne ""} {
  puts [join $lines \n]
}
set failures {}
if {[dict size $misses]} {
  lappend failures [format "%d nets are over %.0f ps or %.0f%% of their load limit after the route in %s mode" \
    [dict size $misses] $slew_target [expr {100 * $share}] $mode]
}
if {$mode eq "shift"} {
  foreach corner {ss ff} {
    if {[dict get $hold $corner] < 0.0} {
      lappend failures [format "shift-mode hold is %.1f ps at %s after the route" \
        [dict get $hold $corner] [string toupper $corner]]
    }
  }
}
if {[llength $failures]} {
  error [join $failures "; "]
}
