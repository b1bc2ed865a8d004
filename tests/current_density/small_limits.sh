#!/bin/sh
# ==============================================================================
# small_limits.sh
# Both current checks fail on limits twenty times smaller
# ==============================================================================

# The bad input is a copy of the kit's technology LEF with every current
# limit divided by twenty, since the worst piece stands at under a tenth of
# its limit. The same solutions pass with the kit's own limits.

for name in PNR_RUN OWN_DIR OWN_TOP OWN_PART OWN_VIEWS OWN_TAPS OWN_POWER_TABLE_fbc_part OWN_POWER_TABLE_fbc_top \
            OWN_SPEF_fbc_part OWN_ACTIVITY_fbc_part PDK_ROOT; do
  eval value=\$$name
  if [ -z "$value" ]; then
    echo "small_limits: $name is not set"
    exit 1
  fi
done

out=$OWN_DIR/tests/current_density
rm -rf $out
mkdir -p $out/signal
lef=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
awk '$1 == "DCCURRENTDENSITY" { $3 = $3 / 20; changed++ } { print } END { exit changed != 13 }' $lef > $out/small.lef
if [ $? -ne 0 ]; then
  echo "small_limits: $lef does not give the 13 limits expected"
  exit 1
fi

# Functional solutions of the partition and the top
for level in fbc_part fbc_top; do
  design=$OWN_PART
  table=$OWN_POWER_TABLE_fbc_part
  if [ $level = fbc_top ]; then
    design=$OWN_TOP
    table=$OWN_POWER_TABLE_fbc_top
  fi
  FLOW_LEVEL=$level OWN_WORKLOAD=func OWN_DESIGN=$design OWN_FUNC_POWER=signoff OWN_POWER_TABLE=$table \
    OWN_VIEWS=$OWN_VIEWS OWN_TAPS=$OWN_TAPS OWN_OUT=$out $PNR_RUN checks/current_density.tcl > $out/$level.log 2>&1
  if [ $? -ne 0 ]; then
    tail -5 $out/$level.log
    echo "small_limits: the $level solution failed"
    exit 1
  fi
done

# The partition's nets in both modes
for mode in func shift; do
  FLOW_LEVEL=fbc_part OWN_MODE=$mode OWN_DESIGN=$OWN_PART OWN_SPEF=$OWN_SPEF_fbc_part OWN_OUT=$out/signal \
    $PNR_RUN checks/signal_current.tcl > $out/signal_$mode.log 2>&1
  if [ $? -ne 0 ]; then
    tail -5 $out/signal_$mode.log
    echo "small_limits: the partition's nets in $mode mode could not be read"
    exit 1
  fi
done

failed=0
for limits in $lef $out/small.lef; do
  name=kit
  [ $limits = $lef ] || name=small
  python3 checks/current_density.py --tech-lef $limits fbc_top:func:$out > $out/grid_$name.log 2>&1
  grid=$?
  python3 checks/signal_current.py --tech-lef $limits fbc_part:$out/signal:$OWN_ACTIVITY_fbc_part \
    > $out/signal_$name.log 2>&1
  signal=$?
  grep "worst .* of the limit" $out/grid_$name.log $out/signal_$name.log
  if [ $name = kit ] && [ $grid -ne 0 -o $signal -ne 0 ]; then
    echo "small_limits: the checks failed with the kit's limits"
    failed=1
  fi
  if [ $name = small ] && [ $grid -eq 0 -o $signal -eq 0 ]; then
    echo "small_limits: a check passed limits twenty times smaller"
    failed=1
  fi
done
if [ $failed -ne 0 ] || ! grep -q "^current density: fbc_top func .*FAIL" $out/grid_small.log ||
   ! grep -q "^signal current: fbc_part: .*FAIL" $out/signal_small.log; then
  echo "small_limits: the checks did not fail as expected"
  exit 1
fi
echo "small_limits: pass"
