#!/bin/sh
# ==============================================================================
# renamed_buffers.sh
# The hold buffer check fails on a partition full of hold buffers
# ==============================================================================

# The bad input is the partition's final DEF with every timing repair buffer
# (rebufferN) renamed as a hold buffer (hold0N), which no repair name uses.

for name in PNR_RUN OWN_DIR OWN_PART; do
  eval value=\$$name
  if [ -z "$value" ]; then
    echo "renamed_buffers: $name is not set"
    exit 1
  fi
done

out=$OWN_DIR/tests/hold_buffers
rm -rf $out
mkdir -p $out
if [ ! -f $OWN_PART.def ]; then
  echo "renamed_buffers: $OWN_PART.def is missing"
  exit 1
fi
sed 's/rebuffer\([0-9]\)/hold0\1/g' $OWN_PART.def > $out/bad.def
if cmp -s $OWN_PART.def $out/bad.def; then
  echo "renamed_buffers: no repair buffer in $OWN_PART.def"
  exit 1
fi

FLOW_LEVEL=fbc_part OWN_DEF=$out/bad.def OWN_OUT=$out $PNR_RUN checks/hold_buffers.tcl > $out/bad.log 2>&1
status=$?
grep "^hold buffers:\|^fbc_part" $out/bad.log
if [ $status -eq 0 ]; then
  echo "renamed_buffers: the check passed the renamed buffers"
  exit 1
fi
if ! grep -q "^hold buffers: FAIL.*(fbc_part)" $out/bad.log; then
  echo "renamed_buffers: the check failed, but not on the partition's share"
  exit 1
fi
echo "renamed_buffers: pass"
