# ==============================================================================
# overflow_edges.tcl
# Global-route overflow edges of the partition
# ==============================================================================

# Global routing as flow/common/route.tcl runs it, on a copy of the post-CTS
# database in FLOW_BUILD_DIR. A trial change can be sourced from
# ROUTE_TRIAL before routing, and nothing is saved.
source flow/common/kit.tcl
source flow/$level.cfg.tcl

# Four threads for every analysis run, against the six that the partition's
# flow stages take.
set threads 4
open_stage 5_cts {slow fast} 1

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

set out $::env(ANALYSIS_OUT)
file mkdir [file dirname $out]

# ------------------------------------------------------------------------------
# Trial change
# ------------------------------------------------------------------------------

if {[info exists ::env(ROUTE_TRIAL)] && $::env(ROUTE_TRIAL) ne ""} {
  puts "overflow: trial $::env(ROUTE_TRIAL)"
  source $::env(ROUTE_TRIAL)
}

# ------------------------------------------------------------------------------
# Global routing
# ------------------------------------------------------------------------------

file delete $out.congestion.rpt
global_route -congestion_report_file $out.congestion.rpt -verbose

write_global_route_segments $out.segments.txt

# ------------------------------------------------------------------------------
# Timing on the global routes
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
