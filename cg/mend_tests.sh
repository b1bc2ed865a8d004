#!/bin/sh
# ==============================================================================
# mend_tests.sh
# Release 2.1 runs against the sources before and after
# ==============================================================================
#
# Usage: cg/mend_tests.sh BEFORE_SRC AFTER_SRC OUT_DIR HOST:RUN...
#
# Each RUN follows its HOST run (+next). On the sources before the mends the
# host must hand on to the run and the run must fail; on the mended sources
# both must pass.

set -u

if [ $# -lt 4 ]; then
  echo "mend-tests: usage: $0 BEFORE_SRC AFTER_SRC OUT_DIR HOST:RUN..."
  exit 2
fi
before=$1
after=$2
out=$3
shift 3

if [ -z "${SIM_CHECK:-}" ]; then
  echo "mend-tests: SIM_CHECK is not set; the make include of the tools gives it"
  exit 2
fi
if [ -z "${PDK_ROOT:-}" ]; then
  echo "mend-tests: PDK_ROOT is not set"
  exit 2
fi

mkdir -p "$out"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

# File list of one source tree
file_list() {
  list=$out/$1.files
  {
    echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    for macro in RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist \
                 RM_IHPSG13_1P_256x32_c2_bm_bist; do
      echo "$kit/sg13g2_sram/verilog/$macro.v"
    done
    python3 -c '
import json, sys
design = json.load(open("cg/design_top.json"))
for name in design["files"] + design["bench"]["files"]:
    print(name.replace("build/cg/src", sys.argv[1], 1))
' "$2"
  } > "$list" || return 1
  while read -r name; do
    [ -f "$name" ] || { echo "mend-tests: missing source $name"; return 1; }
  done < "$list"
}

file_list before "$before" || exit 1
file_list after "$after" || exit 1

failures=0
printf '%-12s %-12s %-24s %-24s\n' host run before after

for pair in "$@"; do
  host=${pair%%:*}
  run=${pair#*:}
  results=""
  for side in before after; do
    eval src=\$$side
    log=$out/${side}_$run.log
    command=$(echo "$SIM_CHECK" | sed -e "s#%TOP%#fbc_tb#" -e "s#%FILES%#$out/$side.files#")
    $command +test=$host +next=$run +cases=$src/tests/cases > "$log" 2>&1
    status=$?
    handed_on=$(grep -c "run $host passed, then run $run" "$log")
    passed=$(grep -c "^BENCH PASS" "$log")
    errors=$(grep -c "^ERROR" "$log")
    errors_in_run=$(sed -n "/run $host passed, then run $run/,\$p" "$log" | grep -c "^ERROR")
    if [ "$handed_on" -ne 1 ]; then
      result="host did not pass"
      failures=$((failures + 1))
    elif [ $side = before ]; then
      if [ $status -ne 0 ] && [ "$errors_in_run" -gt 0 ]; then
        result="fails, $errors_in_run errors"
      else
        result="passes (unexpected)"
        failures=$((failures + 1))
      fi
    else
      if [ $status -eq 0 ] && [ "$passed" -eq 1 ] && [ "$errors" -eq 0 ]; then
        result="passes"
      else
        result="fails (unexpected)"
        failures=$((failures + 1))
      fi
    fi
    results="$results $(printf '%-24s' "$result")"
  done
  printf '%-12s %-12s%s\n' "$host" "$run" "$results"
done

if [ $failures -ne 0 ]; then
  echo "mend-tests: FAIL, $failures outcomes differ from fail before and pass after"
  exit 1
fi
echo "mend-tests: PASS"
