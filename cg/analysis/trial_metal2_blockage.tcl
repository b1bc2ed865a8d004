# ==============================================================================
# trial_metal2_blockage.tcl
# Metal2 routing blockage over the overflow edges
# ==============================================================================

create_obstruction -region {396.0 396.0 475.2 482.4} -layer Metal2
