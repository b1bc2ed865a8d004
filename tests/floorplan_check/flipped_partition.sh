#!/bin/sh
# ==============================================================================
# flipped_partition.sh
# The floorplan check fails on a flipped partition
# ==============================================================================

# The bad input is made at run time from the placed top: u_part1, placed MY
# (FN in DEF), is turned to R0 in place. PNR_RUN is the layout tool's command
# line, as make passes it.

good=build/fbc_top/4_place.def
out=build/fbc_top/tests
bad=$out/4_place_flipped.def

if [ -z "$PNR_RUN" ]; then
  echo "flipped_partition: PNR_RUN is not set"
  exit 1
fi
if [ ! -f "$good" ]; then
  echo "flipped_partition: $good is missing"
  exit 1
fi
mkdir -p $out

sed 's/^\( *- u_part1 fbc_part + FIXED ( [0-9]* [0-9]* )\) FN ;/\1 N ;/' $good > $bad
if cmp -s $good $bad; then
  echo "flipped_partition: no u_part1 placed FN in $good"
  exit 1
fi

FLOW_LEVEL=fbc_top FLOORPLAN_DESIGN=$good $PNR_RUN checks/floorplan_check.tcl > $out/good.log 2>&1
FLOW_LEVEL=fbc_top FLOORPLAN_DESIGN=$bad  $PNR_RUN checks/floorplan_check.tcl > $out/flipped.log 2>&1
flipped_status=$?

if grep -q "orientation .*FAIL" $out/good.log; then
  echo "flipped_partition: the placed top itself has an orientation fault"
  exit 1
fi
if [ $flipped_status -eq 0 ]; then
  echo "flipped_partition: the check passed the flipped partition"
  exit 1
fi
if ! grep -q "orientation .*FAIL u_part1 R0" $out/flipped.log; then
  echo "flipped_partition: the check failed, but not on u_part1's orientation"
  exit 1
fi
grep "FAIL" $out/flipped.log
echo "flipped_partition: pass"
