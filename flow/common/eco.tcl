# ==============================================================================
# eco.tcl
# Hold and electrical repair on the routed database
# ==============================================================================

source flow/common/kit.tcl
source flow/$level.cfg.tcl
source flow/common/corner_rc.tcl

# One mode a session: the functional constraints first, then the shift mode's,
# whose stagger groups and partition scan ports the flow's own repair never
# sees.
set eco_mode $::env(ECO_MODE)
set eco_from $::env(ECO_FROM)
set eco_to   $::env(ECO_TO)
set ::env(SIGNOFF_MODE) $eco_mode
set flow_sdc constraints/$level.$eco_mode.sdc
open_stage $eco_from {slow fast} 1

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

set block  [ord::get_db_block]
set report $build_dir/reports/6_eco_$eco_mode

# ------------------------------------------------------------------------------
# Extracted wires at each corner
# ------------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef ${report}_nominal.spef
foreach corner {slow fast} {
  scale_spef ${report}_nominal.spef ${report}_$corner.spef $corner
  read_spef -corner $corner ${report}_$corner.spef
}

proc hold_ends_below {margin} {
  llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
             -slack_max $margin]
}

set setup_before [sta::worst_slack -max]
set hold_before  [sta::worst_slack -min]
set short_before [hold_ends_below $eco_hold_margin]
puts [format "eco: %s, before, worst setup %.3f ns, worst hold %.3f ns, %d ends under %.3f ns of hold" $eco_mode \
  $setup_before $hold_before $short_before $eco_hold_margin]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.drv_before.rpt

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Cells and places before the repair, so that only the nets it touched lose
# their wires
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName]]
}

global_route -start_incremental
repair_design
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
check_placement

set touched {}
set added 0
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)]} {
    if {$before($name) eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      continue
    }
    incr changed
  } else {
    incr added
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend touched $net
    }
  }
}
set touched [lsort -unique $touched]
puts "eco: $eco_mode, $added cells added, $changed moved or resized, [llength $touched] nets to route again"

foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
if {[llength $touched] > 0} {
  detailed_route -output_drc $report.drc.rpt -verbose 1
} else {
  file delete $report.drc.rpt
  close [open $report.drc.rpt w]
}
check_antennas -report_file $report.antenna.rpt

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef ${report}_nominal.spef
foreach corner {slow fast} {
  scale_spef ${report}_nominal.spef ${report}_$corner.spef $corner
  read_spef -corner $corner ${report}_$corner.spef
}
file delete ${report}_nominal.spef

set setup_after [sta::worst_slack -max]
set hold_after  [sta::worst_slack -min]
set short_after [hold_ends_below $eco_hold_margin]
puts [format "eco: %s, after, worst setup %.3f ns, worst hold %.3f ns, %d ends under %.3f ns of hold" $eco_mode \
  $setup_after $hold_after $short_after $eco_hold_margin]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.drv_after.rpt

set file [open $report.summary.rpt w]
puts $file [format "%-28s %10s %10s" Figure Before After]
puts $file [format "%-28s %10.3f %10.3f" "Worst setup (ns)" $setup_before $setup_after]
puts $file [format "%-28s %10.3f %10.3f" "Worst hold (ns)" $hold_before $hold_after]
puts $file [format "%-28s %10d %10d" "Hold ends under margin" $short_before $short_after]
puts $file [format "%-28s %10s %10d" "Cells added" - $added]
puts $file [format "%-28s %10s %10d" "Cells moved or resized" - $changed]
puts $file [format "%-28s %10s %10d" "Nets routed again" - [llength $touched]]
close $file

save_stage $eco_to
