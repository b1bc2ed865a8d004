#!/bin/sh
# ==============================================================================
# empty_sram.sh
# The hand-off check fails on a partition layout with an empty SRAM
# ==============================================================================

# The bad input is a copy of the hand-off sets whose partition GDS keeps its
# three SRAM instances, but the SRAM cell holds no shapes.

name=empty_sram
handoff=${HANDOFF_DIR:-build/handoff}
out=build/checks/bad_inputs/$name
sram=RM_IHPSG13_1P_512x32_c2_bm_bist
. tests/handoff/bad_copy.sh

copy_sets
rm $out/fbc_part/fbc_part.gds
${PYTHON_EXE:-python3} - $handoff/fbc_part/fbc_part.gds $out/fbc_part/fbc_part.gds $sram <<'PY' || exit 1
import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
cell = layout.cell(sys.argv[3])
if cell is None:
    sys.exit(f"empty_sram: {sys.argv[1]} has no cell {sys.argv[3]}")
cell.prune_subcells()
cell.clear()
layout.write(sys.argv[2])
PY
reseal
expect_fault "fbc_part.gds: cell $sram is empty"
