# ==============================================================================
# route.tcl
# Global routing, antenna repair and detailed routing
# ==============================================================================

source flow/common/kit.tcl
source flow/$level.cfg.tcl
open_stage 5_cts {slow fast} 1

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ------------------------------------------------------------------------------
# Global routing
# ------------------------------------------------------------------------------

# The router writes its congestion report only when some gcell is over, so
# an earlier run's report is taken away first.
file delete $build_dir/reports/6_congestion.rpt
global_route -congestion_report_file $build_dir/reports/6_congestion.rpt -verbose

estimate_parasitics -global_routing
set report $build_dir/reports/6_groute
report_worst_slack -max                                       > $report.timing.rpt
report_worst_slack -min                                      >> $report.timing.rpt
report_tns                                                   >> $report.timing.rpt
report_checks -path_delay max -group_path_count 10 -digits 3 >> $report.timing.rpt
report_worst_slack -max
report_worst_slack -min

# ------------------------------------------------------------------------------
# Antennas on the global routes
# ------------------------------------------------------------------------------

check_antennas -report_file $build_dir/reports/6_antenna_groute.rpt
if {[info exists antenna_cell]} {
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  check_placement
} else {
  puts "route: $level names no antenna_cell, so antennas are left to the detailed router"
}

# ------------------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------------------

detailed_route -output_drc $build_dir/reports/6_route_drc.rpt -verbose 1
check_antennas -report_file $build_dir/reports/6_antenna.rpt
save_stage 6_route
