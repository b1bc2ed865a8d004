#!/bin/sh
# ==============================================================================
# late_arc.sh
# The hand-off check fails on a model arc 20 ps off the flat timing
# ==============================================================================

# The bad input is a copy of the hand-off sets whose slow model of the top
# has the late rising clock to output of tx_i[0] 20 ps longer, twice the
# check's figure.

name=late_arc
handoff=${HANDOFF_DIR:-build/handoff}
out=build/checks/bad_inputs/$name
. tests/handoff/bad_copy.sh

copy_sets
own_copy fbc_top/fbc_top_slow.lib
python3 - $out/fbc_top/fbc_top_slow.lib <<'PY' || exit 1
import re
import sys

path = sys.argv[1]
text = open(path).read()
pin = text.index('pin("tx_i[0]") {')
late = text.index("timing_type : rising_edge;\n        cell_rise", pin)
start = text.index("values(", late)
end = text.index(");", start)
table = re.sub(r"-?\d+\.\d+(e-?\d+)?", lambda m: f"{float(m.group(0)) + 0.020:.5f}", text[start:end])
open(path, "w").write(text[:start] + table + text[end:])
PY
reseal
expect_fault "fbc_top_slow.lib: tx_i[0] late rise from core_clk"
