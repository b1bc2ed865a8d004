# ==============================================================================
# gate_tree_move.tcl
# Clock gate moves made by the tree builder alone
# ==============================================================================

# Builds the tree on the placed database as flow/common/cts.tcl does, without
# the SRAM clock pins and the repair after it, and saves nothing.
source flow/common/kit.tcl
source flow/$level.cfg.tcl
set threads 4
open_stage 4_place {slow fast}
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
set block [ord::get_db_block]

proc gate_locations {block} {
  set locations {}
  foreach inst [$block getInsts] {
    if {[string match *lgcp* [[$inst getMaster] getName]] && [string match *u_cg_* [$inst getName]]} {
      dict set locations [$inst getName] [$inst getLocation]
    }
  }
  return $locations
}

set placed [gate_locations $block]

if {$level eq "fbc_top"} {
  source flow/fbc_top/clock_trunk.tcl
}
set tool_options [expr {[info exists ::env(PNR_CTS_ARGS)] ? $::env(PNR_CTS_ARGS) : {}}]
clock_tree_synthesis -sink_clustering_size $cts_cluster_size \
  -distance_between_buffers $cts_buf_distance -buf_list $cts_buffers {*}$tool_options

set built [gate_locations $block]
set moved 0
set farthest 0.0
foreach name [dict keys $placed] {
  lassign [dict get $placed $name] x0 y0
  lassign [dict get $built $name] x1 y1
  set distance [ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
  if {$distance > 0} {
    incr moved
  }
  set farthest [expr {max($farthest, $distance)}]
}
puts [format "tree moves: %s, %d of %d gates moved by clock_tree_synthesis, farthest %.1f um" \
  $level $moved [dict size $placed] $farthest]
