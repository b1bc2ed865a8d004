# ==============================================================================
# eco3_route.tcl
# Routing of the fix's nets past held wiring
# ==============================================================================

source flow/common/kit.tcl
source flow/$level.cfg.tcl

# Every other net is a special net in this copy, so the router sees its
# wires and vias as fixed shapes and routes only the changed nets.
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $build_dir/6_held.def
set_thread_count $threads

# The fix's layers: the lowest that route the changed nets clean
set bottom [lindex [split $::env(ECO3_LAYERS) -] 0]
set top    [lindex [split $::env(ECO3_LAYERS) -] 1]
set_routing_layers -signal $::env(ECO3_LAYERS) -clock [expr {$bottom eq "Metal1" ? "Metal2" : $bottom}]-$top
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

file delete $build_dir/reports/eco3_congestion.rpt
global_route -congestion_report_file $build_dir/reports/eco3_congestion.rpt -verbose

detailed_route -output_drc $build_dir/reports/eco3_route.drc.rpt -verbose 1 \
  -bottom_routing_layer $bottom -top_routing_layer $top
check_antennas -report_file $build_dir/reports/eco3_route.antenna.rpt

write_def $build_dir/6_held_routed.def
