# BIU post-route repair, pin access

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/route_changed.tcl

# Read the placed repair without libraries. The router needs none, and run
# 17's pin access took 1.2 GB this way.
read_db $build/12_eco_shift.odb
set block [ord::get_db_block]
set changed [lsort -unique [concat [read_changed_nets $build/reports/12_changed_nets.txt] \
  [read_changed_nets $build/reports/12_shift_nets.txt]]]
puts "Nets to route: [llength $changed]"

if {[llength $changed]} {
  # Drop the old wires of the nets to route
  foreach name $changed {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "no net $name to route"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }

  # Find access to every pin of the design, so that the new and resized
  # cells get access points. This runs in a session of its own with every
  # net regular, because run 15's router crashed (signal 11 in
  # dbITerm::setAccessPoint) when it found access in the same call as the
  # route, with the other nets held as special.
  step "Finding pin access"
  pin_access
} else {
  puts "No net changed, so no pin access is needed"
}
save_stage 12_eco_access.odb
