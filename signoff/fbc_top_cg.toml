# ==============================================================================
# fbc_top_cg.toml
# Sign-off configuration of the clock-gated top
# ==============================================================================

include = "signoff/fbc_top.limits.toml"
# The top of release 2.1 over the release 2.0 partition: release 1.4's
# function with functional clock gates and the mends of release 2.1, built
# again from synthesis.
design  = "cg/design_top.json"

# The partition's views; -D part_views=DIR points an early run at others.
[vars]
part_views = "build/fbc_part_cg/views"

[files]
synth = "build/cg/top/synth/fbc_top.v"
def   = "build/fbc_top_cg/7_final.def"
gds   = "build/fbc_top_cg/7_final.gds"

# ------------------------------------------------------------------------------
# Power goal
# ------------------------------------------------------------------------------

# The top's figure holds the four partitions, so it is the chip's. Release
# 1.4 read 152.187 mW (run 98); the derivative's goal is 10% under it.
[[goal]]
figure = "power_mw"
max = 137.0

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/fbc_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fbc_top.shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/fbc_top.capture.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/fbc_top.mbist.sdc"]

# ------------------------------------------------------------------------------
# Port budgets in shift mode
# ------------------------------------------------------------------------------

# The specification's budgets of the stream and register ports cover every
# mode but shift. The port registers move to tclk_top in test mode, and shift
# keeps the same budgets on that clock.
[[timing.port]]
name = "rx_*"
input_ns = [0.0, 3.6]
modes = ["shift"]

[[timing.port]]
name = "tx_*"
output_ns = [0.0, 4.0]
modes = ["shift"]

[[timing.port]]
name = "reg_*"
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
modes = ["shift"]

# ------------------------------------------------------------------------------
# Test port budgets
# ------------------------------------------------------------------------------

# Test and BIST outputs get 30% of their clock's period outside, as the
# partition's ports do. Scan ports are on their stagger group's clock in
# shift and capture, and on core_clk otherwise.
[[timing.port]]
name = "scan_*"
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = "test_phase0"
output_pct = [0.0, 30.0]

[[timing.port]]
name = "mbist_done"
output_pct = [0.0, 30.0]

[[timing.port]]
name = "mbist_fail"
output_pct = [0.0, 30.0]

# ------------------------------------------------------------------------------
# Macros and the partition
# ------------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "fbc_part"
lef  = "$part_views/fbc_part.lef"
gds  = "build/fbc_part_cg/7_final.gds"
lib  = { slow = "$part_views/fbc_part_slow.lib", typical = "$part_views/fbc_part_typ.lib", fast = "$part_views/fbc_part_fast.lib" }

# ------------------------------------------------------------------------------
# Crossings and asynchronous inputs
# ------------------------------------------------------------------------------

# The entries of the test modes and those with a destination come first,
# because the first entry that matches a crossing takes it.
[[crossing]]
scheme = "other"
from = ["core_rst_n", "reg_rst_n"]
modes = ["shift", "capture"]
reason = "test_mode holds the synchronized resets released and the scan chains run through the synchronizers' last stages, so the tester holds both resets released while it shifts and captures"

[[crossing]]
scheme = "other"
from = ["mbist_mode", "mbist_start"]
modes = ["capture"]
reason = "capture leaves the scan enable free, so the scan mux ahead of each synchronizer's second stage stays open to the chain; the enable is low at every capture pulse, and the two-stage structure is verified in the other modes"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_tcc.*"]
reason = "the test clock controller is reset by core_rst_n directly, so that it runs while test_mode holds the synchronized reset released; its one-hot counter returns to a single phase within five cycles, and the tester waits one idle rotation after the release"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_part*.rst_n"]
reason = "each partition takes rst_n into its own two-stage synchronizer on its group clock, which the partition's own reset entry verifies"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
reason = "asynchronous core reset, released through the three-stage core synchronizer"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
reason = "asynchronous register port reset, released through the two-stage synchronizer on the register clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request_level"]
reason = "request level of the register port, taken into the core by a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.ack_level"]
reason = "acknowledge level of the core side, taken back to the register clock by a two-stage synchronizer that resets to busy"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.reg_tick"]
reason = "register clock toggle, taken into the core by a two-stage synchronizer, by which the core side counts register clock edges after a core reset"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.command_we", "u_reg_port.command_addr", "u_reg_port.command_wdata"]
reason = "command registers, held for the whole access and taken into the core only while the synchronized request level is high"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.core_rdata"]
reason = "read data, held while the acknowledge level is high and taken on the register clock only once the synchronized acknowledge is seen; after a core reset it is not loaded until the core side has seen two register clock edges, by which time an acknowledge that the register side sampled before the reset has been taken"

[[crossing]]
scheme = "synchroniser"
from = ["mbist_mode"]
reason = "memory BIST mode from the tester, static within a mode and taken by a two-stage synchronizer on core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["mbist_start"]
reason = "memory BIST start from the tester, taken by a two-stage synchronizer on core_clk and acted on at its rising edge"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold = { scan_en = 0, "sg13g2_sdfrbpq_1/SCE" = 0, "sg13g2_sdfrbpq_2/SCE" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and their chains are added after synthesis; the RTL ties the top's scan_out bits low. The flops take their scan enable from the test clock controller's register, not from the port, so it is held at every scan flop"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# Six taps a rail on TopMetal2, three on each of the north and south edges,
# over the west ring side, the channel strap of the rail and the east ring
# side, at the centres of the ring's TopMetal2 sides. The power grid stage
# writes them to build/cg/top/power_taps.txt, and they follow the
# derivative's die of 2,175.84 x 2,328.48 um.
[power]
mode = "func"

[power.sources]
VDD = [["TopMetal2",   45.00,   45.48], ["TopMetal2", 1078.42,   45.48], ["TopMetal2", 2130.84,   45.48],
       ["TopMetal2",   45.00, 2283.00], ["TopMetal2", 1078.42, 2283.00], ["TopMetal2", 2130.84, 2283.00]]
VSS = [["TopMetal2",   14.00,   14.48], ["TopMetal2", 1097.42,   14.48], ["TopMetal2", 2161.84,   14.48],
       ["TopMetal2",   14.00, 2314.00], ["TopMetal2", 1097.42, 2314.00], ["TopMetal2", 2161.84, 2314.00]]
