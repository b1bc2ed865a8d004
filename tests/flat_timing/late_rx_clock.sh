#!/bin/sh
# ==============================================================================
# late_rx_clock.sh
# Flat timing fails on RX port registers clocked late
# ==============================================================================

# The bad input is the top's parasitics with every RX port register's clock
# pin reached through 200 kOhm, as through a broken via, so that those
# registers are clocked about half a nanosecond late. The func sessions at
# the slow corner are rerun on it, the others taken from the good run.

for name in PNR_RUN OWN_DIR OWN_TOP OWN_PART OWN_VIEWS; do
  eval value=\$$name
  if [ -z "$value" ]; then
    echo "late_rx_clock: $name is not set"
    exit 1
  fi
done

good=$OWN_DIR/timing
out=$OWN_DIR/tests/late_rx_clock
sessions="flat-func-slow views-func-slow"
for session in $sessions; do
  if [ ! -f $good/$session/ports.tsv ]; then
    echo "late_rx_clock: $good/$session holds no port registers"
    exit 1
  fi
done
rm -rf $out
mkdir -p $out
cp -r $good $out/timing

cp $OWN_TOP.v $out/bad.v
awk '/^\*NAME_MAP/ { names = 1 }
     /^\*D_NET/ { names = 0 }
     names && $2 ~ /^u_rx_port\\\./ { port[$1 ":CLK"] = 1 }
     /^\*RES/ { wires = 1; print; next }
     /^\*END/ { wires = 0 }
     wires && NF == 4 && ($2 in port || $3 in port) { $4 = 200000; changed++ }
     { print }
     END { exit !changed }' $OWN_TOP.spef > $out/bad.spef
if [ $? -ne 0 ]; then
  echo "late_rx_clock: no RX port register's clock pin in $OWN_TOP.spef"
  exit 1
fi

for session in $sessions; do
  view=${session%%-*}
  rm -rf $out/timing/$session
  mkdir -p $out/timing/$session
  FLOW_LEVEL=fbc_top OWN_VIEW=$view OWN_MODE=func OWN_CORNER=slow OWN_TOP=$out/bad OWN_PART=$OWN_PART \
    OWN_VIEWS=$OWN_VIEWS OWN_OUT=$out/timing/$session $PNR_RUN checks/flat_timing.tcl \
    > $out/$session.log 2>&1
  if [ $? -ne 0 ]; then
    tail -20 $out/$session.log
    echo "late_rx_clock: the $session session did not run"
    exit 1
  fi
done

python3 checks/flat_timing.py $out/timing > $out/verdict.log 2>&1
status=$?
cat $out/verdict.log
if [ $status -eq 0 ]; then
  echo "late_rx_clock: the check passed RX port registers clocked late"
  exit 1
fi
for mean in flat top; do
  if ! grep -q "^flat timing: func slow RX port registers .* from the $mean mean" $out/verdict.log; then
    echo "late_rx_clock: the check failed, but not on the RX port registers against the $mean mean"
    exit 1
  fi
done
echo "late_rx_clock: pass"
