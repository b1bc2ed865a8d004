# ==============================================================================
# fbc_part_eco3.toml
# Sign-off configuration of the partition after ECO 3
# ==============================================================================

# The partition of release 1.4: the ECO 2 partition with STATUS.ERR_SAT made
# from its spare cells by new wiring alone, against the patched RTL.
include = "signoff/fbc_part.limits.toml"
design  = "eco/eco3/design_part.json"

[files]
synth = "build/eco3/part/synth/fbc_part.v"
def   = "build/fbc_part_eco3/7_final.def"
gds   = "build/fbc_part_eco3/7_final.gds"

# ------------------------------------------------------------------------------
# Frozen ECO 2 layout
# ------------------------------------------------------------------------------

# Every cell, fill and decoupling cell included, stays as placed, so the fix
# changes only wires and vias. The command holds the layers that "layers"
# names, so the list names every routing and via layer outside the fix's
# mask set, Metal1 to Metal5 with Via1 to Via4 (run record on ECO 3). The
# fix routed its nets on Metal1 to Metal3 alone; Via3 to Metal5 change only
# where the router took away old wiring of the nets that it rebuilt. The flag's flop
# is a spare that now takes the clock from the last branch net above the
# leaf buffers, whose leaf nets all hold the fanout limit of 8.
[frozen]
start  = "build/fbc_part_eco2/7_final.def"
keep   = ["base_layers", "placement", "outline", "pins", "ports", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "ECO 3 rewires placed spare cells of ECO 2 into STATUS.ERR_SAT; no cell is added, removed, moved or resized, and only the routing layers that the fix's nets use change"
except = ["spare_c03_sdfrbpq_0"]

# ------------------------------------------------------------------------------
# Targets of the ECO
# ------------------------------------------------------------------------------

# Set from the fix plan (eco/eco3/fix_fbc_part.tsv) before the first sign-off
# run of this configuration. Its rows touch 41 nets: 15 new nets of the fix,
# 14 existing nets that gain or lose a pin, 12 tie nets of the used spares,
# and it releases 4 neighbouring nets whose Metal2 covers a spare's pin, so
# 45 nets are routed again. One net (the old read data input of
# cfg_rdata[5]) loses its last load and is removed with its wires, so at most
# 46 nets change.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 46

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
