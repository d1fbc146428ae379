# A LEF abstract with one pin on the wrong layer: ring_in[0] moves from M6
# to M4, so the view check must fail on the pin layers
/^  PIN ring_in\[0\]$/,/^  END ring_in\[0\]$/ s/LAYER M6 ;/LAYER M4 ;/
