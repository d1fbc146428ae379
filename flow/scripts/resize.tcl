# BIU repair after global placement

source [file dirname [info script]]/load.tcl
load_stage 5_scan_stitch.odb
estimate_parasitics -placement

# Repair slew, capacitance, fanout and long wires
repair_design

# Repair setup, with ideal clocks
repair_timing -setup -skip_pin_swap
estimate_parasitics -placement
report_wns
report_tns
report_design_area

save_stage 6_resize.odb
