#!/bin/sh
# ==============================================================================
# early_group.sh
# The stagger check fails on a group pulsed too early
# ==============================================================================

# The bad input is the good run's shift arrivals with every flop of group
# tclk_p1 2.5 ns earlier, so that its edge comes within 6 ns of tclk_p0's.

if [ -z "$OWN_DIR" ]; then
  echo "early_group: OWN_DIR is not set"
  exit 1
fi
good=$OWN_DIR/timing
out=$OWN_DIR/tests/stagger
rm -rf $out
for corner in slow typ fast; do
  arrivals=$good/flat-shift-$corner/arrivals.tsv
  if [ ! -f $arrivals ]; then
    echo "early_group: $arrivals is missing"
    exit 1
  fi
  mkdir -p $out/timing/flat-shift-$corner
  awk -F '\t' 'BEGIN { OFS = "\t" }
    NR > 1 && $2 == "tclk_p1" { $5 -= 2.5; $6 -= 2.5 } { print }' \
    $arrivals > $out/timing/flat-shift-$corner/arrivals.tsv
done

python3 checks/stagger.py $out/timing > $out/verdict.log 2>&1
status=$?
cat $out/verdict.log
if [ $status -eq 0 ]; then
  echo "early_group: the check passed a group 2.5 ns early"
  exit 1
fi
if ! grep -q "^stagger: FAIL.*from tclk_p0 to tclk_p1" $out/verdict.log; then
  echo "early_group: the check failed, but not between tclk_p0 and tclk_p1"
  exit 1
fi
echo "early_group: pass"
