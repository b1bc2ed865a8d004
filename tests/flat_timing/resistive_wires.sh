#!/bin/sh
# ==============================================================================
# resistive_wires.sh
# Flat timing fails on a partition with resistive wires
# ==============================================================================

# The bad input is the partition's parasitics with every wire resistance 50
# times larger, so that its paths miss setup at the slow corner. The other
# sessions are taken from the good run.

for name in PNR_RUN OWN_DIR OWN_TOP OWN_PART OWN_VIEWS; do
  eval value=\$$name
  if [ -z "$value" ]; then
    echo "resistive_wires: $name is not set"
    exit 1
  fi
done

good=$OWN_DIR/timing
out=$OWN_DIR/tests/flat_timing
session=flat-func-slow
if [ ! -f $good/$session/slack.tsv ]; then
  echo "resistive_wires: $good holds no timing sessions"
  exit 1
fi
rm -rf $out
mkdir -p $out
cp -r $good $out/timing
rm -rf $out/timing/$session

cp $OWN_PART.v $out/bad.v
awk '/^\*RES/ { wires = 1; print; next }
     /^\*END/ { wires = 0 }
     wires && NF == 4 { $4 = $4 * 50; scaled++ }
     { print }
     END { exit !scaled }' $OWN_PART.spef > $out/bad.spef
if [ $? -ne 0 ]; then
  echo "resistive_wires: no wire resistance in $OWN_PART.spef"
  exit 1
fi

mkdir -p $out/timing/$session
FLOW_LEVEL=fbc_top OWN_VIEW=flat OWN_MODE=func OWN_CORNER=slow OWN_TOP=$OWN_TOP OWN_PART=$out/bad \
  OWN_VIEWS=$OWN_VIEWS OWN_OUT=$out/timing/$session $PNR_RUN checks/flat_timing.tcl \
  > $out/session.log 2>&1
if [ $? -ne 0 ]; then
  tail -20 $out/session.log
  echo "resistive_wires: the session did not run"
  exit 1
fi

python3 checks/flat_timing.py $out/timing > $out/verdict.log 2>&1
status=$?
cat $out/verdict.log
if [ $status -eq 0 ]; then
  echo "resistive_wires: the check passed a partition with resistive wires"
  exit 1
fi
if ! grep -q "^func     slow   setup    -" $out/verdict.log; then
  echo "resistive_wires: the check failed, but not on functional setup at the slow corner"
  exit 1
fi
echo "resistive_wires: pass"
