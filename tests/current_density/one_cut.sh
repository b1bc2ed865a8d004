#!/bin/sh
# ==============================================================================
# one_cut.sh
# The grid check fails on a tap via cut to one cut
# ==============================================================================

# The bad input is the top's shape list with the busiest TopVia2 array, which
# feeds the south end of the channel strap, given a single cut in place of
# its 104. The reader must then judge that piece over its limit.

for name in OWN_DIR; do
  eval value=\$$name
  if [ -z "$value" ]; then
    echo "one_cut: $name is not set"
    exit 1
  fi
done

out=$OWN_DIR/tests/current_density
if [ ! -f $out/fbc_top_shapes.tsv ]; then
  echo "one_cut: $out/fbc_top_shapes.tsv is missing; small_limits.sh makes it"
  exit 1
fi
mkdir -p $out/one_cut
cp $out/fbc_top_VDD_func.em.csv $out/fbc_top_VSS_func.em.csv $out/one_cut/

# The array that holds the node at the strap's south end
awk -F'\t' 'BEGIN { OFS = "\t" }
  $1 == "via" && $3 == "TopVia2" && $2 == "VDD" && $4 <= 1092.82 && $6 >= 1092.82 && $5 <= 45.48 && $7 >= 45.48 {
    $8 = 1; cut++ }
  { print }
  END { exit cut != 1 }' $out/fbc_top_shapes.tsv > $out/one_cut/fbc_top_shapes.tsv
if [ $? -ne 0 ]; then
  echo "one_cut: no single TopVia2 array of VDD at (1092.82, 45.48) in the top's shapes"
  exit 1
fi

python3 checks/current_density.py fbc_top:func:$out/one_cut > $out/one_cut.log 2>&1
status=$?
grep "^TopVia2\|worst .* of the limit" $out/one_cut.log
if [ $status -eq 0 ]; then
  echo "one_cut: the check passed a tap via of one cut"
  exit 1
fi
if ! grep -q "^TopVia2  *VDD .* 1 cuts" $out/one_cut.log; then
  echo "one_cut: the check failed, but not on the cut via"
  exit 1
fi
echo "one_cut: pass"
