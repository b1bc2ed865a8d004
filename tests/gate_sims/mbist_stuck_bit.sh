#!/bin/sh
# ==============================================================================
# mbist_stuck_bit.sh
# Memory BIST fails on one stuck bit
# ==============================================================================

# The bad input is a copy of the kit's SRAM core model, made at run time, in
# which bit 13 of word 300 of u_part2's uplink macro always reads 0. The
# check must fail with that macro's flag (bit 3p+2 = 8) and no other.

top=$1
part=$2
out=build/checks/bad_inputs/mbist_stuck_bit
core=RM_IHPSG13_1P_core_behavioral_bm_bist.v
kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/$core
victim=fbc_mbist_tb.dut.u_part2.u_ul_ram.u_macro.i_SRAM_1P_behavioral_bm_bist

if [ -z "$top" ] || [ -z "$part" ]; then
  echo "usage: sh tests/gate_sims/mbist_stuck_bit.sh TOP_NETLIST PART_NETLIST"
  exit 2
fi
for input in "$top" "$part" "$kit"; do
  if [ ! -f "$input" ]; then
    echo "mbist_stuck_bit: $input is missing"
    exit 1
  fi
done
mkdir -p $out

# Stuck bit on the read of one word of one instance
sed -e "s|^reg \[P_DATA_WIDTH-1:0\] *dr_r;|&\\
bit stuck_here;\\
initial begin\\
  stuck_here = (\$sformatf(\"%m\") == \"$victim\");\\
  if (stuck_here) \$display(\"mbist bad input: bit 13 of word 300 stuck at 0 in %m\");\\
end|" \
    -e "s|dr_r<=memory\[ADDR_MUX\];|dr_r<=memory[ADDR_MUX] \& ~((stuck_here \&\& ADDR_MUX == 300) ? 1 << 13 : 0);|" \
    $kit > $out/$core
if [ "$(grep -c stuck_here $out/$core)" -ne 4 ]; then
  echo "mbist_stuck_bit: the kit's model no longer has the lines that the fault is put into"
  exit 1
fi

tclsh checks/mbist/mbist.tcl -out $out -swap_model $core $out/$core "$top" "$part" > $out/check.log 2>&1
status=$?

if ! grep -q "mbist bad input: bit 13 of word 300 stuck at 0 in $victim" $out/sim.log; then
  echo "mbist_stuck_bit: the fault never reached $victim ($out/sim.log)"
  exit 1
fi
if [ $status -eq 0 ]; then
  echo "mbist_stuck_bit: the check passed the stuck bit ($out/check.log)"
  exit 1
fi
if ! grep -q "^mbist: fail flags 0x0100, mbist_done 1, mbist_fail 1" $out/check.log; then
  echo "mbist_stuck_bit: the check failed, but not on u_part2's uplink flag alone ($out/check.log)"
  tail -5 $out/check.log
  exit 1
fi
grep -E "^mbist: (fail flags|seed)|FAIL" $out/check.log
echo "mbist_stuck_bit: pass"
