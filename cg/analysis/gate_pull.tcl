# ==============================================================================
# gate_pull.tcl
# Clock gates pulled to their flops' centroid
# ==============================================================================

# Trial on a scratch copy of the placed database: each functional gate is
# put at the centre of the flops that it clocks, the legalizer settles it,
# and the stage is saved again for the tree stage to take up.
source flow/common/kit.tcl
source flow/$level.cfg.tcl
set threads 4
open_stage 4_place slow
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

set pulled 0
foreach inst [$block getInsts] {
  if {![string match *lgcp* [[$inst getMaster] getName]] || ![string match *u_cg_* [$inst getName]]} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set flops 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr flops
    }
  }
  set master [$inst getMaster]
  $inst setLocation [expr {round($sum_x / $flops - [$master getWidth] / 2.0)}] \
                    [expr {round($sum_y / $flops - [$master getHeight] / 2.0)}]
  incr pulled
}
puts "gate pull: $pulled gates put at their flops' centroid"

detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max
save_stage 4_place
