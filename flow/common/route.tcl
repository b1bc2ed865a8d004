# ==============================================================================
# route.tcl
# Global and detailed routing
# ==============================================================================

source flow/common/kit.tcl
source flow/$level.cfg.tcl
open_stage 5_cts {slow fast} 1

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_report_file $build_dir/reports/6_congestion.rpt -verbose

estimate_parasitics -global_routing
set report $build_dir/reports/6_groute
report_worst_slack -max                                       > $report.timing.rpt
report_worst_slack -min                                      >> $report.timing.rpt
report_tns                                                   >> $report.timing.rpt
report_checks -path_delay max -group_path_count 10 -digits 3 >> $report.timing.rpt
report_worst_slack -max
report_worst_slack -min

detailed_route -output_drc $build_dir/reports/6_route_drc.rpt -verbose 0
save_stage 6_route
