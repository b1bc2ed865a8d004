# ==============================================================================
# ir_trial.tcl
# Trial static drop of the top's grid from its taps
# ==============================================================================

source flow/common/kit.tcl
source flow/fbc_top.cfg.tcl
set_thread_count $threads

set out_dir $build_dir/ir_trial
file mkdir $out_dir

# ------------------------------------------------------------------------------
# Partition load view
# ------------------------------------------------------------------------------

# The partitions must be loads, not conductors: analyzed as they stand, their
# TopMetal1 supply straps would carry the top's current from north to south.
# Each strap is cut into pieces, so that every TopMetal2 strap of the top still
# lands on a piece while no current runs along the partition.
set piece 30.0
set gap   2.0
set part_lef [lsearch -inline $macro_lefs *$part_master.lef]
set handle [open $part_lef]
set lines [split [read $handle] \n]
close $handle

set view [open $out_dir/fbc_part_loads.lef w]
set pin {}
set layer {}
foreach line $lines {
  regexp {^\s*PIN\s+(\S+)} $line -> pin
  regexp {^\s*LAYER\s+(\S+)} $line -> layer
  if {[regexp {^\s*END\s+(\S+)} $line -> ended] && $ended eq $pin} {
    set pin {}
  }
  if {$pin in {VDD VSS} && $layer eq "TopMetal1" &&
      [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]} {
    for {set y $y1} {$y < $y2} {set y [expr {$y + $piece + $gap}]} {
      puts $view [format "%sRECT %s %.3f %s %.3f ;" $indent $x1 $y $x2 [expr {min($y + $piece, $y2)}]]
    }
    continue
  }
  puts $view $line
}
close $view

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef [expr {$lef eq $part_lef ? "$out_dir/fbc_part_loads.lef" : $lef}]
}
read_corners typ
read_def $build_dir/4_place.def
read_sdc $flow_sdc

# The grid takes the kit's own sheet and cut resistances, as in the drop check.
set kit_tech_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
set handle [open $kit_tech_lef]
set kit_layer {}
array set kit_ohms {}
foreach line [split [read $handle] \n] {
  if {[regexp {^LAYER\s+(\S+)\s*$} $line -> name]} {
    set kit_layer $name
  } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $kit_layer} {
    set kit_layer {}
  } elseif {$kit_layer ne {} && [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> ohms]} {
    set kit_ohms($kit_layer) $ohms
  }
}
close $handle
foreach name {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2} {
  if {![info exists kit_ohms($name)]} {
    error "ir trial: no resistance of $name in $kit_tech_lef"
  }
  [[ord::get_db_tech] findLayer $name] setResistance $kit_ohms($name)
}

# ------------------------------------------------------------------------------
# Loads
# ------------------------------------------------------------------------------

set part_power  $part_power_w
set part_source estimate
set part_report build/signoff/fbc_part/report.json
if {[file exists $part_report]} {
  set handle [open $part_report]
  if {[regexp {"power_mw"\s*:\s*([0-9.eE+-]+)} [read $handle] -> power_mw]} {
    set part_power  [expr {$power_mw / 1000.0}]
    set part_source $part_report
  }
  close $handle
}
foreach {name corner orient} $partitions {
  set_pdnsim_inst_power -inst $name -power $part_power
}

# The partitions' timing views carry no power, so the report's total is the
# top's own.
set_power_activity -input -activity $top_activity
report_power -format json > $out_dir/top_power.json
set handle [open $out_dir/top_power.json]
set found [regexp {"Total"[^\}]*"total"\s*:\s*([0-9.eE+-]+)} [read $handle] -> top_power]
close $handle
if {!$found} {
  error "ir trial: no total in $out_dir/top_power.json"
}

# ------------------------------------------------------------------------------
# Drop from the taps
# ------------------------------------------------------------------------------

set handle [open $build_dir/power_taps.txt]
set taps [split [string trim [read $handle]] \n]
close $handle

set results {}
foreach net {VDD VSS} {
  set volts [expr {$net eq "VDD" ? $supply_volts : 0.0}]
  set vsrc $out_dir/$net.vsrc
  set handle [open $vsrc w]
  set count 0
  foreach tap $taps {
    lassign $tap tap_net layer x y
    if {$tap_net eq $net} {
      puts $handle "$x, $y, $tap_size, $volts"
      incr count
    }
  }
  close $handle
  if {$count != 6} {
    error "ir trial: $net has $count taps in $build_dir/power_taps.txt, six planned"
  }

  set_pdnsim_net_voltage -net $net -voltage $volts
  analyze_power_grid -net $net -vsrc $vsrc \
    -voltage_file $out_dir/$net.voltage.csv \
    -enable_em -em_outfile $out_dir/$net.current.csv

  # Worst over every pin of the net, and over the partitions' pins alone
  set worst 0.0
  set worst_part 0.0
  set handle [open $out_dir/$net.voltage.csv]
  gets $handle
  while {[gets $handle line] >= 0} {
    set fields [split $line ,]
    set drop [expr {abs([lindex $fields end] - $volts)}]
    set worst [expr {max($worst, $drop)}]
    if {[string match u_part* [lindex $fields 0]]} {
      set worst_part [expr {max($worst_part, $drop)}]
    }
  }
  close $handle
  dict set results $net [list $worst $worst_part]
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

set budget [expr {$ir_share_pct / 100.0 * $supply_volts}]
set lines [list \
  [format "Partition power   %.1f mW each (%s)" [expr {$part_power * 1e3}] $part_source] \
  [format "Top power         %.1f mW at activity %.2f" [expr {$top_power * 1e3}] $top_activity] \
  [format "Budget            %.1f mV (%.1f%% of %.2f V)" [expr {$budget * 1e3}] $ir_share_pct $supply_volts]]
set failed 0
dict for {net drops} $results {
  lassign $drops worst worst_part
  if {$worst > $budget} {
    set failed 1
  }
  lappend lines [format "%-4s worst %.2f mV (%.2f%%), at partition pins %.2f mV: %s" \
    $net [expr {$worst * 1e3}] [expr {$worst / $supply_volts * 100}] [expr {$worst_part * 1e3}] \
    [expr {$worst <= $budget ? "pass" : "FAIL"}]]
}

set report [open $out_dir/summary.txt w]
foreach line $lines {
  puts $line
  puts $report $line
}
close $report
exit $failed
