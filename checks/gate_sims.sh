#!/bin/sh
# ==============================================================================
# gate_sims.sh
# Simulations of the final netlists, with a summary
# ==============================================================================

# usage: sh checks/gate_sims.sh scan|mbist|xcheck...
# GATE_TOP and GATE_PART name the netlists, GATE_SEED the seed and
# GATE_REVISION the ID revision that the reset check expects. Each level's
# chain list is the scan_chains.txt beside its netlist.

top=${GATE_TOP:-build/fbc_top/7_final.v}
part=${GATE_PART:-build/fbc_part/7_final.v}
seed=${GATE_SEED:-1}
revision=${GATE_REVISION:-0}
chains="-part_chains $(dirname $part)/scan_chains.txt -top_chains $(dirname $top)/scan_chains.txt"
out=build/checks/final
summary=""
failed=0

if [ $# -eq 0 ]; then
  echo "usage: sh checks/gate_sims.sh scan|mbist|xcheck..."
  exit 2
fi
mkdir -p $out

# One run: its name, its log, then the driver's command line
run() {
  name=$1
  log=$2
  shift 2
  netlists=""
  for word in "$@"; do
    case $word in
      *.v) netlists="$netlists $(basename $(dirname $word))/$(basename $word)" ;;
    esac
  done
  netlists=${netlists# }
  start=$(date +%s)
  "$@" > $log 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  cat $log
  if [ $status -eq 0 ] && tail -1 $log | grep -q " PASS "; then
    result=pass
  else
    result=FAIL
    failed=1
  fi
  summary="$summary$(printf '%-18s %-42s %7s  %s' "$name" "$netlists" "$seconds" "$result")
"
}

for check in "$@"; do
  case $check in
    scan)
      run "scan fbc_part" $out/scan_part.log \
        tclsh checks/scan_shift/scan_shift.tcl -seed $seed $chains -out $out/scan_part fbc_part $part
      run "scan fbc_top" $out/scan_top.log \
        tclsh checks/scan_shift/scan_shift.tcl -seed $seed $chains -out $out/scan_top fbc_top $top $part
      ;;
    mbist)
      run "mbist fbc_top" $out/mbist.log \
        tclsh checks/mbist/mbist.tcl -seed $seed -out $out/mbist $top $part
      ;;
    xcheck)
      run "xcheck fbc_top" $out/xcheck.log \
        tclsh checks/xcheck/xcheck.tcl -out $out/xcheck -revision $revision $top $part
      ;;
    *)
      echo "gate-sims: no check named $check"
      exit 2
      ;;
  esac
done

echo
printf 'gate-sims: %-18s %-42s %7s  %s\n' "Run" "Netlists" "Seconds" "Result"
printf '%s' "$summary" | sed 's/^/gate-sims: /'
if [ $failed -eq 0 ]; then
  echo "gate-sims: PASS ($*, seed $seed, $(date -u +%Y-%m-%dT%H:%MZ))"
else
  echo "gate-sims: FAIL ($*, seed $seed, $(date -u +%Y-%m-%dT%H:%MZ))"
fi
exit $failed
