# ==============================================================================
# eco_finish.tcl
# Fill, final database, GDS inputs and extraction of the patched top
# ==============================================================================

source flow/common/kit.tcl
source flow/fbc_top.cfg.tcl
source flow/common/corner_rc.tcl

set build_dir $::env(ECO_DIR)
set ::env(SIGNOFF_MODE) func
open_stage $::env(ECO_FROM) {slow fast} 1

filler_placement $fill_cells
global_connect
check_placement
check_antennas -report_file $build_dir/reports/7_antenna.rpt
save_stage 7_final

# ------------------------------------------------------------------------------
# Inputs of the GDS stream: the released partitions and SRAMs are merged
# ------------------------------------------------------------------------------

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
puts $file "  \"gds\": [json_list [concat [list $platform_dir/gds/sg13g2_stdcell.gds] $macro_gds]]"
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

set report $build_dir/reports/7_final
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

# ------------------------------------------------------------------------------
# Worst paths through the patched logic
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set file [open $build_dir/eco_cells.txt]
set eco_nets {}
foreach name [split [string trim [read $file]] "\n"] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { continue }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getName] in {CLK RESET_B SCE}} { continue }
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"} { lappend eco_nets [$net getName] }
  }
}
close $file
set eco_nets [get_nets [lsort -unique $eco_nets]]
set report $build_dir/reports/7_final_eco_paths.rpt
report_checks -corner slow -path_delay max -through $eco_nets -group_path_count 5 -digits 3 > $report
report_checks -corner fast -path_delay min -through $eco_nets -group_path_count 5 -digits 3 >> $report
