#!/bin/sh
# ==============================================================================
# heavy_partitions.sh
# The drop check fails on partitions drawing 150 mW each
# ==============================================================================

# The bad input is a partition result of 150 mW in scan shift, with no drop
# of its own, so the top's grid alone must exceed its share.

for name in PNR_RUN OWN_DIR OWN_TOP OWN_VIEWS OWN_TAPS; do
  eval value=\$$name
  if [ -z "$value" ]; then
    echo "heavy_partitions: $name is not set"
    exit 1
  fi
done

out=$OWN_DIR/tests/ir_drop
rm -rf $out
mkdir -p $out
printf '0.150\t0.0\t0.0\t0.3\n' > $out/fbc_part_shift.tsv

FLOW_LEVEL=fbc_top OWN_WORKLOAD=shift OWN_DESIGN=$OWN_TOP OWN_VIEWS=$OWN_VIEWS OWN_TAPS=$OWN_TAPS \
  OWN_OUT=$out $PNR_RUN checks/ir_drop.tcl > $out/bad.log 2>&1
status=$?
grep "^ir drop:\|^VDD\|^VSS" $out/bad.log
if [ $status -eq 0 ]; then
  echo "heavy_partitions: the check passed partitions of 150 mW"
  exit 1
fi
if ! grep -q "^ir drop: shift FAIL" $out/bad.log; then
  echo "heavy_partitions: the check failed, but gave no verdict"
  exit 1
fi
echo "heavy_partitions: pass"
