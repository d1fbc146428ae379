# BIU timing model of one corner

source [file dirname [info script]]/load.tcl
set ::clock_tree_built 1
set input [expr {[info exists ::env(BIU_VIEWS_ODB)] ? $::env(BIU_VIEWS_ODB) : "biu_final.odb"}]
set corner $::env(BIU_VIEWS_CORNER)
set views $build/views
file mkdir $views
set spef $views/biu_$corner.spef

# Load this corner alone. With several corners loaded the model writer gives
# the FF model the SS clock to output times, which hides hold misses in the
# tile.
read_corner_libraries [list $corner]
if {[llength [sta::scenes]] != 1} {
  error "the model of $corner needs a session with one corner, not [llength [sta::scenes]]"
}
read_db $build/$input
source $platform/setRC.tcl

# Read the corner's parasitics
if {![file exists $spef]} {
  error "$spef is missing: write the SPEF views first"
}
read_spef $spef
puts "Parasitics from $spef"

# Read the constraints without their driving cells and output loads. The
# model writer counts the delay and slew of the clock pin's driver into every
# arc, and set_drive does not replace a driving cell once it is set. It also
# keeps the 4 fF loads in its clock to output times, where the tile's own
# load then comes on top of them. The tile times its own drivers and loads.
rename set_driving_cell ""
proc set_driving_cell {args} {}
rename set_load ""
proc set_load {args} {}
utl::teeStringBegin
read_sdc $root/constraints/biu_func.sdc
set messages [utl::teeStringEnd]
if {[regexp {\[(WARNING|ERROR) STA-\d+\]} $messages]} {
  error "the constraints name objects that are not in the design"
}

# Check that no pin kept a driver. A driven clock pin shows a slew at the
# pin itself, where an ideal edge has none.
foreach port [get_ports -filter "direction == input"] {
  set slew [get_property $port slew_max]
  if {$slew != 0} {
    error "[get_full_name $port] has a slew of $slew ps: a driving cell is still set"
  }
}

# Write the model
set liberty $views/biu_$corner.lib
write_timing_model -library_name biu_$corner -cell_name biu $liberty

# Make the supplies power pins. The writer lists VDD and VSS as signal
# inputs, which the netlist, without supply ports, never connects.
set channel [open $liberty]
set text [read $channel]
close $channel
if {![regexp {\n  nom_voltage *: *([0-9.]+);\n} $text line voltage]} {
  error "$liberty has no nominal voltage"
}
set supplies "  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);\n"
set text [string map [list $line "$line$supplies"] $text]
foreach {pin type} {VDD primary_power VSS primary_ground} {
  set group "    pin(\"$pin\") {\n      direction : input;\n      capacitance : 0.0000;\n    }\n"
  set power "    pg_pin(\"$pin\") {\n      voltage_name : $pin;\n      pg_type : $type;\n    }\n"
  if {[string first $group $text] < 0} {
    error "$liberty has no plain pin $pin to make a power pin"
  }
  set text [string map [list $group $power] $text]
}
set channel [open $liberty w]
puts -nonewline $channel $text
close $channel
step "Wrote $liberty"
