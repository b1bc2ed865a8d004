# ==============================================================================
# eco3_finish.tcl
# Final database, GDS inputs and extraction of the fix
# ==============================================================================

source flow/common/kit.tcl
source flow/$level.cfg.tcl
source flow/common/corner_rc.tcl

# The rewired database takes the changed nets' new wiring, drawn as the
# router wrote it.
set ::env(SIGNOFF_MODE) func
read_corners {slow fast}
read_db $build_dir/6_rewire.odb
set block   [ord::get_db_block]
set tech    [[ord::get_db] getTech]
set encoder [odb::dbWireEncoder]
source $build_dir/6_eco3_wires.tcl
set ::clock_tree_built 1
read_constraints $flow_sdc
set_propagated_clock [all_clocks]
set_thread_count $threads

set report $build_dir/reports/7_final
check_placement
check_antennas -report_file $report.antenna.rpt
save_stage 7_final

# ------------------------------------------------------------------------------
# Inputs of the GDS stream
# ------------------------------------------------------------------------------

# The top merges the partition of this change.
set stream_gds [expr {[info exists macro_gds] ? $macro_gds : {}}]
if {[info exists ::env(ECO3_PART_GDS)]} {
  set stream_gds [lmap gds $stream_gds {expr {[string match "*/fbc_part/7_final.gds" $gds] ? $::env(ECO3_PART_GDS) : $gds}}]
}

proc json_list {items} {
  return "\[[join [lmap item $items {format {"%s"} $item}] {, }]\]"
}

set file [open $build_dir/7_final.stream.json w]
puts $file "{"
puts $file "  \"def\": \"$build_dir/7_final.def\","
puts $file "  \"gds_out\": \"$build_dir/7_final.gds\","
puts $file "  \"top\": \"$design\","
puts $file "  \"lyt\": \"$platform_dir/sg13g2.lyt\","
puts $file "  \"map\": \"$platform_dir/sg13g2.map\","
puts $file "  \"lef\": [json_list [concat [list $tech_lef $cell_lef] $macro_lefs]],"
puts $file "  \"gds\": [json_list [concat [list $platform_dir/gds/sg13g2_stdcell.gds] $stream_gds]]"
puts $file "}"
close $file

# ------------------------------------------------------------------------------
# Extraction, scaled to each corner, and reports
# ------------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/7_final.spef
foreach corner {slow fast} {
  scale_spef $build_dir/7_final.spef $build_dir/reports/7_final_$corner.spef $corner
  read_spef -corner $corner $build_dir/reports/7_final_$corner.spef
}

report_worst_slack -max                                       > $report.timing.rpt
report_worst_slack -min                                      >> $report.timing.rpt
report_tns                                                   >> $report.timing.rpt
report_checks -path_delay max -group_path_count 10 -digits 3 >> $report.timing.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 >> $report.timing.rpt
report_design_area                                            > $report.area.rpt
report_clock_latency -include_internal_latency                > $report.clock.rpt
report_design_area
report_worst_slack -max
report_worst_slack -min
