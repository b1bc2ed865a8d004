# ==============================================================================
# finish.tcl
# Fill, extraction and final reports
# ==============================================================================

source flow/common/kit.tcl
source flow/$level.cfg.tcl
open_stage 6_route {slow fast} 1

filler_placement $fill_cells
global_connect
check_placement
check_antennas

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/7_final.spef
read_spef  $build_dir/7_final.spef
set report $build_dir/reports/7_final
report_worst_slack -max                                       > $report.timing.rpt
report_worst_slack -min                                      >> $report.timing.rpt
report_tns                                                   >> $report.timing.rpt
report_checks -path_delay max -group_path_count 10 -digits 3 >> $report.timing.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 >> $report.timing.rpt
report_design_area                                            > $report.area.rpt
report_worst_slack -max
report_worst_slack -min
save_stage 7_final
