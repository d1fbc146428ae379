# BIU hand-off views

source [file dirname [info script]]/load.tcl
set ::clock_tree_built 1
set input [expr {[info exists ::env(BIU_VIEWS_ODB)] ? $::env(BIU_VIEWS_ODB) : "biu_final.odb"}]
set spef [expr {[info exists ::env(BIU_VIEWS_SPEF)] ? $::env(BIU_VIEWS_SPEF) : "$build/13_recover.spef"}]
set mode [expr {[info exists ::env(BIU_VIEWS_MODE)] ? $::env(BIU_VIEWS_MODE) : "func"}]
set views $build/views
file mkdir $views
set sdc_files [dict get {
  func {biu_func.sdc}
  shift {biu_shift.sdc biu_scan.sdc}
} $mode]

# Load all three corners, so that the constraints take reference pins that
# suit every corner
read_corner_libraries {ss ff tt}
read_db $build/$input
source $platform/setRC.tcl
set block [ord::get_db_block]

# Write the abstract and the netlist once, with the functional constraints
if {$mode eq "func"} {
  # Write the abstract. Every layer that the block uses is blocked over the
  # whole outline, apart from the pins.
  write_abstract_lef -bloat_occupied_layers $views/biu.lef
  step "Wrote $views/biu.lef"

  # Write the netlist without fillers and taps
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $views/biu.v
  step "Wrote $views/biu.v"
}

# Read the parasitics that the recovery timed. Recovery swaps Vt flavors
# only, so the post-route repair's extraction still fits every wire.
if {![file exists $spef]} {
  error "$spef is missing: the views need a routed and extracted database"
}
foreach corner [sta::scenes] {
  read_spef -corner $corner $spef
}
step "Read $spef"

# Read the mode's constraints with the tree built, and stop on any that
# names nothing
utl::teeStringBegin
foreach file $sdc_files {
  read_sdc $root/constraints/$file
}
set messages [utl::teeStringEnd]
if {[regexp {\[(WARNING|ERROR) STA-\d+\]} $messages]} {
  error "the $mode constraints name objects that are not in the design"
}

# Write the constraints resolved on this layout. The port delays refer to
# the register clock pin nearest the mean arrival, which the extracted wires
# decide.
write_sdc -no_timestamp $views/biu_$mode.sdc
step "Wrote $views/biu_$mode.sdc"
