# BIU repair after global placement

source [file dirname [info script]]/load.tcl
load_stage 5_scan_stitch.odb
estimate_parasitics -placement

# Repair slew, capacitance, fanout and long wires. The scan enable is
# released for this, because the resizer leaves nets held constant alone
# and the enable switches in shift mode.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Repair setup, with ideal clocks
repair_timing -setup -skip_pin_swap
estimate_parasitics -placement
report_wns
report_tns
report_design_area

save_stage 6_resize.odb
