# ==============================================================================
# trial_local_spread.tcl
# Padding and legalization of the cells round the edges
# ==============================================================================

# Stands in for a placement change on the post-CTS copy: the legalizer alone
# spreads the cells, so the tree and the rest of the placement stay put.
set spread_box   {388.8 388.8 482.4 482.4}
set spread_sites 2

lassign $spread_box box_x1 box_y1 box_x2 box_y2
set spread_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$x >= $box_x1 && $x < $box_x2 && $y >= $box_y1 && $y < $box_y2} {
    lappend spread_cells [$inst getName]
  }
}
puts "overflow: padding $spread_sites sites on [llength $spread_cells] cells in $spread_box"
set_placement_padding -instances [get_cells $spread_cells] -left $spread_sites -right $spread_sites
detailed_placement
check_placement
