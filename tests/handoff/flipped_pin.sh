#!/bin/sh
# ==============================================================================
# flipped_pin.sh
# The hand-off check fails on a model pin of the wrong direction
# ==============================================================================

# The bad input is a copy of the hand-off sets whose fast model of the top
# declares rx_i[34] an output.

name=flipped_pin
handoff=${HANDOFF_DIR:-build/handoff}
out=build/checks/bad_inputs/$name
. tests/handoff/bad_copy.sh

copy_sets
own_copy fbc_top/fbc_top_fast.lib
sed -i '/pin("rx_i\[34\]") {/,/direction/ s/direction : input;/direction : output;/' $out/fbc_top/fbc_top_fast.lib
if ! grep -A1 'pin("rx_i\[34\]") {' $out/fbc_top/fbc_top_fast.lib | grep -q "direction : output;"; then
  echo "$name: rx_i[34] was not turned in $out/fbc_top/fbc_top_fast.lib"
  exit 1
fi
reseal
expect_fault "fbc_top_fast.lib: rx_i[34] is output, fbc_top.v has input"
