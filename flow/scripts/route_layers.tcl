# Global route layer adjustments

# Keep a share of each layer for the detailed router. M2 and M3 carry the
# pin access, and with a quarter kept on every layer release 1.0's global
# route filled them to 39% and 49%, M4 to M7 to 25% or less, and the
# detailed route started from 24,113 violations.
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4-M7 0.25
