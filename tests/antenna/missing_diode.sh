#!/bin/sh
# ==============================================================================
# missing_diode.sh
# The antenna check fails without one input net's diodes
# ==============================================================================

# The bad input is the routed top without the diodes on the net of
# u_part3/mbist_addr[7]. That net feeds two partitions with a diode at each
# pin, and either diode protects it, so both go. Its top wire
# reaches the pins on Metal4 while its driver joins only above, and with
# every partition diode removed the input gate behind u_part3/mbist_addr[7]
# showed a Metal4 ratio of 319 (layout of make signoff at commit dca9ff2).
# The pin was taken from that run; a new layout may move the worst pin.
#
# A whole-die run takes 12 to 14 minutes, and the test needs two. Both run
# on a window that holds the whole top net (its wires and pins from the
# routed database, with 30 um around them) and the pin's loads inside the
# partition, which stand next to the pin. Nets cut by the window's edge can
# show markers of their own, so the verdict reads only the loads' rows: the
# good window must have none there and the bad one must.

part=u_part3
pin="mbist_addr[7]"

for name in PNR_RUN OWN_DIR OWN_TOP OWN_PART; do
  eval value=\$$name
  if [ -z "$value" ]; then
    echo "missing_diode: $name is not set"
    exit 1
  fi
done
python=${PYTHON_EXE:-python3}
threads=${THREADS:-3}

out=$OWN_DIR/tests/antenna
rm -rf $out
mkdir -p $out
for file in $OWN_TOP.odb $OWN_TOP.gds $OWN_TOP.stream.json $OWN_PART.v; do
  if [ ! -f $file ]; then
    echo "missing_diode: $file is missing"
    exit 1
  fi
done

# ------------------------------------------------------------------------------
# Loads of the pin inside the partition
# ------------------------------------------------------------------------------

loads=$(awk -v net="($pin)" '
  /^ *[A-Za-z0-9_]+ +[^ ]+ \(/ { instance = $2 }
  index($0, net) { print instance }' $OWN_PART.v | sort -u)
if [ -z "$loads" ]; then
  echo "missing_diode: no load of $pin in $OWN_PART.v"
  exit 1
fi
keep=""
for load in $loads; do
  keep="$keep $part/$load"
done
echo "missing_diode: loads of $part/$pin:$keep"

# ------------------------------------------------------------------------------
# Routed top without the diode, streamed
# ------------------------------------------------------------------------------

ANTENNA_DB=$OWN_TOP.odb ANTENNA_PIN="$part $pin" ANTENNA_DEF=$out/bad.def \
  $PNR_RUN tests/antenna/remove_diode.tcl > $out/remove.log 2>&1
status=$?
grep "^remove_diode:" $out/remove.log
extent=$(sed -n 's/^remove_diode: net extent //p' $out/remove.log)
if [ $status -ne 0 ] || [ -z "$extent" ]; then
  tail -5 $out/remove.log
  echo "missing_diode: the diode was not removed"
  exit 1
fi

$python -c '
import json, sys
stream = json.load(open(sys.argv[1]))
stream["def"], stream["gds_out"] = sys.argv[2], sys.argv[3]
json.dump(stream, open(sys.argv[4], "w"), indent=2)
' $OWN_TOP.stream.json $out/bad.def $out/bad.gds $out/bad.stream.json || exit 1
$python flow/common/stream_gds.py $out/bad.stream.json > $out/stream.log 2>&1
if [ $? -ne 0 ]; then
  tail -5 $out/stream.log
  echo "missing_diode: the bad top was not streamed"
  exit 1
fi

# ------------------------------------------------------------------------------
# Windows of the good and bad top
# ------------------------------------------------------------------------------

box=$(echo $extent | awk '{ print $1 - 30, $2 - 30, $3 + 30, $4 + 30 }')
for input in good bad; do
  gds=$out/bad.gds
  [ $input = good ] && gds=$OWN_TOP.gds
  $python tests/antenna/window.py $gds $out/$input.window.gds fbc_top $box $keep > $out/$input.window.log 2>&1
  if [ $? -ne 0 ]; then
    cat $out/$input.window.log
    echo "missing_diode: no window of the $input top"
    exit 1
  fi
done
cat $out/bad.window.log

# ------------------------------------------------------------------------------
# Check on both windows
# ------------------------------------------------------------------------------

for input in good bad; do
  $python checks/antenna_strict.py --gds $out/$input.window.gds --top window --out $out/$input \
    --threads $threads > $out/$input.log 2>&1
  echo $? > $out/$input.status
  grep "^antenna strict: [0-9]" $out/$input.log
done

failed=0
for load in $keep; do
  good_rows=$(awk -F '\t' -v load=$load '$6 == load' $out/good/markers.tsv 2>/dev/null | wc -l)
  bad_rows=$(awk -F '\t' -v load=$load '$6 == load' $out/bad/markers.tsv 2>/dev/null | wc -l)
  echo "missing_diode: $load has $good_rows markers with its diode and $bad_rows without"
  grep -F " $load " $out/bad.log
  [ -f $out/good/markers.tsv ] && [ -f $out/bad/markers.tsv ] || failed=1
  [ $good_rows -eq 0 ] && [ $bad_rows -gt 0 ] || failed=1
done
if [ "$(cat $out/bad.status)" -eq 0 ]; then
  echo "missing_diode: the check passed the top without the diode"
  exit 1
fi
if [ $failed -ne 0 ]; then
  echo "missing_diode: the check failed, but not on the loads of $part/$pin alone"
  exit 1
fi
echo "missing_diode: pass"
