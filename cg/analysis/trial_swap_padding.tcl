# ==============================================================================
# trial_swap_padding.tcl
# Swap control cells padded like the coefficient banks
# ==============================================================================

lappend place_padding u_swap_ctrl.* 2
