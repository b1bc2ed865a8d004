# ==============================================================================
# fbc_part_cg.toml
# Sign-off configuration of the clock-gated partition
# ==============================================================================

include = "signoff/fbc_part.limits.toml"
# The partition of release 2.0: release 1.4's function with functional
# clock gates, built again from synthesis.
design  = "cg/design_part.json"

[files]
synth = "build/cg/part/synth/fbc_part.v"
def   = "build/fbc_part_cg/7_final.def"
gds   = "build/fbc_part_cg/7_final.gds"

# ------------------------------------------------------------------------------
# Power goal
# ------------------------------------------------------------------------------

# Sign-off's functional power of release 1.4's partition was 33.335 mW
# (run 94). The derivative's goal is 10% under it, rounded down.
[[goal]]
figure = "power_mw"
max = 30.0

# ------------------------------------------------------------------------------
# Directed runs beside the locked bench
# ------------------------------------------------------------------------------

# The locked bench misses mutants of the derivative's draw that can change
# an output. These runs catch them: a March C- run with a stuck bit planted
# in one macro, whose fail flag must rise with done and not before;
# schedule reads at register clocks slower than 20 MHz while the timer waits
# for the frame mark; each partition's error holding its value between
# strobes; and a coefficient word pattern around a planted stuck bit, which
# must show in that word alone. The survivors left cannot change an output
# or need a setting written within a few cycles of a swap (run record on
# release 2.0, section 4). Extra runs count for the bench's checks, but not
# at a release.
# As the locked bench does here, the runs name the top's own RTL, which
# stands around the partition.
[[extra_bench]]
top = "fbc_extra_tb"
files = ["build/cg/src/rtl/fbc_sram_256x32.sv",
         "build/cg/src/rtl/fbc_rx_port.sv",
         "build/cg/src/rtl/fbc_gain.sv",
         "build/cg/src/rtl/fbc_timer.sv",
         "build/cg/src/rtl/fbc_reg_port.sv",
         "build/cg/src/rtl/fbc_cfg_master.sv",
         "build/cg/src/rtl/fbc_mbist_ctrl.sv",
         "build/cg/src/rtl/fbc_sched_ram.sv",
         "build/cg/src/rtl/fbc_test_clock.sv",
         "build/cg/src/rtl/fbc_top.sv",
         "tests/bench/fbc_extra_tb.sv"]
defines = ["FBC_PARTITION_PORTS"]
plusargs = ["+test=mbist", "+test=timer", "+test=error_hold", "+test=coef_map"]

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/fbc_part.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fbc_part.shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/fbc_part.capture.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/fbc_part.mbist.sdc"]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# Every functional port meets a top register across the boundary. The top's
# side takes clock to output, up to 1 mm of buffered spine and channel wire
# and the port buffers, about 1.6 ns at 8 ns, so 30% of the period lies
# outside the partition on each side and 70% inside.
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = "rx_*"
input_pct = [0.0, 30.0]

[[timing.port]]
name = "ref_*"
input_pct = [0.0, 30.0]

[[timing.port]]
name = "tdd_*"
input_pct = [0.0, 30.0]

[[timing.port]]
name = "cfg_*"
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = "mbist_*"
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = "err_*"
output_pct = [0.0, 30.0]

[[timing.port]]
name = "scan_*"
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# The schedule SRAM stands only in the top's RTL, which the partition's bench
# runs around it.
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "asynchronous reset from the top, released through the two-stage synchronizer on clk; in test mode the synchronizer's output is held released"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and their chains are added after synthesis; the RTL ties scan_out low"
