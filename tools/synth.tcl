# ==============================================================================
# synth.tcl
# Synthesis of one level at the slow corner
# ==============================================================================

lassign $argv level out_dir
set sources [lrange $argv 2 end]
file mkdir $out_dir

set threads 4
if {[info exists env(THREADS)]} { set threads $env(THREADS) }
set_thread_count $threads

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

set kit     $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set stdcell $kit/sg13g2_stdcell
set sram    $kit/sg13g2_sram

set macros {RM_IHPSG13_1P_512x32_c2_bm_bist}
if {$level eq "fbc_top"} { lappend macros RM_IHPSG13_1P_256x32_c2_bm_bist }

# The first library sets the units, so the cells come before the macros.
read_liberty $stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}

# Without the technology LEF the estimate falls back on the library's wire
# load model, which more than doubles the area of a block this size.
read_lef -tech $stdcell/lef/sg13g2_tech.lef
read_lef $stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $sram/lef/$macro.lef
}

# Cells left to later steps: scan twins, hold delays, latches, bus drivers
set_dont_use {
  sg13g2_sdf*
  sg13g2_dlygate*
  sg13g2_dlh*
  sg13g2_dll*
  sg13g2_ebufn_*
  sg13g2_einvn_*
  sg13g2_lgcp_1
  sg13g2_sighold
  sg13g2_dfrbp_2
  sg13g2_antennanp
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# ------------------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------------------

# Sign-off pairs every RTL register with a flip-flop of the same value, so no
# register may be joined, dropped as constant or stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

if {$level eq "fbc_top"} {
  read_rtl -top fbc_top -blackbox fbc_part -ignore_assertions {*}$sources
} else {
  read_rtl -top $level -ignore_assertions {*}$sources
}

# Units stay modules for the counts, with logic optimised across their ports.
set_keep_hierarchy -all -across

read_sdc -read_dir /opt/signoff constraints/$level.func.sdc

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

synthesize -stages $out_dir/stages

report_results            > $out_dir/results.rpt
report_cell_usage         > $out_dir/cells.rpt
report_estimate           > $out_dir/estimate.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
report_memories           > $out_dir/memories.rpt
report_self_check         > $out_dir/self_check.rpt

write_netlist -flat -paths $out_dir/$level.v
write_register_record -flat $out_dir/registers.tsv

# ------------------------------------------------------------------------------
# Counts by unit
# ------------------------------------------------------------------------------

# Each instance under the level counts with everything below it. Sign-off's
# size limit leaves buffers and ties out, so the column "counted" does too.
set units {}
foreach cell [get_cells -hierarchical *] {
  set path [split [get_full_name $cell] /]
  set unit [expr {[llength $path] > 1 ? [lindex $path 0] : "(level)"}]
  set master [get_property $cell ref_name]
  if {[get_property $cell is_macro]} {
    dict incr units $unit,macros
    continue
  }
  dict incr units $unit,cells
  if {[string match sg13g2_df* $master]} {
    dict incr units $unit,flops
  }
  if {[get_property $cell is_buffer] || [string match sg13g2_tie* $master]} {
    dict incr units $unit,buffers
  }
  dict set units $unit,area \
    [expr {([dict exists $units $unit,area] ? [dict get $units $unit,area] : 0.0) \
           + [get_property $cell area]}]
}

proc field {units name key} {
  expr {[dict exists $units $name,$key] ? [dict get $units $name,$key] : 0}
}

set names [lsort -unique [lmap key [dict keys $units] { lindex [split $key ,] 0 }]]
set line "%-16s %8s %8s %8s %8s %7s %12s"
set report [open $out_dir/units.rpt w]
puts $report [format $line unit cells flops buffers counted macros area_um2]
set sums {0 0 0 0 0 0.0}
foreach name $names {
  set cells   [field $units $name cells]
  set flops   [field $units $name flops]
  set buffers [field $units $name buffers]
  set row [list $cells $flops $buffers [expr {$cells - $buffers}] \
               [field $units $name macros] [field $units $name area]]
  set sums [lmap sum $sums value $row { expr {$sum + $value} }]
  puts $report [format $line $name {*}[lreplace $row end end [format %.0f [lindex $row end]]]]
}
puts $report [format $line total {*}[lreplace $sums end end [format %.0f [lindex $sums end]]]]
close $report
