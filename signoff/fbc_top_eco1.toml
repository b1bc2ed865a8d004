# ==============================================================================
# fbc_top_eco1.toml
# Sign-off configuration of the top after ECO 1
# ==============================================================================

# The top of release 1.1: the routed top of release 1.0 with the functional
# ECO 1 applied, against the patched RTL and bench.
include = "signoff/fbc_top.limits.toml"
design  = "eco/eco1/design.json"

# The partition's views; -D part_views=DIR points an early run at others.
[vars]
part_views = "build/fbc_part/views"

[files]
synth = "build/eco1/synth/fbc_top.v"
def   = "build/fbc_top_eco1/7_final.def"
gds   = "build/fbc_top_eco1/7_final.gds"

# ------------------------------------------------------------------------------
# Frozen release 1.0 layout
# ------------------------------------------------------------------------------

# The released top is the start. Outline, pins, ports and every released
# cell's place stay, and so does the clock tree but for the new registers and
# the copies of three leaf buffers that clock them: the tree builder had
# filled its leaves to the fanout limit of 8, so each copy stands beside its
# leaf on the same parent net. The gates that fed only the changed read data
# registers' old inputs are swept; the ECO stage's report
# (build/fbc_top_eco1/reports/eco_patch.rpt) lists the same 63 names.
[frozen]
start  = "build/fbc_top/7_final.def"
keep   = ["outline", "pins", "ports", "placement", "clock_tree"]
reason = "ECO 1 adds TX_SAT and REVISION: the new registers and the leaf buffer copies that clock them join the clock tree, and the gates that fed only the replaced inputs of the read data registers are swept"
except = [
  "u_gain.stage2_sat*", "u_cfg_master.tx_sat_flags*", "clkbuf_leaf_*__eco1",
  "rebuffer1098", "rebuffer1535", "rebuffer1536", "rebuffer1660",
  "rebuffer1661", "rebuffer2740", "u_cfg_master._1185_", "u_cfg_master._1186_",
  "u_cfg_master._1187_", "u_cfg_master._1188_", "u_cfg_master._1189_", "u_cfg_master._1190_",
  "u_cfg_master._1191_", "u_cfg_master._1192_", "u_cfg_master._1193_", "u_cfg_master._1194_",
  "u_cfg_master._1195_", "u_cfg_master._1196_", "u_cfg_master._1223_", "u_cfg_master._1224_",
  "u_cfg_master._1225_", "u_cfg_master._1264_", "u_cfg_master._1265_", "u_cfg_master._1266_",
  "u_cfg_master._1267_", "u_cfg_master._1268_", "u_cfg_master._1269_", "u_cfg_master._1270_",
  "u_cfg_master._1271_", "u_cfg_master._1272_", "u_cfg_master._1274_", "u_cfg_master._1275_",
  "u_cfg_master._1276_", "u_cfg_master._1277_", "u_cfg_master._1278_", "u_cfg_master._1279_",
  "u_cfg_master._1280_", "u_cfg_master._1281_", "u_cfg_master._1282_", "u_cfg_master._1283_",
  "u_cfg_master._1284_", "u_cfg_master._1285_", "u_cfg_master._1286_", "u_cfg_master._1289_",
  "u_cfg_master._1290_", "u_cfg_master._1291_", "u_cfg_master._1292_", "u_cfg_master._1293_",
  "u_cfg_master._1294_", "u_cfg_master._1295_", "u_cfg_master._1296_", "u_cfg_master._1297_",
  "u_cfg_master._1298_", "u_cfg_master._1299_", "u_cfg_master._1300_", "u_cfg_master._1301_",
  "u_cfg_master._1302_", "u_cfg_master._1303_", "u_cfg_master._1304_", "u_cfg_master._1305_",
  "u_cfg_master._1306_", "u_cfg_master._1307_", "u_cfg_master._1308_",
]

# ------------------------------------------------------------------------------
# Targets of the ECO
# ------------------------------------------------------------------------------

# Set from the patch before the sign-off runs: no released cell moves; the
# cone report copies 284 gates and 8 registers and the clock needs at most 4
# leaf copies, with 10% more for the repair's buffers; the patch's cells have
# 532 nets on their pins, and the router reroutes up to about half as many
# again around them.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 330

[[goal]]
figure = "cells_removed"
max = 63

[[goal]]
figure = "nets_rerouted"
max = 900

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
gds  = "build/fbc_part/7_final.gds"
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
scheme = "qualified"
from = ["u_reg_port.command_we", "u_reg_port.command_addr", "u_reg_port.command_wdata"]
reason = "command registers, held for the whole access and taken into the core only while the synchronized request level is high"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.core_rdata"]
reason = "read data, held while the acknowledge level is high and taken on the register clock only once the synchronized acknowledge is seen"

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
# writes them to build/fbc_top/power_taps.txt, and they follow the die of
# 2,204.64 x 2,358.72 um.
[power]
mode = "func"

[power.sources]
VDD = [["TopMetal2",   45.00,   45.48], ["TopMetal2", 1092.82,   45.48], ["TopMetal2", 2159.64,   45.48],
       ["TopMetal2",   45.00, 2313.24], ["TopMetal2", 1092.82, 2313.24], ["TopMetal2", 2159.64, 2313.24]]
VSS = [["TopMetal2",   14.00,   14.48], ["TopMetal2", 1111.82,   14.48], ["TopMetal2", 2190.64,   14.48],
       ["TopMetal2",   14.00, 2344.24], ["TopMetal2", 1111.82, 2344.24], ["TopMetal2", 2190.64, 2344.24]]
