# BIU flow settings

# Floorplan
set utilization 0.54
set aspect_ratio 1.5
set core_margin 1.08
set macro_halo 2.0
set bank_channel 20.0
set tap_distance 25

# Scan
set scan_chains 16

# Routing
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set supply_pin_layer M9
