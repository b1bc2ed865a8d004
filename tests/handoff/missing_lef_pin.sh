#!/bin/sh
# ==============================================================================
# missing_lef_pin.sh
# The hand-off check fails on an abstract without one of its pins
# ==============================================================================

# The bad input is a copy of the hand-off sets whose partition abstract has
# lost the pin cfg_ack.

name=missing_lef_pin
handoff=${HANDOFF_DIR:-build/handoff}
out=build/checks/bad_inputs/$name
. tests/handoff/bad_copy.sh

copy_sets
own_copy fbc_part/fbc_part.lef
sed -i '/^  PIN cfg_ack$/,/^  END cfg_ack$/d' $out/fbc_part/fbc_part.lef
if grep -q "PIN cfg_ack$" $out/fbc_part/fbc_part.lef; then
  echo "$name: cfg_ack is still in $out/fbc_part/fbc_part.lef"
  exit 1
fi
reseal
expect_fault "fbc_part.lef: no pin cfg_ack (output in fbc_part.v)"
