#!/bin/sh
# ==============================================================================
# eco3_extra_gate.sh
# The ECO 3 proof fails on one gate changed outside the fix
# ==============================================================================

# The bad inputs are the ECO 3 netlists of each level in which the first
# design sg13g2_nand2_1 that drives a flip-flop input, with neither named in
# the fix plan, is made an sg13g2_nor2_1. The gate is picked here rather than
# by spare_netlist.py --fault swap, whose first choice in the partition is the
# fix's own NAND ahead of the spare flip-flop, which the proof cuts away. Both
# must be proved different against the ECO 2 netlists, not merely left
# without a proof.

out=${1:-build/checks/bad_inputs/equiv_netlists}/eco3_extra_gate
prove=${EQUIV_NETLISTS_RUN:-sh tools/equiv_netlists.sh}
rm -rf $out
mkdir -p $out

failed=0
for level in fbc_part fbc_top; do
  golden=build/${level}_eco2/7_final.v
  candidate=build/${level}_eco3/7_final.v
  plan=eco/eco3/fix_$level.tsv
  part=build/fbc_part_eco3/7_final.v
  for file in $golden $candidate $plan $part; do
    if [ ! -f $file ]; then
      echo "eco3_extra_gate: $file is missing"
      exit 1
    fi
  done
  bad=$out/${level}_swap

  python3 - $candidate $plan $bad.v <<'PY' || exit 1
import re
import sys

candidate, plan, out = sys.argv[1:]
INSTANCE = re.compile(r"^ (\w+) (\\\S+ |\S+) \((.*?)\);\n", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")

named = {line.split("\t")[0] for line in open(plan) if not line.startswith("#")}
text = open(candidate).read()
flops = []
drivers = {}
for match in INSTANCE.finditer(text):
    master, instance = match.group(1), match.group(2).strip().lstrip("\\")
    pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
    outside = not instance.startswith("spare_") and instance not in named
    if outside and re.match(r"sg13g2_s?df", master) and pins.get("D"):
        flops.append((instance, pins["D"]))
    if outside and master == "sg13g2_nand2_1" and pins.get("Y"):
        drivers[pins["Y"]] = match

for flop, net in flops:
    if net in drivers:
        match = drivers[net]
        print(f"eco3_extra_gate: {match.group(2).strip()} (drives {net}, D of {flop}) made sg13g2_nor2_1")
        open(out, "w").write(text[:match.start(1)] + "sg13g2_nor2_1" + text[match.end(1):])
        sys.exit(0)
sys.exit(f"eco3_extra_gate: no design sg13g2_nand2_1 outside the fix drives a flip-flop input in {candidate}")
PY

  part_option=""
  [ $level = fbc_top ] && part_option="--part $part"
  python3 checks/eco_cut.py $level $plan $golden $bad.v $bad --prove "$prove" $part_option > $bad.log 2>&1
  status=$?
  grep "^eco cut: $level,\|points that differ" $bad.log
  case $status in
    1) ;;
    0) echo "eco3_extra_gate: $level, the proof passed the changed gate ($bad.log)"; failed=1 ;;
    *) echo "eco3_extra_gate: $level, no proof either way ($bad.log)"; failed=1 ;;
  esac
done

[ $failed -eq 0 ] && echo "eco3_extra_gate: pass"
exit $failed
