#!/bin/sh
# ==============================================================================
# wide_channel.sh
# The region check fails on a channel wider than 40 um
# ==============================================================================

# The bad input is the placed top with u_part1 moved 10 um east, which widens
# the south channel to about 50 um. The final layouts are the good ones.

for name in PNR_RUN OWN_DIR OWN_PLACED_fbc_part OWN_PLACED_fbc_top OWN_FINAL_fbc_part OWN_FINAL_fbc_top; do
  eval value=\$$name
  if [ -z "$value" ]; then
    echo "wide_channel: $name is not set"
    exit 1
  fi
done

out=$OWN_DIR/tests/regions/wide_channel
rm -rf $out
mkdir -p $out
if [ ! -f $OWN_PLACED_fbc_top ]; then
  echo "wide_channel: $OWN_PLACED_fbc_top is missing"
  exit 1
fi
awk '/^ *- u_part1 fbc_part \+ FIXED \( [0-9]+ [0-9]+ \)/ { $7 += 10000; moved = 1 } { print }
     END { exit !moved }' $OWN_PLACED_fbc_top > $out/bad.def
if [ $? -ne 0 ]; then
  echo "wide_channel: no placed u_part1 in $OWN_PLACED_fbc_top"
  exit 1
fi

FLOW_LEVEL=fbc_part FLOORPLAN_DESIGN=$OWN_PLACED_fbc_part $PNR_RUN checks/floorplan_check.tcl > $out/fbc_part.log 2>&1
FLOW_LEVEL=fbc_top FLOORPLAN_DESIGN=$out/bad.def $PNR_RUN checks/floorplan_check.tcl > $out/fbc_top.log 2>&1
for level in fbc_part fbc_top; do
  eval final=\$OWN_FINAL_$level
  FLOW_LEVEL=$level FLOORPLAN_DESIGN=$final FLOORPLAN_ONLY=channel_cells \
    $PNR_RUN checks/floorplan_check.tcl > $out/$level.final.log 2>&1
done

python3 checks/regions.py $out > $out/verdict.log 2>&1
status=$?
cat $out/verdict.log
if [ $status -eq 0 ]; then
  echo "wide_channel: the check passed a wide channel"
  exit 1
fi
if ! grep -q "^u_part0 to u_part1 .*FAIL" $out/verdict.log; then
  echo "wide_channel: the check failed, but not on the channel of u_part1"
  exit 1
fi
echo "wide_channel: pass"
