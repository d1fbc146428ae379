# BIU leakage recovery
#
# Moves logic cells of the closed database to a slower and less leaky Vt
# flavor where their setup slack allows it: SLVT to LVT, LVT to RVT, one step
# a round. A flavor keeps the footprint and the pins of the cell, so the
# routing stays as it is and only the GDS is written again. Flops, latches,
# clock gates and every cell of the clock network keep their flavor, so that
# no clock arrival, clock pin load or flop setup and hold time changes; the
# other cells only get slower, which cannot take hold slack away.
#
# Each round swaps the cells whose worst setup slack over the loaded corners
# is at least the round's threshold, times the design again, and puts back
# the swapped cells on every path that fell below the floor. The floor is
# the closed database's own worst slack where that is under the margin, so
# that no new violation appears. It then puts back each swapped cell that
# drives a net over the guard, since a slower flavor raises the slew at the
# far end of a long net too. The cells that the post-route repair swapped
# (reports/12_swaps.txt) keep the flavor that it gave them: in run 11 the
# recovery put a scan-enable buffer back to RVT that the repair had swapped
# to LVT for slew, and sign-off found 325.7 ps against 320. The stage fails
# if any net is over the guard that was not before. The TT leakage, the Vt
# mix and the functional timing of the closed and the recovered database go
# to a report and to the figures of the leakage record.
#
# BIU_RECOVER_PROBE=unguarded leaves out the skip and the put-back, as run
# 11's recovery did, to show that the final slew check fails, and
# BIU_RECOVER_PROBE=load checks the loads at half their limit; the stage
# then writes nothing.

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/timing_summary.tcl
source [file dirname [info script]]/vt_swap.tcl
set ::clock_tree_built 1
load_stage 12_eco.odb {ss ff tt}
foreach corner [sta::scenes] {
  read_spef -corner $corner $build/12_eco.spef
}

set block [ord::get_db_block]
set db [ord::get_db]
set report_file $build/reports/13_leakage.txt

# Setup slack kept on every path, in ps, and the output slew above which a
# cell keeps its flavor (a slower flavor raises its slew by up to a third),
# as a share of the slew limit of 320 ps at SS
set setup_margin 5.0
set slew_share 0.7
set slew_limit 320.0
set thresholds {150 100 70 50 35}

# The guard is the post-route repair's target, 90% of every slew and load
# limit (288 ps for the cells' 320 ps), so that the recovery keeps the
# repair's margin. Run 12's guard of 310 ps let the halo ring's input
# buffers go back to RVT at up to 309 ps.
set slew_guard [expr {0.9 * $slew_limit}]
set guard_share 0.9
set check_share $guard_share
set probe [expr {[info exists ::env(BIU_RECOVER_PROBE)] ? $::env(BIU_RECOVER_PROBE) : ""}]
set guarded [expr {$probe ne "unguarded"}]
if {!$guarded} {
  puts "BIU_RECOVER_PROBE=unguarded: the repair's swaps are not kept and nothing is put back"
} elseif {$probe eq "load"} {
  set check_share 0.5
  puts "BIU_RECOVER_PROBE=load: the final check holds the loads to half their limit"
} elseif {$probe ne ""} {
  error "unknown BIU_RECOVER_PROBE $probe"
}

# The cells that the post-route repair swapped
set repair_swaps {}
set file [open $build/reports/12_swaps.txt]
foreach line [split [read $file] \n] {
  if {[string trim $line] eq ""} {
    continue
  }
  # Read as text, not as a Tcl list, which would drop the escapes of
  # bracketed names (g_lane\[0\]...)
  if {![regexp {^(\S+) \S+ \S+$} $line -> cell]} {
    error "unparsed line in 12_swaps.txt: $line"
  }
  dict set repair_swaps $cell 1
}
close $file
puts "Cells that the repair swapped: [dict size $repair_swaps]"

# Return the TT leakage in mW
proc tt_leakage {} {
  return [expr {[lindex [sta::design_power [sta::find_scene tt]] 2] * 1e3}]
}

# Return the TT leakage of the macros in mW, from the Macro row of the power
# report; the swaps do not change it
proc tt_macro_leakage {} {
  utl::teeStringBegin
  report_power -corner tt
  set text [utl::teeStringEnd]
  if {![regexp -line {^Macro\s+\S+\s+\S+\s+(\S+)\s+\S+} $text -> watts]} {
    error "the power report has no Macro row"
  }
  return [expr {$watts * 1e3}]
}

# Count the standard cells by flavor, with their area in um2. Fillers and
# decaps (CORE SPACER) and taps (CORE WELLTAP) are left out and tie cells
# are counted, as the cell report counts the mix.
proc vt_mix {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set mix {}
  foreach flavor {R L SL} {
    dict set mix "$flavor count" 0
    dict set mix "$flavor area" 0.0
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavor]} {
      error "cell [$inst getName] of [$master getName] has no Vt flavor in its name"
    }
    dict incr mix "$flavor count"
    dict set mix "$flavor area" [expr {[dict get $mix "$flavor area"] + \
      double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $mix
}

proc mix_line {mix} {
  set total [expr {[dict get $mix "R count"] + [dict get $mix "L count"] + [dict get $mix "SL count"]}]
  set parts {}
  foreach flavor {SL L R} name {SLVT LVT RVT} {
    lappend parts [format "%s %d (%.1f%%)" $name [dict get $mix "$flavor count"] \
      [expr {100.0 * [dict get $mix "$flavor count"] / $total}]]
  }
  return [join $parts ", "]
}

# Return the worst setup and hold slack at SS and FF, in ps
proc corner_slacks {} {
  set slacks {}
  foreach corner {ss ff} {
    set scene [sta::find_scene $corner]
    dict set slacks "$corner setup" [expr {[sta::worst_slack_scene $scene max] * 1e12}]
    dict set slacks "$corner hold" [expr {[sta::worst_slack_scene $scene min] * 1e12}]
  }
  return $slacks
}

set clock_cells [clock_network_cells {core_clk fab_clk}]
puts "Cells in the clock network: [dict size $clock_cells]"

# The cells that may change flavor
set candidates {}
foreach inst [$block getInsts] {
  if {$guarded && [dict exists $repair_swaps [$inst getName]]} {
    continue
  }
  if {[swappable $inst $clock_cells] && [flavor_step $inst slower] ne ""} {
    lappend candidates $inst
  }
}
puts "Cells that may change flavor: [llength $candidates]"

set setup_before [worst_corner_slack max]
set hold_before [worst_corner_slack min]
set floor [expr {min($setup_before, $setup_margin)}]
set guard_before [guard_misses $slew_guard $guard_share $guard_share]
puts [format "Nets over the guard of %.0f ps and %.0f%% of the load limit before the recovery: %d" \
  $slew_guard [expr {100 * $guard_share}] [dict size $guard_before]]
set leakage_before [tt_leakage]
set leakage_macros [tt_macro_leakage]
set mix_before [vt_mix]
set slacks_before [corner_slacks]
report_corner_timing "Timing of the closed database"
puts [format "Floor of the setup slack: %.1f ps" $floor]

set swapped_total 0
set reverted_total 0
foreach threshold $thresholds {
  # Choose the cells and swap them
  set round {}
  set figures [output_figures]
  foreach inst $candidates {
    set name [$inst getName]
    if {![dict exists $figures $name]} {
      continue
    }
    lassign [dict get $figures $name] slack slew
    if {$slack < $threshold || $slew > $slew_share * $slew_limit} {
      continue
    }
    set master [flavor_step $inst slower]
    if {$master eq ""} {
      continue
    }
    dict set round $name [list $inst [$inst getMaster]]
    $inst swapMaster $master
  }

  # Put back the cells of every path under the floor, then the swapped
  # drivers of nets over the guard, until neither puts back a cell. A cell
  # put back for slew loads its driver more, which can take a path under
  # the floor again.
  set reverted 0
  set slew_back 0
  while 1 {
    while {[dict size $round]} {
      set paths [find_timing_paths -path_delay max -slack_max [expr {$floor - 0.01}] \
        -group_path_count 2000 -endpoint_path_count 1]
      if {![llength $paths]} {
        break
      }
      set back 0
      foreach path $paths {
        foreach pin [[$path path] pins] {
          if {[$pin is_top_level_port]} {
            continue
          }
          set cell [db_name [$pin instance]]
          if {[dict exists $round $cell]} {
            lassign [dict get $round $cell] inst master
            $inst swapMaster $master
            dict unset round $cell
            incr back
          }
        }
      }
      incr reverted $back
      if {!$back} {
        error "[llength $paths] paths are under the floor with no cell of this round on them"
      }
    }

    set guard_back 0
    while {$guarded && [dict size $round]} {
      set back 0
      foreach miss [dict values [guard_misses $slew_guard $guard_share $guard_share]] {
        set cell [lindex $miss 0]
        if {[dict exists $round $cell]} {
          lassign [dict get $round $cell] inst master
          $inst swapMaster $master
          dict unset round $cell
          incr back
        }
      }
      incr guard_back $back
      if {!$back} {
        break
      }
    }
    incr slew_back $guard_back
    if {!$guard_back} {
      break
    }
  }
  incr reverted $slew_back
  set swapped [dict size $round]
  incr swapped_total $swapped
  incr reverted_total $reverted
  step [format "Round at %3d ps" $threshold]
  puts [format "Round at %3d ps: %5d cells swapped, %4d put back (%d for slew), setup %.1f ps, leakage %.3f mW" \
    $threshold $swapped $reverted $slew_back [worst_corner_slack max] [tt_leakage]]
}

set setup_after [worst_corner_slack max]
set hold_after [worst_corner_slack min]
set leakage_after [tt_leakage]
set leakage_macros_after [tt_macro_leakage]
set mix_after [vt_mix]
set slacks_after [corner_slacks]
report_corner_timing "Timing of the recovered database"

if {$setup_after < $floor - 0.05} {
  error [format "setup slack %.1f ps is under the floor of %.1f ps" $setup_after $floor]
}
if {$hold_after < min($hold_before, 0.0) - 0.05} {
  error [format "hold slack fell from %.1f to %.1f ps" $hold_before $hold_after]
}
set guard_new {}
dict for {net miss} [guard_misses $slew_guard $guard_share $check_share] {
  if {![dict exists $guard_before $net]} {
    lappend guard_new "$net ([lindex $miss 1])"
  }
}
if {[llength $guard_new]} {
  error "the recovery left [llength $guard_new] nets over the guard: [join [lrange $guard_new 0 19] {, }]"
}
puts "No net is over the guard that was not before the recovery"

set lines {}
lappend lines "Leakage recovery of the closed database (12_eco) into the recovered one (13_recover)"
lappend lines [format "Cells swapped %d, put back %d" $swapped_total $reverted_total]
lappend lines [format "TT leakage closed %.3f mW, recovered %.3f mW (%.1f%% less)" \
  $leakage_before $leakage_after [expr {100.0 * (1.0 - $leakage_after / $leakage_before)}]]
lappend lines [format "of which the nine macros %.3f mW; standard cells closed %.3f mW, recovered %.3f mW (%.1f%% less)" \
  $leakage_macros [expr {$leakage_before - $leakage_macros}] [expr {$leakage_after - $leakage_macros}] \
  [expr {100.0 * (1.0 - ($leakage_after - $leakage_macros) / ($leakage_before - $leakage_macros))}]]
lappend lines [format "Worst setup slack closed %.1f ps, recovered %.1f ps" $setup_before $setup_after]
lappend lines [format "Worst hold slack closed %.1f ps, recovered %.1f ps" $hold_before $hold_after]
lappend lines "Vt mix closed:    [mix_line $mix_before]"
lappend lines "Vt mix recovered: [mix_line $mix_after]"
set file [open $report_file w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]

# Write the functional figures for the leakage record, one a line
set file [open $build/reports/13_recover_figures.txt w]
foreach state {closed recovered} leakage [list $leakage_before $leakage_after] \
    macros [list $leakage_macros $leakage_macros_after] mix [list $mix_before $mix_after] \
    slacks [list $slacks_before $slacks_after] {
  puts $file [format "%s leakage_total_mw %.6f" $state $leakage]
  puts $file [format "%s leakage_macros_mw %.6f" $state $macros]
  dict for {key value} $mix {
    puts $file "$state [string map {" " _} $key] $value"
  }
  dict for {key value} $slacks {
    puts $file [format "%s func_%s %.3f" $state [string map {" " _} $key] $value]
  }
}
close $file

save_stage 13_recover.odb
write_def $build/13_recover.def
set physical {}
foreach library [$db getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build/13_recover.v
file copy -force $build/12_eco.spef $build/13_recover.spef
