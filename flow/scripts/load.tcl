# Stage setup

source [file dirname [info script]]/settings.tcl

set build $::env(BIU_BUILD)
set root $::env(BIU_ROOT)
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $build/reports

# Read the kit's libraries for each corner, in every Vt flavor
proc read_corner_libraries {corners} {
  global platform
  source $platform/liberty_suppressions.tcl
  define_corners {*}$corners
  foreach corner $corners {
    set process [dict get {ss SS ff FF tt TT} $corner]
    foreach vt {RVT LVT SLVT} {
      foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_$version.lib.gz
      }
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    }
    read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
    read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_64x64.lib
  }
}

# Open the previous stage with its constraints
proc load_stage {input {corners {ss ff}}} {
  global build root platform signal_layers clock_layers
  read_corner_libraries $corners
  read_db $build/$input

  # Stop on any constraint that names nothing
  utl::teeStringBegin
  read_sdc $root/constraints/biu_func.sdc
  set messages [utl::teeStringEnd]
  if {[regexp {\[(WARNING|ERROR) STA-\d+\]} $messages]} {
    error "the constraints name objects that are not in the design"
  }

  source $platform/setRC.tcl
  if {[llength [[ord::get_db_block] getTrackGrids]]} {
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  }
  set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}]
}

# Report progress with the minutes since the stage started
set stage_start [clock seconds]
proc step {text} {
  global stage_start
  puts [format "== %s (%.1f min)" $text [expr {([clock seconds] - $stage_start) / 60.0}]]
}

# Connect new cells to the supplies and write the database
proc save_stage {output} {
  global build
  global_connect
  write_db $build/$output
  step "Wrote $build/$output"
}
