# ==============================================================================
# fbc_top.mbist.sdc
# Top constraints, memory BIST mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

set core_period 8.0
set reg_period  50.0

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name reg_clk  -period $reg_period  [get_ports reg_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late  -cell_delay -net_delay 1.05

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Memory BIST runs with scan test off: the group gates stay open, the register
# domain runs on reg_clk, the synchronized resets are live and the scan muxes
# select the functional data.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The scan flops take their enable from the test clock controller's register,
# which the port's value does not pass, so its output is held too.
set_case_analysis 0 [get_pins u_tcc?scan_en_q*/Q]

# Memory BIST mode: the controller drives mbist_en to every collar. The
# value is held at the output of the mode synchronizer, so that the port's
# own path into it stays a timed crossing.
set_case_analysis 1 [get_pins u_mbist?u_mode_sync?stage2*/Q]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside  [at_mean_arrival reg_clk]

# ------------------------------------------------------------------------------
# RX and TX streams
# ------------------------------------------------------------------------------

set rx_ports [get_ports rx_*]
set_input_delay  {*}$core_outside -max 3.6 $rx_ports
set_input_delay  {*}$core_outside -min 0.0 $rx_ports

set tx_ports [get_ports tx_*]
set_output_delay {*}$core_outside -max 4.0 $tx_ports
set_output_delay {*}$core_outside -min 0.0 $tx_ports

# ------------------------------------------------------------------------------
# Register port
# ------------------------------------------------------------------------------

set reg_in [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay  {*}$reg_outside -max 20.0 $reg_in
set_input_delay  {*}$reg_outside -min 0.0  $reg_in

set reg_out [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$reg_outside -max 20.0 $reg_out
set_output_delay {*}$reg_outside -min 0.0  $reg_out

# The register port reaches the core only through the level handshake, whose
# two-stage synchronizers give the command and read data registers at least
# two cycles of the capturing clock to settle. Each direction is bounded at
# one core period without regard to clock latency, and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]

# The acknowledge level and the read data return to reg_clk alike.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# ------------------------------------------------------------------------------
# Test and memory BIST ports
# ------------------------------------------------------------------------------

# Test ports get 30% of the period outside, as the partition ports do.
set test_budget [expr {0.30 * $core_period}]

set test_in [get_ports {scan_in* scan_en}]
set_input_delay  {*}$core_outside -max $test_budget $test_in
set_input_delay  {*}$core_outside -min 0.0          $test_in

set test_out [get_ports {scan_out* test_phase0 mbist_done mbist_fail}]
set_output_delay {*}$core_outside -max $test_budget $test_out
set_output_delay {*}$core_outside -min 0.0          $test_out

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
