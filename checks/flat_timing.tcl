# ==============================================================================
# flat_timing.tcl
# Top timing, flat or on partition views, one corner
# ==============================================================================

source flow/common/kit.tcl
source flow/fbc_top.cfg.tcl

set view   $::env(OWN_VIEW)
set mode   $::env(OWN_MODE)
set corner $::env(OWN_CORNER)
set top    $::env(OWN_TOP)
set part   $::env(OWN_PART)
set views  $::env(OWN_VIEWS)
set out    $::env(OWN_OUT)
file mkdir $out

set sdc constraints/fbc_top.$mode.sdc
set inputs [list $top.v $top.spef $sdc]
if {$view eq "flat"} {
  lappend inputs $part.v $part.spef
} else {
  lappend inputs $views/fbc_part.lef $views/fbc_part_$corner.lib
}
foreach file $inputs {
  if {![file exists $file]} {
    puts "flat timing: $file is missing"
    exit 1
  }
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

array set lib_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
set part_sram  RM_IHPSG13_1P_512x32_c2_bm_bist
set part_clock clk
set part_names [lmap {name place orient} $partitions {set name}]

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_dir/lef/$sram_master.lef
read_lef $sram_dir/lef/$part_sram.lef
read_liberty $cell_lib($corner)
read_liberty $sram_dir/lib/${sram_master}_$lib_corner($corner).lib
read_liberty $sram_dir/lib/${part_sram}_$lib_corner($corner).lib

if {$view eq "flat"} {
  read_verilog $top.v
  read_verilog $part.v
  link_design -hier fbc_top
} else {
  read_lef $views/fbc_part.lef
  read_liberty $views/fbc_part_$corner.lib
  read_verilog $top.v
  link_design fbc_top
}

proc read_parasitics {} {
  read_spef $::top.spef
  if {$::view eq "flat"} {
    foreach name $::part_names {
      read_spef -path $name $::part.spef
    }
  }
}

# The SDC's port budgets need the tree's arrivals on extracted wires, and its
# loads are timed right only once the parasitics are read again after it.
read_parasitics
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_parasitics

# ------------------------------------------------------------------------------
# Slack over all endpoints and over the partition boundary
# ------------------------------------------------------------------------------

set checks {slow setup fast hold typ none}
set check [dict get $checks $corner]
set delay [expr {$check eq "hold" ? "min" : "max"}]

proc summary {paths} {
  set worst ""
  set total 0.0
  set failing 0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  if {$worst eq ""} {
    set worst none
  }
  return [list $worst $total $failing [llength $paths]]
}

set boundary_in {}
set boundary_out {}
foreach pin [get_pins -of_objects [get_cells $part_names]] {
  if {[get_name $pin] eq $part_clock} {
    continue
  }
  if {[get_property $pin direction] eq "input"} {
    lappend boundary_in $pin
  } else {
    lappend boundary_out $pin
  }
}

set results [open $out/slack.tsv w]
puts $results "view\t$view"
puts $results "mode\t$mode"
puts $results "corner\t$corner"
puts $results "check\t$check"
if {$check ne "none"} {
  set worst_paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
  set worst_path [lindex $worst_paths 0]
  lassign [summary [find_timing_paths -path_delay $delay -group_path_count 1000000 \
                      -endpoint_path_count 1 -slack_max 0.0]] - tns failing
  lassign [summary $worst_paths] wns
  puts $results "wns\t$wns"
  puts $results "tns\t$tns"
  puts $results "failing\t$failing"
  if {$worst_path ne ""} {
    puts $results "worst_path\t[get_full_name [get_property $worst_path startpoint]] to\
      [get_full_name [get_property $worst_path endpoint]]"
  }
  foreach {side pins} [list in $boundary_in out $boundary_out] {
    lassign [summary [find_timing_paths -through $pins -path_delay $delay -group_path_count 1000000 \
                        -endpoint_path_count 1]] worst total failing count
    puts $results "${side}_wns\t$worst"
    puts $results "${side}_tns\t$total"
    puts $results "${side}_paths\t$count"
  }
  puts [format "flat timing: %s %s %s %s, worst slack %s ns, tns %.3f ns, %d failing endpoints" \
          $view $mode $corner $check $wns $tns $failing]
}
close $results

# ------------------------------------------------------------------------------
# Clock arrival at every flop, by clock
# ------------------------------------------------------------------------------

# Arrivals are absolute, so a stagger group's pulse keeps its place in the
# rotation. Macros are left out, because the SRAM clock pins are early on
# purpose.
array set edge {}
array set period {}
foreach clock [all_clocks] {
  set edge([get_name $clock])   [sta::time_sta_ui [lindex [$clock waveform] 0]]
  set period([get_name $clock]) [get_property $clock period]
}
set arrivals [open $out/arrivals.tsv w]
puts $arrivals "pin\tclock\tperiod\tedge\tearly\tlate"
set flops 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    continue
  }
  incr flops
  with_output_to_variable text {report_arrival -digits 6 $pin}
  foreach {- clock early late} [regexp -all -inline {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text] {
    puts $arrivals "[get_full_name $pin]\t$clock\t$period($clock)\t$edge($clock)\t$early\t$late"
  }
}
close $arrivals
puts "flat timing: $view $mode $corner, clock arrivals of $flops flops in $out/arrivals.tsv"
