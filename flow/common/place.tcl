# ==============================================================================
# place.tcl
# Global placement, scan stitch, repair and legal placement
# ==============================================================================

source flow/common/kit.tcl
source flow/$level.cfg.tcl
open_stage 3_pdn slow
set_routing_layers -signal $signal_layers -clock $clock_layers

# Dense logic in the modules named gets room for its pins.
if {[info exists place_padding]} {
  foreach {pattern sites} $place_padding {
    set_placement_padding -instances [get_cells $pattern] -left $sites -right $sites
  }
}

global_placement -timing_driven -density $place_density

# The spine fence has done its work once the cells are spread. Repair and tie
# cells placed later must not be pushed into the channels, so drop it here.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

source flow/common/scan_stitch.tcl

estimate_parasitics -placement
buffer_ports

# Port buffers pile up in the rows next to their pins. Where a level asks for
# it, they keep free sites beside them, so that their pins spread over more
# routing tracks.
if {[info exists port_buffer_padding]} {
  set port_buffers {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    # The clock port's net still reaches every flop before the tree, so
    # only the buffers that buffer_ports put on a port are padded.
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match $port_buffer_pattern [[$inst getMaster] getName]]} {
        lappend port_buffers [$inst getName]
      }
    }
  }
  set_placement_padding -instances [get_cells $port_buffers] \
    -left $port_buffer_padding -right $port_buffer_padding
}

repair_design
detailed_placement
check_placement

# ------------------------------------------------------------------------------
# Placed timing at the slow corner
# ------------------------------------------------------------------------------

estimate_parasitics -placement
set report $build_dir/reports/4_place
report_design_area                                            > $report.area.rpt
report_worst_slack -max                                       > $report.timing.rpt
report_tns                                                   >> $report.timing.rpt
report_checks -path_delay max -sort_by_slack -group_path_count 100 \
  -format end                                                >> $report.timing.rpt
report_checks -path_delay max -sort_by_slack -group_path_count 20 \
  -fields {slew cap fanout} -digits 3                        >> $report.timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.drv.rpt

report_design_area
report_worst_slack -max
report_tns
save_stage 4_place
