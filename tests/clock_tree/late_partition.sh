#!/bin/sh
# ==============================================================================
# late_partition.sh
# The clock tree check fails on a late partition clock
# ==============================================================================

# The bad input is the good run's functional arrivals with every flop of
# u_part3 0.8 ns later, as if its clock pin were reached by a longer branch.

if [ -z "$OWN_DIR" ]; then
  echo "late_partition: OWN_DIR is not set"
  exit 1
fi
good=$OWN_DIR/timing
out=$OWN_DIR/tests/clock_tree
rm -rf $out
for corner in slow typ fast; do
  arrivals=$good/flat-func-$corner/arrivals.tsv
  if [ ! -f $arrivals ]; then
    echo "late_partition: $arrivals is missing"
    exit 1
  fi
  mkdir -p $out/timing/flat-func-$corner
  awk -F '\t' 'BEGIN { OFS = "\t" }
    NR > 1 && $1 ~ /^u_part3\// { $5 += 0.8; $6 += 0.8 } { print }' \
    $arrivals > $out/timing/flat-func-$corner/arrivals.tsv
done

python3 checks/clock_tree.py $out/timing > $out/verdict.log 2>&1
status=$?
cat $out/verdict.log
if [ $status -eq 0 ]; then
  echo "late_partition: the check passed a partition clocked 0.8 ns late"
  exit 1
fi
if ! grep -q "^clock tree: FAIL.*skew" $out/verdict.log; then
  echo "late_partition: the check failed, but gave no skew"
  exit 1
fi
echo "late_partition: pass"
