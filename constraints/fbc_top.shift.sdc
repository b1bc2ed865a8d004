# ==============================================================================
# fbc_top.shift.sdc
# Top constraints, scan shift mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

set core_period 8.0
set test_period 40.0

create_clock -name core_clk -period $core_period [get_ports core_clk]

# Group g's gate passes the core_clk pulse of phase g, so the shift edges of
# the five groups fall 8 ns apart within each 40 ns rotation.
set group 0
foreach {clock gate} {
  tclk_top u_tcc?u_gate_top?u_icg
  tclk_p0  u_tcc?u_gate_p0?u_icg
  tclk_p1  u_tcc?u_gate_p1?u_icg
  tclk_p2  u_tcc?u_gate_p2?u_icg
  tclk_p3  u_tcc?u_gate_p3?u_icg
} {
  set rise [expr {1 + 2 * $group}]
  create_generated_clock -name $clock -source [get_ports core_clk] \
    -edges [list $rise [expr {$rise + 1}] [expr {$rise + 10}]] [get_pins $gate/GCLK]
  incr group
}

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late  -cell_delay -net_delay 1.05

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Shift: the gates follow the pattern, the register domain moves to tclk_top
# through its mux, and the synchronized resets are held released.
set_case_analysis 1 [get_ports test_mode]

# Shift: memory BIST is off. The value is held at the output of the mode
# synchronizer, so that the port's own path into it stays a timed crossing.
set_case_analysis 0 [get_pins u_mbist?u_mode_sync?stage2*/Q]

# Shift: every scan mux selects the chain.
set_case_analysis 1 [get_ports scan_en]

# The scan flops take their enable from the test clock controller's register,
# which the port's value does not pass, so its output is held too.
set_case_analysis 1 [get_pins u_tcc?scan_en_q*/Q]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set top_outside  [at_mean_arrival tclk_top]

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# Bits 2g and 2g+1 of scan_in and scan_out belong to stagger group g. Each
# gets 30% of the shift period outside, on its group's clock.
set scan_budget [expr {0.30 * $test_period}]
set group 0
foreach clock {tclk_top tclk_p0 tclk_p1 tclk_p2 tclk_p3} {
  set outside [at_mean_arrival $clock]
  set bits [list [expr {2 * $group}] [expr {2 * $group + 1}]]
  set chain_in  [get_ports [lmap bit $bits { string cat scan_in\[$bit\] }]]
  set chain_out [get_ports [lmap bit $bits { string cat scan_out\[$bit\] }]]
  set_input_delay  {*}$outside -max $scan_budget $chain_in
  set_input_delay  {*}$outside -min 0.0          $chain_in
  set_output_delay {*}$outside -max $scan_budget $chain_out
  set_output_delay {*}$outside -min 0.0          $chain_out
  incr group
}

set_output_delay {*}$core_outside -max [expr {0.30 * $core_period}] [get_ports test_phase0]
set_output_delay {*}$core_outside -min 0.0 [get_ports test_phase0]

# ------------------------------------------------------------------------------
# RX and TX streams
# ------------------------------------------------------------------------------

# The port registers belong to stagger group 0 in test mode.
set rx_ports [get_ports rx_*]
set_input_delay  {*}$top_outside -max 3.6 $rx_ports
set_input_delay  {*}$top_outside -min 0.0 $rx_ports

set tx_ports [get_ports tx_*]
set_output_delay {*}$top_outside -max 4.0 $tx_ports
set_output_delay {*}$top_outside -min 0.0 $tx_ports

# ------------------------------------------------------------------------------
# Register port
# ------------------------------------------------------------------------------

# The register domain runs on tclk_top in test mode.
set reg_in [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay  {*}$top_outside -max 20.0 $reg_in
set_input_delay  {*}$top_outside -min 0.0  $reg_in

set reg_out [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$top_outside -max 20.0 $reg_out
set_output_delay {*}$top_outside -min 0.0  $reg_out

# ------------------------------------------------------------------------------
# Memory BIST ports
# ------------------------------------------------------------------------------

set mbist_out [get_ports {mbist_done mbist_fail}]
set_output_delay {*}$top_outside -max [expr {0.30 * $test_period}] $mbist_out
set_output_delay {*}$top_outside -min 0.0 $mbist_out

# mbist_mode and mbist_start are asynchronous and each is taken by a
# two-stage synchronizer on core_clk, so their paths are bounded at one core
# period and have no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {mbist_mode mbist_start}]
set_false_path -hold -from [get_ports {mbist_mode mbist_start}]

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# Both resets are asynchronous. core_rst_n reaches the three-stage core
# synchronizer, the phase counter and the partitions' rst_n pins, reg_rst_n
# the register domain's synchronizer. Each path is bounded at one core period
# without regard to the clock, and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]

# Each partition synchronizes rst_n on its own clock, so its pin takes the
# same bound as a plain asynchronous endpoint.
set_max_delay $core_period -ignore_clock_latency -to [get_pins u_part*/rst_n]
set_false_path -hold -to [get_pins u_part*/rst_n]
