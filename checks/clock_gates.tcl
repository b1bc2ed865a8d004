# ==============================================================================
# clock_gates.tcl
# Functional clock gates: flops, placement and check slack
# ==============================================================================

source flow/common/kit.tcl
source flow/$level.cfg.tcl

# One corner a session, as sign-off times it. A routed layout is read with
# the stage's corner-scaled parasitics, a placed one with the placement
# estimate.
set corner $::env(GATES_CORNER)
set stage  $::env(GATES_STAGE)
set ::env(SIGNOFF_MODE) func
read_corners $corner
read_db $build_dir/$stage.odb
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

set out [open $::env(GATES_OUT) w]
puts $out [join {gate flops leaf_nets gate_x_um gate_y_um centroid_distance_um spread_um setup_ns hold_ns} "\t"]
set count 0
set worst_setup 1e9
set worst_hold 1e9
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match *lgcp* [[$inst getMaster] getName]] || ![string match *u_cg_* $name]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  set flops [expr {$gated eq "NULL" ? {} : [sinks_below $gated]}]
  set leaves 0
  if {$gated ne "NULL"} {
    foreach iterm [$gated getITerms] {
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        incr leaves
      }
    }
  }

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
  set distance -1
  set spread -1
  if {$flop_count > 0} {
    set distance [ord::dbu_to_microns [expr {round(abs($sum_x / $flop_count - $gate_x) + abs($sum_y / $flop_count - $gate_y))}]]
    set spread [ord::dbu_to_microns [expr {round($x_max - $x_min + $y_max - $y_min)}]]
  }

  # Enable setup and hold of the gate's clock gating check
  set pin [get_pins "$name/GATE"]
  set setup [get_property $pin slack_max]
  set hold  [get_property $pin slack_min]
  if {[string is double -strict $setup]} {
    set worst_setup [expr {min($worst_setup, $setup)}]
  }
  if {[string is double -strict $hold]} {
    set worst_hold [expr {min($worst_hold, $hold)}]
  }
  puts $out [format "%s\t%d\t%d\t%.1f\t%.1f\t%.1f\t%.1f\t%s\t%s" $name $flop_count $leaves \
    [ord::dbu_to_microns $gate_x] [ord::dbu_to_microns $gate_y] $distance $spread \
    [expr {[string is double -strict $setup] ? [format %.3f $setup] : $setup}] \
    [expr {[string is double -strict $hold] ? [format %.3f $hold] : $hold}]]
  incr count
}
close $out
if {$count == 0} {
  error "clock gates: no functional clock gate (u_cg_*) in $build_dir/$stage.odb"
}
puts [format "clock gates: %s %s at %s, %d gates, worst enable setup %.3f ns, worst enable hold %.3f ns" \
  $level $stage $corner $count $worst_setup $worst_hold]
