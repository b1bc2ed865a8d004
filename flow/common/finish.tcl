# ==============================================================================
# finish.tcl
# Fill, final database, GDS inputs, extraction and reports
# ==============================================================================

source flow/common/kit.tcl
source flow/$level.cfg.tcl
source flow/common/corner_rc.tcl
open_stage 6_eco {slow fast} 1

filler_placement $fill_cells
global_connect
check_placement
check_antennas -report_file $build_dir/reports/7_antenna.rpt

# Extraction drops the router's patches, so the database is written first.
save_stage 7_final

# ------------------------------------------------------------------------------
# Inputs of the GDS stream
# ------------------------------------------------------------------------------

set cell_gds    $platform_dir/gds/sg13g2_stdcell.gds
set layout_tech $platform_dir/sg13g2.lyt
set layer_map   $platform_dir/sg13g2.map
set stream_gds  [expr {[info exists macro_gds] ? $macro_gds : {}}]

proc json_list {items} {
  return "\[[join [lmap item $items {format {"%s"} $item}] {, }]\]"
}

set file [open $build_dir/7_final.stream.json w]
puts $file "{"
puts $file "  \"def\": \"$build_dir/7_final.def\","
puts $file "  \"gds_out\": \"$build_dir/7_final.gds\","
puts $file "  \"top\": \"$design\","
puts $file "  \"lyt\": \"$layout_tech\","
puts $file "  \"map\": \"$layer_map\","
puts $file "  \"lef\": [json_list [concat [list $tech_lef $cell_lef] $macro_lefs]],"
puts $file "  \"gds\": [json_list [concat [list $cell_gds] $stream_gds]]"
puts $file "}"
close $file

# ------------------------------------------------------------------------------
# Extraction, scaled to each corner
# ------------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/7_final.spef
foreach corner {slow fast} {
  scale_spef $build_dir/7_final.spef $build_dir/reports/7_final_$corner.spef $corner
  read_spef -corner $corner $build_dir/reports/7_final_$corner.spef
}

# ------------------------------------------------------------------------------
# Final reports
# ------------------------------------------------------------------------------

set report $build_dir/reports/7_final
report_worst_slack -max                                       > $report.timing.rpt
report_worst_slack -min                                      >> $report.timing.rpt
report_tns                                                   >> $report.timing.rpt
report_checks -path_delay max -group_path_count 10 -digits 3 >> $report.timing.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 >> $report.timing.rpt
report_design_area                                            > $report.area.rpt
report_clock_latency -include_internal_latency                > $report.clock.rpt

# SRAM clock pins against the registers that drive and capture them: late
# arrivals come from the slow corner, early ones from the fast corner.
proc mean_arrival {pins property} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin $property]
    if {[string is double -strict $arrival]} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : "none"}]
}

set file [open $report.sram.rpt w]
puts $file [format "%-28s %9s %9s %9s %9s" Macro "Late" "Lead" "Early" "Lead"]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name    [$inst getName]
  set cell    [get_cells $name]
  set inputs  [get_pins -of_objects $cell -filter "direction == input && !is_clock"]
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  set near    [concat [get_fanin -to $inputs -flat -startpoints_only -only_cells] \
                      [get_fanout -from $outputs -flat -endpoints_only -only_cells]]
  set registers [get_pins -of_objects $near -filter "is_clock"]
  set clock_pin [get_pins -of_objects $cell -filter "is_clock"]
  set late      [mean_arrival $clock_pin arrival_max_rise]
  set early     [mean_arrival $clock_pin arrival_min_rise]
  if {$late eq "none" || $early eq "none"} {
    puts $file [format "%-28s no clock" $name]
    continue
  }
  puts $file [format "%-28s %9.3f %9.3f %9.3f %9.3f" $name \
    $late  [expr {[mean_arrival $registers arrival_max_rise] - $late}] \
    $early [expr {[mean_arrival $registers arrival_min_rise] - $early}]]
}
close $file

report_design_area
report_worst_slack -max
report_worst_slack -min
