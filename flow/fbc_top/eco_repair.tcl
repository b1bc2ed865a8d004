# ==============================================================================
# eco_repair.tcl
# Timing repair of the patched logic only, one mode a session
# ==============================================================================

source flow/common/kit.tcl
source flow/fbc_top.cfg.tcl
source flow/common/corner_rc.tcl

set eco_mode $::env(ECO_MODE)
set eco_from $::env(ECO_FROM)
set eco_to   $::env(ECO_TO)
set build_dir $::env(ECO_DIR)
set ::env(SIGNOFF_MODE) $eco_mode
set flow_sdc constraints/$level.$eco_mode.sdc
open_stage $eco_from {slow fast} 1

set block  [ord::get_db_block]
set report $build_dir/reports/eco_repair_$eco_mode

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

proc extract {report} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::rcx_rules
  write_spef ${report}_nominal.spef
  foreach corner {slow fast} {
    scale_spef ${report}_nominal.spef ${report}_$corner.spef $corner
    read_spef -corner $corner ${report}_$corner.spef
  }
  file delete ${report}_nominal.spef
}

# ------------------------------------------------------------------------------
# The patched cells and the nets they drive
# ------------------------------------------------------------------------------

set file [open $build_dir/eco_cells.txt]
set eco_cells [split [string trim [read $file]] "\n"]
close $file
array set is_eco {}
foreach name $eco_cells { set is_eco($name) 1 }

proc eco_nets {} {
  set names {}
  foreach name [array names ::is_eco] {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { continue }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$iterm isOutputSignal]} { lappend names [$net getName] }
    }
  }
  lsort -unique $names
}

# Endpoints of the patched logic: pins of patched cells and the inputs that
# patched nets reach
proc eco_endpoints {} {
  set pins {}
  foreach name [eco_nets] {
    foreach iterm [[$::block findNet $name] getITerms] {
      if {[$iterm isInputSignal]} { lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] }
    }
  }
  return $pins
}

extract $report.before
set setup_before [sta::worst_slack -max]
set hold_before  [sta::worst_slack -min]
puts [format "eco: %s, before, worst setup %.3f ns, worst hold %.3f ns" $eco_mode $setup_before $hold_before]
report_checks -path_delay max -through [get_nets [eco_nets]] -digits 3 > $report.before.max.rpt
report_checks -path_delay min -through [get_nets [eco_nets]] -digits 3 > $report.before.min.rpt

# ------------------------------------------------------------------------------
# Repair with every released cell and net held
# ------------------------------------------------------------------------------

array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Released nets that the patch loaded beyond the fanout limit may be
# buffered too.
set file [open $build_dir/eco_over_limit.txt]
set over_limit [split [string trim [read $file]] "\n"]
close $file

set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
unset_dont_touch [get_cells $eco_cells]
unset_dont_touch [get_nets [concat [eco_nets] $over_limit]]

# The patched logic's own gates are sized for setup with this margin, so
# that the ECO keeps most of the released top's slack; the released gates on
# the same paths stay as they are.
set eco_setup_margin 1.3

global_route -start_incremental
repair_design
if {$eco_mode eq "func"} {
  repair_timing -setup -setup_margin $eco_setup_margin
}
repair_timing -hold -hold_margin $eco_hold_margin

array set status {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists is_eco($name)] || ![info exists before($name)]} { continue }
  set status($name) [$inst getPlacementStatus]
  if {$status($name) ni {LOCKED FIRM COVER}} { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach name [array names status] {
  [$block findInst $name] setPlacementStatus $status($name)
}
check_placement
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]

set touched {}
set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)]} {
    if {$before($name) eq [list [$inst getLocation] [[$inst getMaster] getName]]} { continue }
    if {![info exists is_eco($name)]} { puts "eco: released cell $name changed in the repair" ; exit 1 }
  } else {
    lappend added $name
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { lappend touched $net }
  }
}
set touched [lsort -unique $touched]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
if {[llength $touched] > 0} {
  detailed_route -output_drc $report.drc.rpt -verbose 1
} else {
  close [open $report.drc.rpt w]
}
check_antennas -report_file $report.antenna.rpt

set file [open $build_dir/eco_cells.txt a]
foreach name $added { puts $file $name }
close $file
foreach name $added { set is_eco($name) 1 }

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

extract $report.after
set setup_after [sta::worst_slack -max]
set hold_after  [sta::worst_slack -min]
puts [format "eco: %s, after, worst setup %.3f ns, worst hold %.3f ns, %d cells added, %d nets routed again" \
  $eco_mode $setup_after $hold_after [llength $added] [llength $touched]]
report_checks -path_delay max -through [get_nets [eco_nets]] -digits 3 -format full_clock_expanded > $report.after.max.rpt
report_checks -path_delay min -through [get_nets [eco_nets]] -digits 3 -format full_clock_expanded > $report.after.min.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.drv.rpt

save_stage $eco_to
