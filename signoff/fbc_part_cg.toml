# ==============================================================================
# fbc_part_cg.toml
# Sign-off configuration of the clock-gated partition
# ==============================================================================

include = "signoff/fbc_part.limits.toml"
# The partition of releases 2.0 and 2.1: release 1.4's function with
# functional clock gates, built again from synthesis. Its bench holds the
# top's RTL, so it changes with the top's mends of release 2.1.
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
