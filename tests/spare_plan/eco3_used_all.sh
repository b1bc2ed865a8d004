#!/bin/sh
# ==============================================================================
# eco3_used_all.sh
# The spare cover by type fails when one type is used up
# ==============================================================================

# The good inputs are the ECO 3 fix plans on the ECO 3 layouts, which must
# raise no fault of sg13g2_buf_2. Each bad input adds a second fix plan that
# connects every sg13g2_buf_2 of a region: the whole partition, and the top
# west of x = 600 um, which holds the RX port pocket. Both must fail on the
# cover of buf_2, the first with none left and the second on reach.

out=${1:-}
if [ -z "$out" ]; then
  echo "eco3_used_all: give the output folder"
  exit 1
fi
mkdir -p $out

status=0
for case in "fbc_part none" "fbc_top 600"; do
  set -- $case
  level=$1
  west_of=$2
  layout=build/${level}_eco3/7_final.def
  views=build/fbc_part_eco3/views
  for file in $layout eco/eco2/spares_$level.tsv eco/eco3/fix_$level.tsv $views/fbc_part.lef; do
    if [ ! -f $file ]; then
      echo "eco3_used_all: $file is missing"
      exit 1
    fi
  done

  PART_VIEW_DIR=$views python3 flow/common/spare_plan.py $level $layout --check eco/eco2/spares_$level.tsv \
    --used eco/eco3/fix_$level.tsv > $out/$level.good.log 2>&1
  good=$?
  if grep -q "FAIL.*buf_2" $out/$level.good.log || ! grep -q "^spare plan: $level, " $out/$level.good.log; then
    echo "eco3_used_all: the $level fix plan alone gave no clean buf_2 cover (exit $good)"
    grep "FAIL" $out/$level.good.log | head -3
    status=1
    continue
  fi

  # Bad plan
  bad=$out/${level}_buf_used.tsv
  python3 - $layout $west_of $bad <<'PY' || exit 1
import re
import sys

layout, west_of, out = sys.argv[1:]
text = open(layout).read()
dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
limit = float("inf") if west_of == "none" else float(west_of)
used = [name for name, x in re.findall(r"^\s*- (spare_\w+) sg13g2_buf_2 \+ \w+ \( (-?\d+) -?\d+ \)", text, re.M)
        if int(x) / dbu < limit]
if not used:
    sys.exit(f"eco3_used_all: no spare sg13g2_buf_2 in {layout}")
with open(out, "w") as plan:
    plan.write("# Every spare buf_2 of the region taken\ninstance\tpin\tnet\n")
    plan.writelines(f"{name}\tA\t-\n" for name in used)
print(f"eco3_used_all: {len(used)} spare buf_2 marked used in {out}")
PY

  PART_VIEW_DIR=$views python3 flow/common/spare_plan.py $level $layout --check eco/eco2/spares_$level.tsv \
    --used eco/eco3/fix_$level.tsv --used $bad > $out/$level.bad.log 2>&1
  if [ $? -eq 0 ]; then
    echo "eco3_used_all: the check passed the $level layout without its buf_2 spares"
    status=1
  elif ! grep -q "^spare plan: FAIL .*buf_2" $out/$level.bad.log; then
    echo "eco3_used_all: the check failed the $level layout without its buf_2 spares, but not on buf_2"
    grep "FAIL" $out/$level.bad.log | head -3
    status=1
  else
    grep "FAIL .*buf_2\|buf_2 .* left" $out/$level.bad.log
  fi
done

if [ $status -eq 0 ]; then
  echo "eco3_used_all: pass"
fi
exit $status
