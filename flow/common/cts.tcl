# ==============================================================================
# cts.tcl
# Clock tree with early SRAM clock pins, then repair
# ==============================================================================

source flow/common/kit.tcl
source flow/$level.cfg.tcl
open_stage 4_place {slow fast}
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# SRAM clock pins leave the tree builder's sinks
# ------------------------------------------------------------------------------

# Each pin keeps the net it came from, so that it returns below that net's own
# clock gate and never above it.
set sram_pins {}
set sram_roots {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin $sram_clock_pins {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend sram_pins $iterm
        lappend sram_roots [$iterm getNet]
        $iterm disconnect
      }
    }
  }
}

# The top's trunk runs from its clock pin to the group gates at the centre.
if {$level eq "fbc_top"} {
  source flow/fbc_top/clock_trunk.tcl
}

# Options that only the router's own tree builder takes come from the tool
# setup, as PNR_CTS_ARGS.
set tool_options [expr {[info exists ::env(PNR_CTS_ARGS)] ? $::env(PNR_CTS_ARGS) : {}}]
clock_tree_synthesis -sink_clustering_size $cts_cluster_size \
  -distance_between_buffers $cts_buf_distance -buf_list $cts_buffers {*}$tool_options

set ::clock_tree_built 1
read_constraints $flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# SRAM clock pins on the branch nearest them that runs the lead ahead
# ------------------------------------------------------------------------------

# The SRAMs are registers too, but their pins have no clock for now. Where the
# level names the SRAMs' clock, registers of other clocks are left out.
proc register_latency {} {
  set sum 0.0
  set sinks 0
  set registers [all_registers -edge_triggered]
  if {[info exists ::sram_clock]} {
    set registers [all_registers -edge_triggered -clock [get_clocks $::sram_clock]]
  }
  foreach pin [get_pins -of_objects $registers -filter "is_clock"] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string equal -nocase $arrival -inf] && ![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      set sum [expr {$sum + $arrival}]
      incr sinks
    }
  }
  return [expr {$sum / $sinks}]
}

set target [expr {[register_latency] - $sram_clock_lead}]
puts [format "cts: registers at %.3f ns, SRAM target %.3f ns" [register_latency] $target]

# The root of a clock net is the first net above it that no buffer or
# inverter drives.
proc clock_root {net} {
  while {[$net getFirstOutput] ne "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
      break
    }
    set input [[$driver findITerm A] getNet]
    if {$input eq "NULL"} {
      break
    }
    set net $input
  }
  return $net
}

set branches {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set driver [$net getFirstOutput]
  set arrival [get_property [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] \
                 arrival_max_rise]
  set points {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend points $x $y
  }
  lappend branches [list $net $arrival $points [clock_root $net]]
}

# A branch is judged by its arrival plus the wire to the pin, taken as
# proportional to its length. Among the branches within the window around the
# target the nearest wins, else the one closest to the target.
proc hang_sram_pins {pins branches target wire_delay} {
  set lengths {}
  foreach iterm $pins root $::sram_roots {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    set best_cost 1e30
    foreach branch $branches {
      lassign $branch net arrival points branch_root
      if {[$branch_root getName] ne [$root getName]} {
        continue
      }
      set distance 1e30
      foreach {x y} $points {
        set distance [expr {min($distance, abs($x - $pin_x) + abs($y - $pin_y))}]
      }
      set length [ord::dbu_to_microns $distance]
      set miss [expr {abs($arrival + $wire_delay * $length - $target)}]
      set cost [expr {$miss <= $::sram_clock_window ? $length : 1e6 * $miss}]
      if {$cost < $best_cost} {
        set best [list [lindex $branch 0] $arrival $length]
        set best_cost $cost
      }
    }
    if {$best eq ""} {
      error "cts: no branch below [$root getName] for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect [lindex $best 0]
    lappend lengths [lrange $best 1 2]
  }
  return $lengths
}

proc sram_pin_arrivals {pins} {
  set arrivals {}
  foreach iterm $pins {
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    lappend arrivals [get_property [get_pins $pin] arrival_max_rise]
  }
  return $arrivals
}

# A first pass without wire delay measures it, and a second pass allows for it.
set chosen [hang_sram_pins $sram_pins $branches $target 0.0]
estimate_parasitics -placement
set delay_sum 0.0
set length_sum 0.0
foreach pick $chosen arrival [sram_pin_arrivals $sram_pins] {
  lassign $pick branch_arrival length
  set delay_sum  [expr {$delay_sum + $arrival - $branch_arrival}]
  set length_sum [expr {$length_sum + $length}]
}
set wire_delay [expr {$length_sum > 0 ? $delay_sum / $length_sum : 0.0}]
hang_sram_pins $sram_pins $branches $target $wire_delay
estimate_parasitics -placement

foreach iterm $sram_pins arrival [sram_pin_arrivals $sram_pins] {
  puts [format "cts: %s/%s on %s, %.3f ns" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [[$iterm getNet] getName] $arrival]
}

# The top repeats its SRAM clock along the spine and delays its early port
# registers.
if {$level eq "fbc_top"} {
  source flow/fbc_top/clock_fixups.tcl
}

# The partition moves its SRAM clock pins onto tap buffers of their own.
if {$level eq "fbc_part"} {
  source flow/fbc_part/sram_clock.tcl
}

# ------------------------------------------------------------------------------
# Repair behind the tree
# ------------------------------------------------------------------------------

estimate_parasitics -placement
repair_clock_nets
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

# The top puts back the port buffers that repair removed, and protects the
# partitions' pins with diodes before global routing.
if {$level eq "fbc_top"} {
  source flow/fbc_top/port_buffers.tcl
  source flow/fbc_top/partition_antennas.tcl
}

detailed_placement
check_placement

estimate_parasitics -placement
set report $build_dir/reports/5_cts
report_clock_skew                                             > $report.clock.rpt
report_clock_latency -include_internal_latency               >> $report.clock.rpt
report_worst_slack -max                                       > $report.timing.rpt
report_worst_slack -min                                      >> $report.timing.rpt
report_tns                                                   >> $report.timing.rpt
report_checks -path_delay max -group_path_count 10 -digits 3 >> $report.timing.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 >> $report.timing.rpt
foreach inst [lsort -unique [lmap iterm $sram_pins {$iterm getInst}]] {
  report_checks -from [get_cells [$inst getName]] -digits 3 >> $report.sram.rpt
  report_checks -to [get_cells [$inst getName]] -path_delay min -digits 3 >> $report.sram.rpt
}

puts [format "cts: registers at %.3f ns, SRAM clock pins at %s ns after repair" [register_latency] \
  [lmap arrival [sram_pin_arrivals $sram_pins] {format %.3f $arrival}]]
if {$level eq "fbc_top"} {
  foreach {name corner orient} $partitions {
    puts [format "cts: %s/clk at %.3f ns" $name [get_property [get_pins $name/clk] arrival_max_rise]]
  }
}
report_design_area
report_worst_slack -max
report_worst_slack -min
save_stage 5_cts
