# BIU scan flop swap

source [file dirname [info script]]/settings.tcl

set build $::env(BIU_BUILD)
read_db $build/2_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Replace each flop by its scan twin under the same name. The twin has two
# more pins, so odb can't swap the master in place.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> edge drive vt]} {
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    error "no scan twin for [$master getName]"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# Confirm that no flop without a scan input is left
set plain 0
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} {
    puts "Not swapped: [$inst getName] ([[$inst getMaster] getName])"
    incr plain
  }
}
if {$plain} {
  error "$plain flops have no scan twin"
}
puts "Swapped $swapped flops for scan flops; scan inputs are stitched after placement"

write_db $build/3_scan.odb
puts "Wrote $build/3_scan.odb"
