#!/bin/sh
# ==============================================================================
# xcheck_gate_unknown.sh
# The reset X check fails on a clock gate with an unknown enable
# ==============================================================================

# The bad input is a copy of the partition's netlist, made at run time, in
# which the canceller's error gate takes an unknown enable. The check must
# fail on that gate's enable and on its gated clock in all four partitions.

top=$1
part=$2
out=build/checks/bad_inputs/xcheck_gate_unknown
bad=$out/$(basename "$part" .v)_gate_unknown.v

if [ -z "$top" ] || [ -z "$part" ]; then
  echo "usage: sh tests/gate_sims/xcheck_gate_unknown.sh TOP_NETLIST PART_NETLIST"
  exit 2
fi
for input in "$top" "$part"; do
  if [ ! -f "$input" ]; then
    echo "xcheck_gate_unknown: $input is missing"
    exit 1
  fi
done
mkdir -p $out

# The instance runs from its name to the closing ");"
awk '
  /sg13g2_slgcp_1 \\u_canceller\.u_cg_err\.u_icg / { inside = 1 }
  inside && /\.GATE\(/ { sub(/\.GATE\([^)]*\)/, ".GATE(1'"'"'bx)"); cut++ }
  inside && /\);/ { inside = 0 }
  { print }
  END { if (cut != 1) exit 1 }
' "$part" > $bad || {
  echo "xcheck_gate_unknown: no single error gate with an enable pin in $part"
  exit 1
}

tclsh checks/xcheck/xcheck.tcl -out $out -revision ${GATE_REVISION:-0} "$top" "$bad" > $out/check.log 2>&1
status=$?

if [ $status -eq 0 ]; then
  echo "xcheck_gate_unknown: the check passed the unknown enable ($out/check.log)"
  exit 1
fi
if ! grep -q "clock gate .*u_canceller.*enable is x" $out/sim.log; then
  echo "xcheck_gate_unknown: the check failed, but not on the error gate's enable ($out/check.log)"
  tail -5 $out/check.log
  exit 1
fi
grep -E "^xcheck: clock gates|FAIL" $out/check.log | head -3
echo "xcheck_gate_unknown: pass"
