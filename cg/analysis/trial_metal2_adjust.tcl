# ==============================================================================
# trial_metal2_adjust.tcl
# Metal2 counted at 45% across the partition
# ==============================================================================

set_global_routing_layer_adjustment Metal2 0.55
