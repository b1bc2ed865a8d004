#!/bin/sh
# ==============================================================================
# xcheck_reset_cut.sh
# The reset X check fails on a netlist flop without reset
# ==============================================================================

# The bad input is a copy of the top's netlist, made at run time, in which
# the reset pin of the mbist_done flop is tied high. The flop holds its value
# until a BIST run ends, so the check must fail on an unknown mbist_done.
# The reg_ack flop of the RTL patch tests/cases/xcheck_bad_reset.patch does
# not serve here, because its logic in the netlist clears it at the first
# register cycle while reg_req is low.

top=$1
part=$2
out=build/checks/bad_inputs/xcheck_reset_cut
bad=$out/$(basename "$top" .v)_mbist_done_cut.v

if [ -z "$top" ] || [ -z "$part" ]; then
  echo "usage: sh tests/gate_sims/xcheck_reset_cut.sh TOP_NETLIST PART_NETLIST"
  exit 2
fi
for input in "$top" "$part"; do
  if [ ! -f "$input" ]; then
    echo "xcheck_reset_cut: $input is missing"
    exit 1
  fi
done
mkdir -p $out

# The instance runs from its name to the closing ");"
awk '
  /\\u_mbist\.mbist_done\$/ { inside = 1 }
  inside && /\.RESET_B\(/ { sub(/\.RESET_B\([^)]*\)/, ".RESET_B(1'"'"'b1)"); cut++ }
  inside && /\);/ { inside = 0 }
  { print }
  END { if (cut != 1) exit 1 }
' "$top" > $bad || {
  echo "xcheck_reset_cut: no single mbist_done flop with a reset pin in $top"
  exit 1
}

tclsh checks/xcheck/xcheck.tcl -out $out "$bad" "$part" > $out/check.log 2>&1
status=$?

if [ $status -eq 0 ]; then
  echo "xcheck_reset_cut: the check passed the cut reset ($out/check.log)"
  exit 1
fi
unknown=$(awk '$1 == "xcheck:" && $2 == "mbist_done" { print $4 }' $out/sim.log)
if [ -z "$unknown" ] || [ "$unknown" -eq 0 ]; then
  echo "xcheck_reset_cut: the check failed, but not on mbist_done ($out/check.log)"
  tail -5 $out/check.log
  exit 1
fi
grep -E "^xcheck: (mbist_done|ID)|FAIL" $out/check.log
echo "xcheck_reset_cut: pass"
