# ==============================================================================
# ir_drop.tcl
# Static drop of one level for one workload
# ==============================================================================

set grid_check "ir drop"
source checks/grid_model.tcl

# ------------------------------------------------------------------------------
# Drop of each rail
# ------------------------------------------------------------------------------

set drops {}
foreach net {VDD VSS} {
  dict set drops $net [solve_rail $net]
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

proc mv {volts} {
  return [format %.2f [expr {$volts * 1e3}]]
}

set own_share [limit_share $level]
set own_budget [expr {$own_share / 100.0 * $supply_volts}]
set failed 0

if {$level eq "fbc_part"} {
  lassign [dict get $drops VDD] vdd
  lassign [dict get $drops VSS] vss
  set handle [open $out/fbc_part_$workload.tsv w]
  puts $handle [join [list $own_power $vdd $vss $own_share] \t]
  close $handle

  puts [format "ir drop: fbc_part %s, %.1f mW, budget %s mV (%.1f%%)" \
    $workload [expr {$own_power * 1e3}] [mv $own_budget] $own_share]
  puts "Rail  Drop (mV)  Share (%)  Verdict"
  puts "----  ---------  ---------  -------"
  foreach net {VDD VSS} {
    set drop [lindex [dict get $drops $net] 0]
    set ok [expr {$drop <= $own_budget}]
    set failed [expr {$failed || !$ok}]
    puts [format "%-4s  %9s  %9.3f  %s" $net [mv $drop] [expr {100.0 * $drop / $supply_volts}] \
      [expr {$ok ? "pass" : "FAIL"}]]
  }
  puts "ir drop: fbc_part $workload [expr {$failed ? "FAIL" : "PASS"}]"
  exit $failed
}

# The partition's own drop adds to the top's drop at the partition's pins.
set part_budget [expr {$part_share / 100.0 * $supply_volts}]
set total_budget [expr {$total_pct / 100.0 * $supply_volts}]
puts [format "ir drop: %s, partitions %.1f mW each, top's own cells %.1f mW, total %.1f mW" \
  $workload [expr {$part_power * 1e3}] [expr {$own_power * 1e3}] [expr {(4 * $part_power + $own_power) * 1e3}]]
puts [format "ir drop: budgets at 1x %s mV (partition) and %s mV (top), %s mV in all at %.2fx" \
  [mv $part_budget] [mv $own_budget] [mv $total_budget] $power_scale]
puts "Rail  Partition (mV)  Top (mV)  At partition pins (mV)  Sum (mV)  Sum x1.25 (mV)  Sum x1.25 (%)  Verdict"
puts "----  --------------  --------  ----------------------  --------  --------------  -------------  -------"
set worst_total 0.0
set summary [open $out/fbc_top_$workload.tsv w]
puts $summary [join {rail partition_mw top_mw partition_mv top_mv at_partition_mv sum_mv scaled_mv} \t]
foreach net {VDD VSS} {
  set part_drop [expr {$net eq "VDD" ? $part_vdd : $part_vss}]
  lassign [dict get $drops $net] top_drop top_at_part
  set sum [expr {max($top_drop, $top_at_part + $part_drop)}]
  set scaled [expr {$sum * $power_scale}]
  set ok [expr {$part_drop <= $part_budget && $top_drop <= $own_budget && $scaled <= $total_budget}]
  set failed [expr {$failed || !$ok}]
  set worst_total [expr {max($worst_total, $scaled)}]
  puts $summary [join [concat $net [lmap value [list $part_power $own_power $part_drop $top_drop $top_at_part $sum $scaled] \
    {format %.3f [expr {$value * 1e3}]}]] \t]
  puts [format "%-4s  %14s  %8s  %22s  %8s  %14s  %13.3f  %s" $net [mv $part_drop] [mv $top_drop] \
    [mv $top_at_part] [mv $sum] [mv $scaled] [expr {100.0 * $scaled / $supply_volts}] \
    [expr {$ok ? "pass" : "FAIL"}]]
}
close $summary
puts [format "ir drop: %s %s, worst %s mV (%.3f%%) at %.2fx power, limit %.1f%%" $workload \
  [expr {$failed ? "FAIL" : "PASS"}] [mv $worst_total] [expr {100.0 * $worst_total / $supply_volts}] \
  $power_scale $total_pct]
exit $failed
