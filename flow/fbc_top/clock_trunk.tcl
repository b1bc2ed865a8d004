# ==============================================================================
# clock_trunk.tcl
# core_clk trunk up the south channel to the gates
# ==============================================================================

# The clock tree stage sources this before the tree is built. The trunk's
# buffers stand in the channel's rows, evenly spaced from its south end to the
# die's centre, where the last one drives the five group gates and the test
# clock controller's own registers. They are fixed before the tree builder
# runs, so that it keeps them and balances everything below them. Rows start
# only at the core's edge, so the wire from the pin to the first buffer stays
# unbuffered. The first buffer stands clear of the channel's south end, where
# the south ports' nets come in from their pins and need every track.

set core      [$block getCoreArea]
set core_lx   [ord::dbu_to_microns [$core xMin]]
set core_ly   [ord::dbu_to_microns [$core yMin]]
set core_ux   [ord::dbu_to_microns [$core xMax]]
set core_uy   [ord::dbu_to_microns [$core yMax]]
set trunk_x   [expr {($core_lx + $core_ux) / 2}]
set centre_y  [expr {($core_ly + $core_uy) / 2}]

set trunk_ly  [expr {$core_ly + $trunk_start_gap}]
set steps [expr {int(ceil(($centre_y - $trunk_ly) / $cts_buf_distance))}]
set net   [[[$block findBTerm $clock_port] getNet] getName]
set trunk {}
for {set step 0} {$step <= $steps} {incr step} {
  set y [expr {$trunk_ly + $step * ($centre_y - $trunk_end_gap - $trunk_ly) / $steps}]
  set buffer [insert_buffer -buffer_cell $trunk_cell -net $net -location [list $trunk_x $y] \
                -buffer_name clk_trunk -net_name clk_trunk]
  foreach iterm [$buffer getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [[$iterm getNet] getName]
    }
  }
  lappend trunk $buffer
}

detailed_placement
foreach buffer $trunk {
  $buffer setPlacementStatus FIRM
  lassign [$buffer getLocation] x y
  puts [format "cts: trunk buffer %s at %.1f %.1f um" [$buffer getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
