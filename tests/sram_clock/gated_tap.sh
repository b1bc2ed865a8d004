#!/bin/sh
# ==============================================================================
# gated_tap.sh
# The SRAM clock check fails on a tap below a functional gate
# ==============================================================================

# The good input is the clock-gated partition's final DEF. The bad input is a
# copy in which the delay SRAM's tap buffer takes its input from the output
# of the first functional clock gate, as the unrestricted tap search could
# choose.

out=${1:-}
layout=${2:-}
if [ -z "$out" ] || [ -z "$layout" ]; then
  echo "gated_tap: give the output folder and the partition's DEF"
  exit 1
fi
if [ ! -f "$layout" ]; then
  echo "gated_tap: $layout is missing"
  exit 1
fi
mkdir -p $out

status=0
python3 checks/sram_clock_check.py $layout > $out/good.log 2>&1
if [ $? -ne 0 ]; then
  echo "gated_tap: the check failed the good layout"
  tail -3 $out/good.log
  status=1
fi

python3 - "$layout" "$out/gated_tap.def" <<'PYTHON' || exit 1
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
head, nets, tail = re.split(r"(?m)^(?=NETS \d+ ;|END NETS)", text, maxsplit=2)[0:3]

# The tap's input pin and the first net that a clock gate's GCLK drives
tap = "u_delay_ram_u_macro_clock_tap"
statements = nets.split(";")
gated = None
for index, statement in enumerate(statements):
    if re.search(r"\(\s*\S*u_cg_\S*\s+GCLK\s*\)", statement):
        gated = index
        break
if gated is None:
    sys.exit("gated_tap: the layout has no functional clock gate")
moved = 0
for index, statement in enumerate(statements):
    pattern = r"\(\s*" + tap + r"\s+A\s*\)"
    if re.search(pattern, statement):
        statements[index] = re.sub(pattern, "", statement)
        moved += 1
if moved != 1:
    sys.exit(f"gated_tap: {tap}/A found on {moved} nets")
statements[gated] = re.sub(r"(\(\s*\S+\s+GCLK\s*\))", r"\1 ( " + tap + " A )", statements[gated], count=1)
open(target, "w").write(head + ";".join(statements) + tail)
PYTHON

python3 checks/sram_clock_check.py $out/gated_tap.def > $out/gated_tap.log 2>&1
if [ $? -eq 0 ]; then
  echo "gated_tap: the check passed a tap below a functional gate"
  status=1
else
  grep "FAIL, reached through" $out/gated_tap.log | head -2
fi

if [ $status -eq 0 ]; then
  echo "gated_tap: PASS"
fi
exit $status
