#!/bin/sh
# ==============================================================================
# scan_bypass.sh
# The scan shift check fails on a chain one flop short
# ==============================================================================

# The bad input is a copy of the partition's netlist, made at run time, in
# which the 101st flop of chain 0 takes its scan input from the net that
# feeds the 100th, so the chain is one flop shorter than its list. The check
# must measure chain 0 one flop short and chain 1 at its listed length. The
# chain list is the one beside the netlist unless it is given.

part=$1
chains=${2:-$(dirname "$part")/scan_chains.txt}
out=build/checks/bad_inputs/scan_bypass
bad=$out/$(basename "$part" .v)_bypass.v

if [ -z "$part" ]; then
  echo "usage: sh tests/gate_sims/scan_bypass.sh PART_NETLIST [CHAIN_LIST]"
  exit 2
fi
for input in "$part" "$chains"; do
  if [ ! -f "$input" ]; then
    echo "scan_bypass: $input is missing"
    exit 1
  fi
done
mkdir -p $out

# Flops 100 and 101 of chain 0, as instance names of the netlist
first=$(awk '/^chain / { c++ } c == 1 && /^ / { n++; if (n == 100) { gsub(/[ \\]/, ""); print } }' "$chains")
second=$(awk '/^chain / { c++ } c == 1 && /^ / { n++; if (n == 101) { gsub(/[ \\]/, ""); print } }' "$chains")
listed=$(awk '/^chain scan_in\[0\]/ { print $4 }' "$chains")
if [ -z "$first" ] || [ -z "$second" ] || [ -z "$listed" ]; then
  echo "scan_bypass: chain 0 of $chains has fewer than 101 flops"
  exit 1
fi

awk -v first="\\$first" -v second="\\$second" '
  function scan_input(line) { sub(/.*\.SCD\(/, "", line); sub(/\),?$/, "", line); return line }
  FNR == 1 { pass++ }
  pass == 1 && $2 == first { inside = 1 }
  pass == 1 && inside && /\.SCD\(/ { net = scan_input($0); inside = 0 }
  pass == 2 && $2 == second { inside = 1 }
  pass == 2 && inside && /\.SCD\(/ { sub(/\.SCD\(.*\)/, ".SCD(" net ")"); inside = 0; cut++ }
  pass == 2 { print }
  END { if (net == "" || cut != 1) exit 1 }
' "$part" "$part" > $bad || {
  echo "scan_bypass: no scan input found for $first and $second in $part"
  exit 1
}

tclsh checks/scan_shift/scan_shift.tcl -out $out -part_chains "$chains" fbc_part $bad > $out/check.log 2>&1
status=$?

if [ $status -eq 0 ]; then
  echo "scan_bypass: the check passed the bypassed flop ($out/check.log)"
  exit 1
fi
if ! grep -q "scan_in\[0\] to scan_out\[0\]: listed $listed, measured $((listed - 1))," $out/check.log \
   || ! grep -q "scan_in\[1\] to scan_out\[1\]: listed .*, measured .*, .* bits compared" $out/check.log; then
  echo "scan_bypass: the check failed, but not on the length of chain 0 alone ($out/check.log)"
  tail -5 $out/check.log
  exit 1
fi
grep -E "^scan shift: scan_in|FAIL" $out/check.log
echo "scan_bypass: pass"
