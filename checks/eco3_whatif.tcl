# ==============================================================================
# eco3_whatif.tcl
# Later fixes of two ECO 3 findings, estimated
# ==============================================================================

source flow/common/kit.tcl
source flow/$level.cfg.tcl

# Slow corner, functional mode, the routed wires
set ::env(SIGNOFF_MODE) func
read_corners slow
read_db $::env(WHATIF_DB)
set ::clock_tree_built 1
read_constraints $flow_sdc
set_propagated_clock [all_clocks]
read_spef $::env(WHATIF_SPEF)

set out [open $::env(WHATIF_OUT) w]
puts $out "case\tfigure\tvalue"

proc latency {pin} {
  with_output_to_variable text {report_arrival -digits 6 $pin}
  set found [regexp -inline {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text]
  if {![llength $found]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  set clock [get_clocks [lindex $found 1]]
  set edge [sta::time_sta_ui [lindex [$clock waveform] 0]]
  return [expr {([lindex $found 2] + [lindex $found 3]) / 2.0 - $edge}]
}

# ------------------------------------------------------------------------------
# Partition: the flag flop behind its own leaf buffer
# ------------------------------------------------------------------------------

# The spare buf_2 of cluster c03, 22 um from the flop, takes the place of the
# leaf buffer that the flop lacks. Its new output net has no extracted wire.
proc flop_latencies {out case} {
  set low ""
  set high ""
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      continue
    }
    if {[regexp {^spare_} [get_full_name $pin]] && [get_full_name $pin] ne "spare_c03_sdfrbpq_0/CLK"} {
      continue
    }
    set value [latency $pin]
    if {$low eq "" || $value < $low} { set low $value }
    if {$high eq "" || $value > $high} { set high $value }
  }
  puts $out [format "%s\tflag_latency_ns\t%.4f" $case [latency [get_pins spare_c03_sdfrbpq_0/CLK]]]
  puts $out [format "%s\tlatency_min_ns\t%.4f" $case $low]
  puts $out [format "%s\tlatency_max_ns\t%.4f" $case $high]
  puts $out [format "%s\tworst_setup_ns\t%.4f" $case [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  puts $out [format "%s\tflag_d_setup_ns\t%.4f" $case [get_property [get_pins spare_c03_sdfrbpq_0/D] slack_max]]
}

if {$level eq "fbc_part"} {
  flop_latencies $out released
  disconnect_pin clknet_6_31__f_clk spare_c03_sdfrbpq_0/CLK
  disconnect_pin spare_c03_tie1 spare_c03_buf_0/A
  connect_pin clknet_6_31__f_clk spare_c03_buf_0/A
  make_net eco3_flag_clk
  connect_pin eco3_flag_clk spare_c03_buf_0/X
  connect_pin eco3_flag_clk spare_c03_sdfrbpq_0/CLK
  flop_latencies $out flag_leaf_buffer
}

# ------------------------------------------------------------------------------
# Top: the page decode's nor4 at twice the drive
# ------------------------------------------------------------------------------

proc page_figures {out case} {
  set driver [get_pins _1145_/Y]
  puts $out [format "%s\tpage_slew_ns\t%.4f" $case [get_property $driver slew_max]]
  puts $out [format "%s\tpage_setup_ns\t%.4f" $case [get_property $driver slack_max]]
  puts $out [format "%s\tworst_setup_ns\t%.4f" $case [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  foreach bit {9 14} {
    set pin [get_pins "u_cfg_master.access_rdata\\\[$bit\\\]\$_DFFE_PP0P_/D"]
    puts $out [format "%s\trdata%d_setup_ns\t%.4f" $case $bit [get_property $pin slack_max]]
  }
}

if {$level eq "fbc_top"} {
  page_figures $out released
  replace_cell _1145_ sg13g2_nor4_2
  page_figures $out page_nor4_2
}

close $out
puts "eco3 what-if: $level, figures in $::env(WHATIF_OUT)"
