#!/bin/sh
# ==============================================================================
# gate_on_list.sh
# The region check fails on a logic gate among the channel masters
# ==============================================================================

# The bad input is the list of channel masters with sg13g2_nand2_* added to
# the buffers, given to the final top's run. The layouts are the good ones.

for name in PNR_RUN OWN_DIR OWN_PLACED_fbc_part OWN_PLACED_fbc_top OWN_FINAL_fbc_part OWN_FINAL_fbc_top; do
  eval value=\$$name
  if [ -z "$value" ]; then
    echo "gate_on_list: $name is not set"
    exit 1
  fi
done

out=$OWN_DIR/tests/regions/gate_on_list
rm -rf $out
mkdir -p $out
kinds='buffer   {sg13g2_buf_* sg13g2_nand2_*} value
       inverter {sg13g2_inv_*}                complement
       delay    {sg13g2_dlygate*}             value
       diode    {sg13g2_antennanp}            none
       fill     {sg13g2_fill_*}               none
       decap    {sg13g2_decap_*}              none'

for level in fbc_part fbc_top; do
  eval placed=\$OWN_PLACED_$level
  FLOW_LEVEL=$level FLOORPLAN_DESIGN=$placed $PNR_RUN checks/floorplan_check.tcl > $out/$level.log 2>&1
done
FLOW_LEVEL=fbc_part FLOORPLAN_DESIGN=$OWN_FINAL_fbc_part FLOORPLAN_ONLY=channel_cells \
  $PNR_RUN checks/floorplan_check.tcl > $out/fbc_part.final.log 2>&1
FLOW_LEVEL=fbc_top FLOORPLAN_DESIGN=$OWN_FINAL_fbc_top FLOORPLAN_ONLY=channel_cells FLOORPLAN_CHANNEL_KINDS="$kinds" \
  $PNR_RUN checks/floorplan_check.tcl > $out/fbc_top.final.log 2>&1

python3 checks/regions.py $out > $out/verdict.log 2>&1
status=$?
cat $out/verdict.log
if [ $status -eq 0 ]; then
  echo "gate_on_list: the check passed a NAND among the channel masters"
  exit 1
fi
if ! grep -q "^regions: fbc_top final, channel masters FAIL: .*sg13g2_nand2_1 (buffer): 2 inputs" $out/verdict.log; then
  echo "gate_on_list: the check failed, but not on sg13g2_nand2_1"
  exit 1
fi
echo "gate_on_list: pass"
