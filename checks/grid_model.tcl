# ==============================================================================
# grid_model.tcl
# Power grid of one level loaded for one workload
# ==============================================================================

source flow/common/kit.tcl
source flow/$level.cfg.tcl

set workload $::env(OWN_WORKLOAD)
set design   $::env(OWN_DESIGN)
set out      $::env(OWN_OUT)
file mkdir $out

# ------------------------------------------------------------------------------
# Workloads and limits
# ------------------------------------------------------------------------------

# Functional power is the bench's workload as the sign-off run computed it for
# each instance, or else the flow's input activity of the trial drop analysis.
# Scan shift toggles every net at half the shift clock's rate.
array set activity {
  func  {-input -activity 0.2}
  shift {-global -activity 0.5}
}
array set shift_clock {fbc_part clk fbc_top tclk_top}
if {![info exists activity($workload)]} {
  puts "$grid_check: unknown workload $workload"
  exit 1
}
set power_source activity
if {$workload eq "func"} {
  set power_source $::env(OWN_FUNC_POWER)
}
if {$power_source ni {activity signoff}} {
  puts "$grid_check: unknown power source $power_source"
  exit 1
}

# The requirement is 2% of the supply at 1.25 times the power. Static drop is
# linear in the load currents, so each level is solved at its own power and
# the sum is scaled.
set supply_volts  1.2
set power_scale   1.25
set total_pct     2.0

proc limit_share {level} {
  set handle [open signoff/$level.limits.toml]
  set found [regexp {\[limits\][^\[]*\mir_drop_pct\s*=\s*([0-9.]+)} [read $handle] -> share]
  close $handle
  if {!$found} {
    puts "$::grid_check: no ir_drop_pct in signoff/$level.limits.toml"
    exit 1
  }
  return $share
}

set inputs [list $design.def $design.spef]
if {$power_source eq "signoff"} {
  set power_table $::env(OWN_POWER_TABLE)
  lappend inputs $power_table
}
if {$level eq "fbc_top"} {
  set part_lef    $::env(OWN_VIEWS)/fbc_part.lef
  set taps_file   $::env(OWN_TAPS)
  set part_result $out/fbc_part_$workload.tsv
  lappend inputs $part_lef $taps_file $part_result
}
foreach file $inputs {
  if {![file exists $file]} {
    puts "$grid_check: $file is missing"
    exit 1
  }
}

# ------------------------------------------------------------------------------
# Partition load view
# ------------------------------------------------------------------------------

# At the top the partitions must be loads, not conductors, or their TopMetal1
# straps would carry the top's current from north to south. Each strap is cut
# into pieces short enough that every TopMetal2 strap of the top still lands
# on one, as in the trial drop analysis.
if {$level eq "fbc_top"} {
  set piece 30.0
  set gap   2.0
  set handle [open $part_lef]
  set lines [split [read $handle] \n]
  close $handle

  set view [open $out/fbc_part_loads.lef w]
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
  set macro_lefs [list $sram_dir/lef/$sram_master.lef $out/fbc_part_loads.lef]
}

# ------------------------------------------------------------------------------
# Design and power
# ------------------------------------------------------------------------------

# The partitions' timing views carry no power, so only the top's own cells
# and its SRAM are read with Liberty, and each partition gets its own power.
# With the sign-off's power no Liberty is read, so that every instance draws
# exactly the power of its row.
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
if {$power_source eq "activity"} {
  read_liberty $cell_lib(typ)
  read_liberty $sram_dir/lib/${sram_master}_typ_1p20V_25C.lib
}
read_def $design.def
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Resistances of the kit
# ------------------------------------------------------------------------------

# Every layer of the grid takes the sheet or cut resistance of the kit's own
# technology LEF, which gives the process specification's maximum figures,
# whatever copy of the LEF the flow reads.
set kit_tech_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
if {![file exists $kit_tech_lef]} {
  puts "$grid_check: $kit_tech_lef is missing"
  exit 1
}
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

set grid_layers {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2}
set resistances {}
foreach name $grid_layers {
  set layer [[ord::get_db_tech] findLayer $name]
  if {$layer eq "NULL" || ![info exists kit_ohms($name)]} {
    puts "$grid_check: no resistance of $name in $kit_tech_lef"
    exit 1
  }
  if {[$layer getResistance] != $kit_ohms($name)} {
    puts "$grid_check: $name takes $kit_ohms($name) ohm of the kit in place of [$layer getResistance]"
  }
  $layer setResistance $kit_ohms($name)
  lappend resistances "$name $kit_ohms($name)"
}
puts "$grid_check: resistances of the kit (ohm a square or a cut): [join $resistances {, }]"

if {$power_source eq "activity"} {
  read_spef $design.spef
  set mode [expr {$workload eq "func" ? "func" : "shift"}]
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  read_sdc constraints/$level.$mode.sdc
  set_propagated_clock [all_clocks]
  read_spef $design.spef
  if {$workload eq "shift"} {
    set_power_activity {*}$activity($workload) -clock $shift_clock($level)
  } else {
    set_power_activity {*}$activity($workload)
  }

  report_power -format json > $out/${level}_${workload}_power.json
  set handle [open $out/${level}_${workload}_power.json]
  set found [regexp {"Total"[^\}]*"total"\s*:\s*([0-9.eE+-]+)} [read $handle] -> own_power]
  close $handle
  if {!$found} {
    puts "$grid_check: no total in $out/${level}_${workload}_power.json"
    exit 1
  }
} else {
  # The table names instances without escapes. The partitions' rows are left
  # out, because each partition draws the power of its own run.
  array set by_name {}
  foreach inst [$block getInsts] {
    set by_name([string map {\\ {}} [$inst getName]]) [$inst getName]
  }
  set handle [open $power_table]
  if {[gets $handle] ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    puts "$grid_check: $power_table has no instance table header"
    exit 1
  }
  set own_power 0.0
  set rows 0
  set strangers {}
  array set listed {}
  while {[gets $handle line] >= 0} {
    lassign [split $line \t] name cell - - - power
    if {![string is double -strict $power]} {
      puts "$grid_check: cannot parse '$line' in $power_table"
      exit 1
    }
    incr rows
    set listed($name) 1
    if {$power <= 0 || [string match u_part* $name]} {
      continue
    }
    if {![info exists by_name($name)]} {
      lappend strangers $name
      continue
    }
    set_pdnsim_inst_power -inst $by_name($name) -power $power
    set own_power [expr {$own_power + $power}]
  }
  close $handle
  set unlisted {}
  foreach {plain name} [array get by_name] {
    set master [[$block findInst $name] getMaster]
    if {![info exists listed($plain)] && ![string match u_part* $plain] &&
        ([$master isBlock] || [$master getType] eq "CORE")} {
      lappend unlisted $plain
    }
  }
  if {[llength $strangers] > 0 || [llength $unlisted] > 0} {
    puts "$grid_check: $power_table is of another layout: [llength $strangers] of its instances are not in\
      $design.def ([lrange $strangers 0 2]) and [llength $unlisted] cells are not in it ([lrange $unlisted 0 2])"
    exit 1
  }
  puts "$grid_check: $rows rows of $power_table, [format %.2f [expr {$own_power * 1e3}]] mW"
}

set part_power 0.0
if {$level eq "fbc_top"} {
  set handle [open $part_result]
  set fields [split [string trim [read $handle]] \t]
  close $handle
  if {[llength $fields] != 4 || [lsearch -not [lmap field $fields {string is double -strict $field}] 1] >= 0} {
    puts "$grid_check: cannot parse $part_result"
    exit 1
  }
  lassign $fields part_power part_vdd part_vss part_share
  foreach {name corner orient} $partitions {
    set_pdnsim_inst_power -inst $name -power $part_power
  }
}

# ------------------------------------------------------------------------------
# Solution of one rail
# ------------------------------------------------------------------------------

# The partition is fed at all its TopMetal1 pins unless a source file is
# given, the top at its six taps a rail.
if {$level eq "fbc_top"} {
  set handle [open $taps_file]
  set taps [split [string trim [read $handle]] \n]
  close $handle
}

# Worst drop over every pin of the rail, and over the partitions' pins alone
proc solve_rail {net args} {
  global level out workload supply_volts taps taps_file tap_size grid_check
  set volts [expr {$net eq "VDD" ? $supply_volts : 0.0}]
  set_pdnsim_net_voltage -net $net -voltage $volts
  set source_options {}
  if {$level eq "fbc_top"} {
    set vsrc $out/${net}_$workload.vsrc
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
      puts "$grid_check: $net has $count taps in $taps_file, six planned"
      exit 1
    }
    set source_options [list -vsrc $vsrc]
  }
  set voltages $out/${level}_${net}_$workload.csv
  analyze_power_grid -net $net {*}$source_options {*}$args -voltage_file $voltages

  set worst -1.0
  set worst_part 0.0
  set handle [open $voltages]
  gets $handle
  while {[gets $handle line] >= 0} {
    set fields [split $line ,]
    set voltage [lindex $fields end]
    if {![string is double -strict $voltage]} {
      puts "$grid_check: cannot parse '$line' in $voltages"
      exit 1
    }
    set drop [expr {abs($voltage - $volts)}]
    set worst [expr {max($worst, $drop)}]
    if {[string match u_part* [lindex $fields 0]]} {
      set worst_part [expr {max($worst_part, $drop)}]
    }
  }
  close $handle
  if {$worst < 0} {
    puts "$grid_check: $voltages holds no pin"
    exit 1
  }
  return [list $worst $worst_part]
}
