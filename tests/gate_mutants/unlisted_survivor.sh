#!/bin/sh
# ==============================================================================
# unlisted_survivor.sh
# The gate mutant campaign fails on an unlisted survivor
# ==============================================================================

# The reduced case is a counter and an unread shadow register, each behind a
# gate of its own, with a bench of two runs. The counter's three mutants are
# caught and the shadow's three survive. The campaign must pass with the three
# survivors listed, and fail with one of them left off the list or with a
# caught mutant on it.

out=${1:-}
models=${2:-}
if [ -z "$out" ] || [ -z "$models" ]; then
  echo "unlisted_survivor: give the output folder and the simulation models"
  exit 1
fi
rm -rf $out
mkdir -p $out/rtl
cp rtl/fbc_clock_gate.sv tests/gate_mutants/mutant_counter.sv $out/rtl/

cat > $out/design.json <<JSON
{
  "top": "mutant_counter",
  "files": ["$out/rtl/fbc_clock_gate.sv", "$out/rtl/mutant_counter.sv"],
  "bench": {
    "top": "mutant_counter_tb",
    "files": ["tests/gate_mutants/mutant_counter_tb.sv"],
    "plusargs": ["+test=steady", "+test=sparse"],
    "seconds": 20
  }
}
JSON

# Survivor lists
cat > $out/exact.txt <<LIST
u_cg_shadow enable_1      nothing reads the shadow register
u_cg_shadow enable_0      nothing reads the shadow register
u_cg_shadow test_enable_1 nothing reads the shadow register
LIST
grep -v test_enable_1 $out/exact.txt > $out/unlisted.txt
cp $out/exact.txt $out/caught.txt
echo "u_cg_count  enable_0      listed although the bench sees the count" >> $out/caught.txt

campaign() {
  python3 checks/gate_mutants.py --design $out/design.json --rtl $out/rtl --models "$models" \
    --survivors $out/$1.txt --jobs 2 --out $out/$1 > $out/$1.log 2>&1
}

status=0
campaign exact
if [ $? -ne 0 ]; then
  echo "unlisted_survivor: the campaign failed with every survivor listed"
  tail -12 $out/exact.log
  status=1
elif [ "$(awk -F '\t' '$5 == "caught"' $out/exact/mutants.tsv | wc -l)" -ne 3 ]; then
  echo "unlisted_survivor: the counter's three mutants were not all caught"
  status=1
fi

campaign unlisted
if [ $? -eq 0 ]; then
  echo "unlisted_survivor: the campaign passed an unlisted survivor"
  status=1
elif ! grep -q "survivor u_cg_shadow test_enable_1 is not in" $out/unlisted/report.txt; then
  echo "unlisted_survivor: the campaign failed, but not on the unlisted survivor"
  tail -12 $out/unlisted.log
  status=1
else
  grep "is not in" $out/unlisted/report.txt
fi

campaign caught
if [ $? -eq 0 ]; then
  echo "unlisted_survivor: the campaign passed a caught mutant on the survivor list"
  status=1
elif ! grep -q "listed survivor u_cg_count enable_0 is caught" $out/caught/report.txt; then
  echo "unlisted_survivor: the campaign failed, but not on the caught mutant"
  tail -12 $out/caught.log
  status=1
else
  grep "listed survivor" $out/caught/report.txt
fi

if [ $status -eq 0 ]; then
  echo "unlisted_survivor: PASS"
fi
exit $status
