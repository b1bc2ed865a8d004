#!/bin/sh
# ==============================================================================
# via_removed.sh
# The grid comparison fails when one grid via is gone
# ==============================================================================

# The good input is the ECO 2 partition against the released partition. The
# bad inputs are copies of the ECO 2 DEF with one grid via removed (the first
# Via4 array of VSS over a Metal5 stripe), and with one VDD via moved by one
# database unit, which must fail as a removal and an addition.

out=${1:-}
if [ -z "$out" ]; then
  echo "via_removed: give the output folder"
  exit 1
fi
mkdir -p $out
released=build/fbc_part/7_final.def
eco=build/fbc_part_eco2/7_final.def
for file in $released $eco; do
  if [ ! -f $file ]; then
    echo "via_removed: $file is missing"
    exit 1
  fi
done

status=0
python3 checks/grid_compare.py fbc_part $released $eco > $out/good.log 2>&1
if [ $? -ne 0 ]; then
  echo "via_removed: the check failed the ECO 2 partition"
  tail -3 $out/good.log
  status=1
fi

# One Via4 array of VSS left out
awk '/^    - VSS \( PIN /{vss=1} vss && !done && /^      NEW Metal4 0 \+ SHAPE STRIPE \( [0-9]+ [0-9]+ \) via4_5_[0-9_]+$/ {done=1; next} {print}' \
  $eco > $out/via_removed.def
if cmp -s $eco $out/via_removed.def; then
  echo "via_removed: no VSS Via4 line found to remove"
  exit 1
fi
python3 checks/grid_compare.py fbc_part $released $out/via_removed.def > $out/via_removed.log 2>&1
if [ $? -eq 0 ]; then
  echo "via_removed: the check passed a grid with one via removed"
  status=1
elif ! grep -q "^grid fbc_part: FAIL: 1 grid shapes removed or altered$" $out/via_removed.log; then
  echo "via_removed: the check failed, but not on the one removed via"
  tail -3 $out/via_removed.log
  status=1
else
  grep "removed:" $out/via_removed.log
fi

# One VDD via moved by one unit in x
awk '/^    - VDD \( PIN /{vdd=1} vdd && !done && /^      NEW Metal4 0 \+ SHAPE STRIPE \( [0-9]+ [0-9]+ \) via4_5_[0-9_]+$/ {done=1; $8=$8+1; print "      " $0; next} {print}' \
  $eco > $out/via_moved.def
python3 checks/grid_compare.py fbc_part $released $out/via_moved.def > $out/via_moved.log 2>&1
if [ $? -eq 0 ]; then
  echo "via_removed: the check passed a grid with one via moved"
  status=1
elif ! grep -q "^grid fbc_part: FAIL: 1 grid shapes removed or altered; 1 grid shapes added$" $out/via_moved.log; then
  echo "via_removed: the check failed the moved via, but not as one removed and one added"
  tail -3 $out/via_moved.log
  status=1
fi

if [ $status -eq 0 ]; then
  echo "via_removed: pass"
fi
exit $status
