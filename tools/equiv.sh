#!/bin/sh
# ==============================================================================
# equiv.sh
# Proof of a level's netlist against its RTL
# ==============================================================================

set -eu

level=$1
netlist=$2
threads=${THREADS:-4}

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cell_lib=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
macro_libs="$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib"
clocks="[clk]"
if [ "$level" = fbc_top ]; then
  macro_libs="$macro_libs $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
  clocks="[core_clk, reg_clk]"
fi

# The pulse guard is off at both levels. The top has two asynchronous clocks,
# and the kit has no flip-flop with a preset, so every register that resets to
# 1 is kept inverted in a reset flop and has no partner for the guard. Pulses
# and crossings are left to sign-off's crossing check and to timing.
extra="control_rule: off"

# A change of the released design names its own description and build folder.
design=${EQUIV_DESIGN:-designs/$level.json}
build=${EQUIV_BUILD:-build/$level}
sources=$(python3 -c "import json; print(' '.join(json.load(open('$design'))['files']))")

# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real build folder with its inputs one level below.
work=$(realpath -m $build/eqcheck)
rm -rf "$work"
mkdir -p "$work/in"

box=""
[ "$level" = fbc_top ] && box="--blackbox fbc_part"

libs=""
for lib in $cell_lib $macro_libs; do
  libs="$libs --lib $lib"
done

# Scan flops: hold the enable and leave the chain outputs out of the compare.
# At the top the flops' enable comes from the test clock controller's register,
# which powers up at random, so the copy also ties every flop's SCE pin low.
scan=""
if grep -q "sg13g2_sdf" "$netlist"; then
  scan="--remove-port scan_out"
  extra="$extra
constants: {scan_en: 0}"
  python3 - "$netlist" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
header, rest = text.split(");", 1)
header = re.sub(r",\s*scan_out\b", "", header)
rest = re.sub(r"^\s*output\s+(\[[^]]*\]\s*)?scan_out\s*;", r"  wire \1scan_out;", rest, count=1, flags=re.M)
flop = re.compile(r"(\bsg13g2_sdf\w+\s+\S+\s*\()(.*?)(\);)", re.S)
rest, count = flop.subn(lambda m: m.group(1) + re.sub(r"\.SCE\([^)]*\)", ".SCE(1'b0)", m.group(2)) + m.group(3), rest)
print(f"equiv: {count} scan flops with SCE tied low")
open(sys.argv[2], "w").write(header + ");" + rest)
PY
else
  cp "$netlist" "$work/in/net.v"
fi

gatesyn ref --top "$level" $libs $box $scan -o "$work/in/ref.v" \
  --findings "$work/in/ref.found" $sources

# An x or an open case of the RTL may take any value that serves.
golden_x=free
if grep -qE "^(x|undriven|full_case|parallel_case)[[:space:]]" "$work/in/ref.found"; then
  golden_x=dont_care
fi

if [ -d "$build/synth/stages" ]; then
  cp -r "$build/synth/stages" "$work/in/stages"
  hints="hints: ['in/stages']"
else
  hints=""
fi

lib_list=$(printf "'%s', " $cell_lib $macro_libs | sed 's/, $//')
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [$lib_list]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: $clocks
threads: $threads
budget_wall_s: 3600
report_json: 'report.json'
log_file: 'eqcheck.log'
$hints
$extra
JOB

cd "$work"
eqcheck --config job.yaml
