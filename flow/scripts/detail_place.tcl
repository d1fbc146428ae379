# BIU detailed placement

source [file dirname [info script]]/load.tcl
load_stage 6_resize.odb

# Legalize, then mirror cells to shorten their wires
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_wns
report_tns
report_design_area

save_stage 7_detail_place.odb
