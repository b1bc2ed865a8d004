# ==============================================================================
# gate_enable.tcl
# Clock gate distances and enable paths at one stage
# ==============================================================================

# Times the stage as checks/clock_gates.tcl does: one corner, functional
# mode, ideal clocks at placement and propagated ones behind the tree, the
# stage's parasitics from GATES_SPEF or the placement estimate. Besides the
# gate table it writes each gate's worst enable path for the breakdown.
source flow/common/kit.tcl
source flow/$level.cfg.tcl

set corner $::env(GATES_CORNER)
set stage  $::env(GATES_STAGE)
set db     [expr {[info exists ::env(GATES_DB)] ? $::env(GATES_DB) : "$build_dir/$stage.odb"}]
set out    $::env(GATES_OUT)
file mkdir [file dirname $out]
set ::env(SIGNOFF_MODE) func
set_thread_count 4

read_corners $corner
read_db $db
set ::clock_tree_built [expr {$stage ne "4_place"}]
read_constraints $flow_sdc
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
if {[info exists ::env(GATES_SPEF)]} {
  read_spef $::env(GATES_SPEF)
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Flops below each gate, through the tree's buffers
# ------------------------------------------------------------------------------

proc sinks_below {net} {
  set flops {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      set output [$inst findITerm [expr {[string match sg13g2_buf_* $master] ? "X" : "Y"}]]
      if {[$output getNet] ne "NULL"} {
        lappend flops {*}[sinks_below [$output getNet]]
      }
    } else {
      lappend flops $inst
    }
  }
  return $flops
}

proc net_hpwl {net} {
  set x_min 1e12
  set x_max -1e12
  set y_min 1e12
  set y_max -1e12
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    set x_min [expr {min($x_min, $x)}]
    set x_max [expr {max($x_max, $x)}]
    set y_min [expr {min($y_min, $y)}]
    set y_max [expr {max($y_max, $y)}]
  }
  return [ord::dbu_to_microns [expr {round($x_max - $x_min + $y_max - $y_min)}]]
}

# ------------------------------------------------------------------------------
# Gate table and enable paths
# ------------------------------------------------------------------------------

set table [open $out.tsv w]
puts $table [join {gate flops gate_x_um gate_y_um centroid_distance_um spread_um setup_ns hold_ns
                   enable_driver driver_distance_um enable_hpwl_um} "\t"]
file delete $out.paths.rpt

set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match *lgcp* [[$inst getMaster] getName]] || ![string match *u_cg_* $name]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  set flops [expr {$gated eq "NULL" ? {} : [sinks_below $gated]}]

  # Distance as the project's gate report measures it: gate origin to the
  # mean of the flop origins, Manhattan
  lassign [$inst getLocation] gate_x gate_y
  set sum_x 0.0
  set sum_y 0.0
  set x_min 1e12
  set x_max -1e12
  set y_min 1e12
  set y_max -1e12
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    set x_min [expr {min($x_min, $x)}]
    set x_max [expr {max($x_max, $x)}]
    set y_min [expr {min($y_min, $y)}]
    set y_max [expr {max($y_max, $y)}]
  }
  set flop_count [llength $flops]
  set distance [ord::dbu_to_microns [expr {round(abs($sum_x / $flop_count - $gate_x) + abs($sum_y / $flop_count - $gate_y))}]]
  set spread [ord::dbu_to_microns [expr {round($x_max - $x_min + $y_max - $y_min)}]]

  set enable [[$inst findITerm GATE] getNet]
  set driver [$enable getFirstOutput]
  set driver_name -
  set driver_distance -1
  if {$driver ne "NULL"} {
    set driver_name [[$driver getInst] getName]
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set driver_distance [ord::dbu_to_microns [expr {abs($driver_x - $gate_x) + abs($driver_y - $gate_y)}]]
  }

  set pin [get_pins "$name/GATE"]
  set setup [get_property $pin slack_max]
  set hold  [get_property $pin slack_min]
  puts $table [format "%s\t%d\t%.1f\t%.1f\t%.1f\t%.1f\t%.3f\t%.3f\t%s\t%.1f\t%.1f" $name $flop_count \
    [ord::dbu_to_microns $gate_x] [ord::dbu_to_microns $gate_y] $distance $spread $setup $hold \
    $driver_name $driver_distance [net_hpwl $enable]]
  report_checks -to $pin -path_delay max -format full_clock_expanded -digits 3 >> $out.paths.rpt
  incr count
}
close $table
puts "gates: $level $stage at $corner, $count gates written to $out.tsv"
