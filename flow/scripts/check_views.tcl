# BIU hand-off view check

source [file dirname [info script]]/load.tcl
set step $::env(BIU_CHECK_STEP)
set views $::env(BIU_CHECK_VIEWS)
set out $::env(BIU_CHECK_OUT)
set corner [expr {[info exists ::env(BIU_CHECK_CORNER)] ? $::env(BIU_CHECK_CORNER) : ""}]
set input [expr {[info exists ::env(BIU_VIEWS_ODB)] ? $::env(BIU_VIEWS_ODB) : "biu_final.odb"}]
file mkdir $out

# A model arc may differ from the block's own timing by this much (ps). The
# writer builds each arc from that timing and prints it to 0.01 fs, so the two
# agree to rounding, while a driver left on the clock pin (25 ps), the 4 fF
# output loads kept in the model (15 ps) or another corner's figures (over
# 100 ps) lie far above it.
set tolerance 2.0

set passed 0
set failed 0
proc verdict {name problems} {
  global passed failed
  if {[llength $problems]} {
    puts "FAIL $name"
    foreach problem [lrange $problems 0 19] {
      puts "     $problem"
    }
    if {[llength $problems] > 20} {
      puts "     and [expr {[llength $problems] - 20}] more"
    }
    incr failed
  } else {
    puts "ok   $name"
    incr passed
  }
}

proc finish {} {
  global passed failed step corner
  puts "check_views $step $corner: $passed passed, $failed failed"
  exit [expr {$failed ? 1 : 0}]
}

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# Compare two dicts of name to value, both ways
proc compare_sets {what expected found} {
  set problems {}
  dict for {name value} $expected {
    if {![dict exists $found $name]} {
      lappend problems "$what $name is missing"
    } elseif {[dict get $found $name] ne $value} {
      lappend problems "$what $name is [dict get $found $name], the database has $value"
    }
  }
  dict for {name value} $found {
    if {![dict exists $expected $name]} {
      lappend problems "$what $name is not in the database"
    }
  }
  return $problems
}

# Read the reference written from the database
proc read_reference {} {
  global out
  set file $out/reference.txt
  if {![file exists $file]} {
    error "$file is missing: run the layout step first"
  }
  set reference [dict create ports {} pins {} insts {}]
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    set fields [split $line " "]
    switch [lindex $fields 0] {
      dbu {dict set reference dbu [lindex $fields 1]}
      die {dict set reference die [lrange $fields 1 end]}
      port {dict set reference ports [lindex $fields 1] [lrange $fields 2 end]}
      pin {dict lappend reference pins [lindex $fields 1] [lrange $fields 2 end]}
      inst {dict set reference insts [lindex $fields 1] [lindex $fields 2]}
    }
  }
  close $channel
  return $reference
}

# Note the ports whose figures start or end at a macro, which rest on its
# typical-only model
set macro_ports {}
proc through_macro {pin} {
  set instance [get_cells -quiet -of_objects $pin]
  if {$instance eq ""} {
    return 0
  }
  return [string match "fake*" [get_property $instance ref_name]]
}

# Port timing of the loaded design, in ps: setup and hold of each input
# against its register (data delay from the pin, less the capture clock's
# latency, plus the library check), and clock to output of each output, for
# a rising and a falling pin. The values of a model are its arcs.
proc port_timing {{which all}} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set values {}
  set early {}
  set inputs [expr {$which eq "all" ? [get_ports -filter "direction == input"] : {}}]
  foreach port $inputs {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
      continue
    }
    foreach rise_fall {rise fall} {
      foreach end [find_timing_paths -${rise_fall}_from $port -path_delay min_max \
          -group_path_count 1 -endpoint_path_count 1] {
        set path [$end path]
        set delay [ps [expr {[$path arrival] - [[$path start_path] arrival]}]]
        set latency [ps [$end target_clk_delay]]
        set margin [ps [$end margin]]
        if {[$end is_output_delay]} {
          set check through
          set value $delay
        } elseif {[$end min_max] eq "max"} {
          set check setup
          set value [expr {$delay - $latency + $margin}]
        } else {
          set check hold
          set value [expr {$latency - $delay + $margin}]
        }
        set key [list $check $name $rise_fall]
        if {![dict exists $values $key] || $value > [dict get $values $key]} {
          dict set values $key $value
        }
        if {[through_macro [$end pin]]} {
          dict set ::macro_ports $name 1
        }
      }
    }
  }
  foreach port [get_ports -filter "direction == output"] {
    set name [get_full_name $port]
    foreach rise_fall {rise fall} {
      foreach end [find_timing_paths -${rise_fall}_to $port -path_delay min_max \
          -group_path_count 1 -endpoint_path_count 1] {
        set path [$end path]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> clock edge]} {
          error "no launching clock in the path to $name: [$path tag]"
        }
        set edge_time [[sta::find_clock $clock] time [expr {$edge eq "^" ? "rise" : "fall"}]]
        set value [ps [expr {[$path arrival] - $edge_time}]]
        set key [list clock_to_output $name $rise_fall]
        if {[through_macro [[$path start_path] pin]]} {
          dict set ::macro_ports $name 1
        }
        if {[$end min_max] eq "max"} {
          if {![dict exists $values $key] || $value > [dict get $values $key]} {
            dict set values $key $value
          }
        } elseif {![dict exists $early $key] || $value < [dict get $early $key]} {
          dict set early $key $value
        }
      }
    }
  }
  return [list $values $early]
}

proc write_values {file values} {
  set channel [open $file w]
  foreach key [lsort [dict keys $values]] {
    puts $channel "$key [format %.3f [dict get $values $key]]"
  }
  close $channel
}

proc read_values {file} {
  if {![file exists $file]} {
    error "$file is missing: run the block step of this corner first"
  }
  set values {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    dict set values [lrange $line 0 2] [lindex $line 3]
  }
  close $channel
  return $values
}

# Read an SDC and fail on any constraint that names nothing
proc read_sdc_checked {file} {
  if {![file exists $file]} {
    error "$file is missing"
  }
  utl::teeStringBegin
  read_sdc $file
  set messages [utl::teeStringEnd]
  set problems {}
  foreach line [split $messages "\n"] {
    if {[regexp {\[(WARNING|ERROR) STA-\d+\]} $line]} {
      lappend problems $line
    }
  }
  return $problems
}

# Port clocks, clocks and loads as the functional SDC view gives them
proc sdc_ports {file} {
  set clocks {}
  set port_clocks {}
  set loads {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[string match "create_clock *" $line]} {
      lappend clocks $line
    } elseif {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].* \[get_ports \{(.+)\}\]$} $line -> side clock ports]} {
      foreach port $ports {
        dict set port_clocks $port $clock
      }
    } elseif {[regexp {^set_load -pin_load (\S+) \[get_ports \{(.+)\}\]$} $line -> load ports]} {
      foreach port $ports {
        dict set loads $port $load
      }
    }
  }
  close $channel
  return [list $clocks $port_clocks $loads]
}

puts "check_views: step $step $corner, views in $views"

if {$step eq "layout"} {
  # Write the reference from the database
  read_db $build/$input
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set die_x [$die xMin]
  set die_y [$die yMin]
  set channel [open $out/reference.txt w]
  puts $channel "dbu [$block getDbUnitsPerMicron]"
  puts $channel "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
  set db_ports {}
  set db_pins {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    puts $channel "port $name [$bterm getIoType] [$bterm getSigType]"
    dict set db_ports $name "[$bterm getIoType] [$bterm getSigType]"
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set shape [list [[$box getTechLayer] getName] [expr {[$box xMin] - $die_x}] [expr {[$box yMin] - $die_y}] \
          [expr {[$box xMax] - $die_x}] [expr {[$box yMax] - $die_y}]]
        puts $channel "pin $name $shape"
        dict lappend db_pins $name $shape
      }
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
      puts $channel "inst [string map {\\ {}} [$inst getName]] [$master getName]"
    }
  }
  close $channel
  step "Wrote $out/reference.txt from $input"

  # Read the abstract into the same database
  set lef $views/biu.lef
  if {![file exists $lef]} {
    error "$lef is missing"
  }
  read_lef $lef
  set master [[ord::get_db] findMaster biu]
  if {$master eq "NULL"} {
    error "$lef holds no macro biu"
  }

  # Outline
  set problems {}
  set width [expr {[$die xMax] - $die_x}]
  set height [expr {[$die yMax] - $die_y}]
  if {[$master getWidth] != $width || [$master getHeight] != $height} {
    lappend problems "the abstract is [$master getWidth] x [$master getHeight], the die [expr {$width}] x [expr {$height}] (database units)"
  }
  verdict "LEF outline equals the die" $problems

  # Pin names, directions and uses
  set lef_ports {}
  set lef_pins {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    dict set lef_ports $name "[$mterm getIoType] [$mterm getSigType]"
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        dict lappend lef_pins $name [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  verdict "LEF pins and directions equal the database's ([dict size $db_ports] pins)" \
    [compare_sets "LEF pin" $db_ports $lef_ports]

  # Pin layers and shapes
  set problems {}
  dict for {name shapes} $db_pins {
    set found [expr {[dict exists $lef_pins $name] ? [lsort [dict get $lef_pins $name]] : {}}]
    if {[lsort $shapes] ne $found} {
      lappend problems "pin $name: LEF {$found}, database {[lsort $shapes]}"
    }
  }
  set layers {}
  dict for {name shapes} $db_pins {
    foreach shape $shapes {
      dict incr layers [lindex $shape 0]
    }
  }
  verdict "LEF pin layers and shapes equal the database's ($layers)" $problems

  # Routing layers up to the supply pins are blocked over the outline
  set blocked {}
  foreach box [$master getObstructions] {
    if {[$box xMin] == 0 && [$box yMin] == 0 && [$box xMax] == $width && [$box yMax] == $height} {
      lappend blocked [[$box getTechLayer] getName]
    }
  }
  set problems {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    if {[$layer getName] ni $blocked} {
      lappend problems "[$layer getName] is not blocked over the whole outline"
    }
    if {[$layer getName] eq $supply_pin_layer} {
      break
    }
  }
  verdict "LEF blocks M1 to $supply_pin_layer over the outline" $problems
  finish
}

if {$step eq "block"} {
  set reference [read_reference]

  # Read the netlist view on the kit's cells of this corner
  read_corner_libraries [list $corner]
  set lef $platform/lef
  read_lef $lef/asap7_tech_1x_201209.lef
  foreach file [lsort [glob $lef/asap7sc7p5t_28_*_1x_220121a.lef]] {
    read_lef $file
  }
  read_lef $lef/fakeram_256x64.lef
  read_lef $lef/fakeregfile_64x64.lef
  if {![file exists $views/biu.v]} {
    error "$views/biu.v is missing"
  }
  read_verilog $views/biu.v
  link_design biu
  set block [ord::get_db_block]
  step "Linked $views/biu.v"

  # Ports and cells against the database
  set signal_ports {}
  dict for {name fields} [dict get $reference ports] {
    if {[lindex $fields 1] eq "SIGNAL"} {
      dict set signal_ports $name [lindex $fields 0]
    }
  }
  set netlist_ports {}
  set channel [open $out/netlist_ports.txt w]
  foreach bterm [$block getBTerms] {
    dict set netlist_ports [$bterm getName] [$bterm getIoType]
    puts $channel "[$bterm getName] [$bterm getIoType]"
  }
  close $channel
  verdict "netlist ports and directions equal the database's ([dict size $netlist_ports] ports)" \
    [compare_sets "netlist port" $signal_ports $netlist_ports]

  # Netlists escape brackets and dividers in other places, so names are
  # compared without their escapes
  set insts {}
  foreach inst [$block getInsts] {
    dict set insts [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName]
  }
  verdict "netlist cells equal the database's ([dict size $insts] cells without fillers and taps)" \
    [compare_sets "netlist cell" [dict get $reference insts] $insts]

  # Parasitics of this corner, on every net
  set spef $views/biu_$corner.spef
  if {![file exists $spef]} {
    error "$spef is missing"
  }
  read_spef $spef
  utl::teeStringBegin
  report_parasitic_annotation -report_unannotated
  set annotation [split [utl::teeStringEnd] "\n"]
  set problems {}
  if {![regexp {Found (\d+) unannotated drivers} [lindex $annotation 0] -> count]} {
    lappend problems "no annotation report: [lindex $annotation 0]"
  }

  # A driver without loads has no wire to annotate
  set unloaded 0
  foreach name [lrange $annotation 1 end] {
    set name [string trim $name]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } else {
      lappend problems "unannotated driver $name is not in the netlist"
      continue
    }
    set loads 0
    if {$net ne ""} {
      set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] +
        [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
    }
    if {$loads} {
      lappend problems "driver $name has $loads loads and no parasitics"
    } else {
      incr unloaded
    }
  }
  verdict "SPEF of $corner annotates every driver with a load ($unloaded drivers have none)" $problems
  step "Read $spef"

  if {$corner eq "tt"} {
    # Read the shift constraints with the tree built
    verdict "shift SDC reads on the netlist without a warning" [read_sdc_checked $views/biu_shift.sdc]
    finish
  }

  # Read the functional constraints without the driving cells and the
  # output loads, which the models leave out. The port delays stay, since
  # every figure below counts from the time at the pin.
  set sdc $views/biu_func.sdc
  if {![file exists $sdc]} {
    error "$sdc is missing"
  }
  set source [open $sdc]
  set target [open $out/func_undriven.sdc w]
  while {[gets $source line] >= 0} {
    if {![string match "set_driving_cell *" $line] && ![string match "set_load *" $line]} {
      puts $target $line
    }
  }
  close $source
  close $target
  verdict "functional SDC reads on the netlist without a warning" [read_sdc_checked $out/func_undriven.sdc]

  # Time the block as the model writer does, without on-chip variation
  unset_timing_derate
  report_worst_slack -max
  report_worst_slack -min
  lassign [port_timing] values early
  write_values $out/block_$corner.txt $values
  step "Wrote [dict size $values] port figures to $out/block_$corner.txt"

  # Note how far an output's early arrival lies before its late one, which
  # the model's single clock to output figure leaves out
  set spread 0
  set widest ""
  dict for {key value} $early {
    set gap [expr {[dict get $values $key] - $value}]
    if {$gap > $spread} {
      set spread $gap
      set widest [lindex $key 1]
    }
  }
  puts [format "note: at %s an output's early arrival is up to %.1f ps before its late one (%s)" $corner $spread $widest]
  puts "note: [dict size $macro_ports] ports have a figure that starts or ends at a macro"

  # Time the outputs again with the SDC view's loads. A load set after the
  # parasitics counts only once they are read again.
  lassign [sdc_ports $sdc] clocks port_clocks loads
  dict for {port load} $loads {
    set_load $load [get_ports $port]
  }
  read_spef $spef
  lassign [port_timing outputs] loaded
  write_values $out/block_${corner}_loaded.txt $loaded
  step "Wrote [dict size $loaded] figures with the output loads to $out/block_${corner}_loaded.txt"
  finish
}

if {$step eq "model"} {
  set liberty $views/biu_$corner.lib
  if {![file exists $liberty]} {
    error "$liberty is missing"
  }
  read_liberty $liberty
  set cell [get_lib_cells biu_$corner/biu]
  if {$cell eq ""} {
    error "$liberty holds no cell biu in library biu_$corner"
  }

  # Wrap the model in a netlist with the netlist view's ports
  set ports {}
  set channel [open $out/netlist_ports.txt]
  while {[gets $channel line] >= 0} {
    dict set ports [lindex $line 0] [lindex $line 1]
  }
  close $channel
  set buses {}
  foreach name [dict keys $ports] {
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
      dict lappend buses $base $bit
    } else {
      dict set buses $name {}
    }
  }
  set wrapper $out/model_$corner.v
  set channel [open $wrapper w]
  puts $channel "module biu_model ([join [dict keys $buses] {, }]);"
  dict for {base bits} $buses {
    set direction [dict get $ports [expr {[llength $bits] ? "$base\[[lindex $bits 0]\]" : $base}]]
    set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
    puts $channel "  [string tolower $direction] $range$base;"
  }
  set connections {}
  foreach base [dict keys $buses] {
    lappend connections ".$base\($base\)"
  }
  puts $channel "  biu u_biu ([join $connections {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  link_design biu_model

  # Model ports against the netlist's
  set model_ports {}
  foreach pin [get_pins u_biu/*] {
    set direction [string toupper [get_property $pin direction]]
    dict set model_ports [string range [get_full_name $pin] 6 end] $direction
  }
  verdict "Liberty of $corner loads, and its ports equal the netlist's ([dict size $model_ports] ports)" \
    [compare_sets "model port" $ports $model_ports]

  # Supplies against the database's
  set supplies {}
  dict for {name fields} [dict get [read_reference] ports] {
    if {[lindex $fields 1] in {POWER GROUND}} {
      dict set supplies $name 1
    }
  }
  set power_pins {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port is_pwr_gnd]} {
      dict set power_pins [$port name] 1
    }
  }
  $iterator finish
  verdict "Liberty of $corner has the database's supplies as power pins ([dict keys $power_pins])" \
    [compare_sets "power pin" $supplies $power_pins]
  if {$corner eq "tt"} {
    finish
  }

  # Time the model as the block was timed: its clocks at the pins, no
  # delay outside, and the SDC view's output loads
  lassign [sdc_ports $views/biu_func.sdc] clocks port_clocks loads
  foreach line $clocks {
    eval $line
  }

  # A propagated clock takes the model's internal latency, which an ideal
  # one leaves out of the clock to output times
  set_propagated_clock [all_clocks]
  dict for {port clock} $port_clocks {
    if {[get_property [get_ports $port] direction] eq "input"} {
      set_input_delay 0 -clock $clock [get_ports $port]
    } else {
      set_output_delay 0 -clock $clock [get_ports $port]
    }
  }
  lassign [port_timing] model_values
  write_values $out/model_$corner.txt $model_values
  set block_values [read_values $out/block_$corner.txt]

  # Compare every figure, both ways
  foreach check {setup hold clock_to_output through} {
    set problems {}
    set count 0
    set worst 0
    set worst_key ""
    dict for {key value} $block_values {
      if {[lindex $key 0] ne $check} {
        continue
      }
      incr count
      if {![dict exists $model_values $key]} {
        lappend problems "[lrange $key 1 2]: the model has no arc, the block [format %.2f $value] ps"
        continue
      }
      set difference [expr {[dict get $model_values $key] - $value}]
      if {abs($difference) > abs($worst)} {
        set worst $difference
        set worst_key [lrange $key 1 2]
      }
      if {abs($difference) > $tolerance} {
        lappend problems [format "%s: model %.2f ps, block %.2f ps" [lrange $key 1 2] [dict get $model_values $key] $value]
      }
    }
    dict for {key value} $model_values {
      if {[lindex $key 0] eq $check && ![dict exists $block_values $key]} {
        lappend problems "[lrange $key 1 2]: the block has no path, the model [format %.2f $value] ps"
      }
    }
    if {$count == 0 && $check ne "through"} {
      lappend problems "the block has no $check figure"
    }
    verdict [format "%s arcs of %s within %.1f ps of the block (%d, largest difference %.3f ps at %s)" \
      $check $corner $tolerance $count $worst $worst_key] $problems
  }

  # Note how far the clock to output tables stray at the SDC view's loads
  dict for {port load} $loads {
    set_load $load [get_ports $port]
  }
  lassign [port_timing outputs] model_loaded
  set block_loaded [read_values $out/block_${corner}_loaded.txt]
  set worst 0
  set worst_key ""
  dict for {key value} $block_loaded {
    if {[dict exists $model_loaded $key]} {
      set difference [expr {[dict get $model_loaded $key] - $value}]
      if {abs($difference) > abs($worst)} {
        set worst $difference
        set worst_key [lrange $key 1 2]
      }
    }
  }
  puts [format "note: with the SDC view's output loads the model's clock to output differs from the block's by up to %.1f ps (%s)" \
    $worst $worst_key]
  finish
}

error "unknown step $step"
