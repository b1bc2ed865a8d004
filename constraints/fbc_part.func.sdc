# ==============================================================================
# fbc_part.func.sdc
# Partition constraints, functional mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

set period 8.0

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late  -cell_delay -net_delay 1.05

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Functional mode: scan test off, so the reset synchronizer is live.
set_case_analysis 0 [get_ports test_mode]

# Functional mode: scan muxes select the functional data. The flow leaves
# scan_en free so that repair also sees the shift paths' hold.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

# The partition's views are written without drivers, since the timing model
# would otherwise count the driver into every arc.
if {![info exists ::env(SDC_NO_DRIVERS)]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# Every functional port meets a top register on the other side. The top's side
# is clock to output (0.45 ns), about 1 mm of buffered spine and channel wire
# (0.8 ns) and the port buffers (0.3 ns), so 30% of the period (2.4 ns) covers
# it with the skew across the boundary, and the partition keeps 70% for its
# own port register and wire.
set budget [expr {0.30 * $period}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set stream_in [get_ports {rx_* ref_* tdd_* cfg_req cfg_we cfg_addr* cfg_wdata* mbist_en mbist_req mbist_we mbist_addr* mbist_data mbist_clr}]
set_input_delay  {*}$outside -max $budget $stream_in
set_input_delay  {*}$outside -min 0.0     $stream_in

set stream_out [get_ports {err_* cfg_ack cfg_rdata* mbist_fail*}]
set_output_delay {*}$outside -max $budget $stream_out
set_output_delay {*}$outside -min 0.0     $stream_out

# ------------------------------------------------------------------------------
# Test ports
# ------------------------------------------------------------------------------

set test_in [get_ports {scan_in* scan_en}]
set_input_delay  {*}$outside -max $budget $test_in
set_input_delay  {*}$outside -min 0.0     $test_in

set_output_delay {*}$outside -max $budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0     [get_ports scan_out*]

# ------------------------------------------------------------------------------
# Reset
# ------------------------------------------------------------------------------

# rst_n is asynchronous and reaches only the two-stage synchronizer, so its
# path is bounded at 4 ns, half the core period, without regard to the clock,
# and it has no hold check.
set_max_delay 4.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
