# ==============================================================================
# trial_region_adjust.tcl
# Metal2 counted at 50% around the overflow edges
# ==============================================================================

# The box holds all seven edges with one gcell to spare on each side.
set_global_routing_region_adjustment {388.8 388.8 482.4 482.4} -layer Metal2 -adjustment 0.5
