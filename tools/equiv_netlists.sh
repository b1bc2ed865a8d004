#!/bin/sh
# ==============================================================================
# equiv_netlists.sh
# Proof of a changed netlist against a released one
# ==============================================================================

# Exit 0: equal, 1: proved different, 2: no proof (refused, undecided, no run).

set -u

if [ $# -ne 4 ]; then
  echo "usage: sh tools/equiv_netlists.sh LEVEL GOLDEN CANDIDATE WORK_DIR"
  exit 2
fi
level=$1
golden=$2
candidate=$3
threads=${THREADS:-4}

for netlist in "$golden" "$candidate"; do
  if [ ! -f "$netlist" ]; then
    echo "equiv_netlists: $netlist is missing"
    exit 2
  fi
done

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cell_lib=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
macro_libs="$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib"
clocks="[clk]"
if [ "$level" = fbc_top ]; then
  macro_libs="$macro_libs $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
  clocks="[core_clk, reg_clk]"
elif [ "$level" != fbc_part ]; then
  echo "equiv_netlists: unknown level $level"
  exit 2
fi

# ------------------------------------------------------------------------------
# Work folder
# ------------------------------------------------------------------------------

# The checker refuses paths through links and inputs in its own folder.
mkdir -p "$4" || exit 2
work=$(realpath "$4")
rm -rf "$work/in" "$work/job.yaml" "$work/report.json" "$work/eqcheck.log" "$work/checker.out"
mkdir -p "$work/in"
cp "$golden" "$work/in/golden.v" && cp "$candidate" "$work/in/candidate.v" || exit 2

# ------------------------------------------------------------------------------
# Partition box of the top
# ------------------------------------------------------------------------------

golden_files="'in/golden.v'"
candidate_files="'in/candidate.v'"
if [ "$level" = fbc_top ]; then
  part=${EQUIV_PART_NETLIST:-build/fbc_part/7_final.v}
  python3 - "$part" "$work/in/fbc_part_box.v" <<'PY' || exit 2
import re, sys
try:
    text = open(sys.argv[1]).read()
except OSError as error:
    sys.exit(f"equiv_netlists: {error}")
header = re.search(r"^module fbc_part \((.*?)\);", text, re.S | re.M)
ports = re.findall(r"^ (input|output|inout) (\[\d+:\d+\] )?(\w+);", text, re.M)
if not header or not ports:
    sys.exit(f"equiv_netlists: no fbc_part module with ports in {sys.argv[1]}")
with open(sys.argv[2], "w") as box:
    box.write("(* blackbox *)\nmodule fbc_part (" + " ".join(header.group(1).split()) + ");\n")
    for direction, width, name in ports:
        box.write(f"  {direction} {width}{name};\n")
    box.write("endmodule\n")
print(f"equiv_netlists: fbc_part box with {len(ports)} ports from {sys.argv[1]}")
PY
  golden_files="$golden_files, 'in/fbc_part_box.v'"
  candidate_files="$candidate_files, 'in/fbc_part_box.v'"
fi

# ------------------------------------------------------------------------------
# Job
# ------------------------------------------------------------------------------

# Registers are paired one to one by name, with every pin compared, scan pins
# included, so nothing is held: scan_en, test_mode and scan_out stay in the
# proof. A register of one design alone is let off only while no compared
# point reads it, which is how a spare flip-flop with its output open passes.
lib_list=$(printf "'%s', " $cell_lib $macro_libs | sed 's/, $//')
cat > "$work/job.yaml" <<JOB
input_paths:
  - [$golden_files]
  - [$candidate_files]
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [$lib_list]
registers: paired
control_rule: on
clock: $clocks
threads: $threads
budget_wall_s: 3600
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

# Against a netlist with functional clock gates, each gate stands for the
# enable of its flops, and the scan enable that opens every gate is held low.
if [ -n "${EQUIV_CLOCK_GATES:-}" ]; then
  cat >> "$work/job.yaml" <<JOB
clock_gates: $EQUIV_CLOCK_GATES
constants: {scan_en: 0}
JOB
fi

# ------------------------------------------------------------------------------
# Proof
# ------------------------------------------------------------------------------

cd "$work" || exit 2
status=0
eqcheck --config job.yaml > checker.out 2>&1 || status=$?
grep "Verdict:" checker.out || tail -5 checker.out

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

# A crash of the summary must not read as a verdict, so it exits 2.
python3 - "$level" "$status" <<'PY'
import json, re, sys

sys.excepthook = lambda kind, value, trace: (print(f"equiv_netlists: the summary failed ({kind.__name__}: {value})"),
                                             sys.exit(2))
level, status = sys.argv[1], int(sys.argv[2])
INSTANCE = re.compile(r"^ (\w+) (\\\S+ |\S+) \((.*?)\);$", re.S | re.M)
OUTPUTS = {"Y", "X", "Q"}


def cells(path):
    found = {}
    for match in INSTANCE.finditer(open(path).read()):
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)))
        found[match.group(2).strip().lstrip("\\")] = (match.group(1), pins)
    return found


golden, candidate = cells("in/golden.v"), cells("in/candidate.v")
added = [name for name in candidate if name not in golden]
removed = [name for name in golden if name not in candidate and golden[name][1]]
removed_empty = sum(1 for name in golden if name not in candidate and not golden[name][1])
changed = [name for name in golden if name in candidate and golden[name][0] != candidate[name][0]]
spares = [name for name in added if name.startswith("spare_")]
empty = [name for name in added if not candidate[name][1]]
other = [name for name in added if name not in spares and name not in empty]
driving = [name for name in spares
           if any(pin in OUTPUTS and net.strip() for pin, net in candidate[name][1].items())]
spare_flops = [name for name in spares if "_sdf" in candidate[name][0] or "_df" in candidate[name][0]]
print(f"equiv_netlists: cells of the candidate alone: {len(spares)} spare, {len(empty)} without pins, "
      f"{len(other)} other; of the golden alone: {removed_empty} without pins, {len(removed)} other; "
      f"with another master: {len(changed)}")
print(f"equiv_netlists: spare cells with a connected output other than a tie: {len(driving)}"
      + (f" ({', '.join(driving[:8])})" if driving else ""))
for name in (other + removed + changed)[:8]:
    side = golden if name in golden else candidate
    print(f"equiv_netlists:   {name} ({side[name][0]}"
          + (f" to {candidate[name][0]}" if name in changed else "") + ")")

try:
    report = json.load(open("report.json"))
    registers = report.get("registers")
    unmatched = (report.get("diagnosis") or {}).get("unmatched", [])
    differences = report["comparison"]["differences"]
    truncated = report["comparison"]["differences_truncated"]
    verdict = report["verdict"]
    seconds = report["resources"]["wall_s"]
except (OSError, ValueError, KeyError, TypeError) as error:
    print(f"equiv_netlists: {level}, no proof: the report cannot be read ({error})")
    sys.exit(2)

if registers:
    print(f"equiv_netlists: registers paired {registers['paired']}, of the golden alone {registers['unpaired'][0]}, "
          f"of the candidate alone {registers['unpaired'][1]} ({len(spare_flops)} spare flip-flops)")
for register in unmatched:
    print(f"equiv_netlists: register of the {register['design']} alone: {register['register']} ({register['cause']})")
if differences:
    names = [difference["golden"] or difference["candidate"] for difference in differences]
    more = f" and {'at least ' if truncated else ''}{len(names) - 4} more" if len(names) > 4 else ""
    print(f"equiv_netlists: points that differ: {', '.join(names[:4])}{more}")

if status == 0 and verdict == "EQUIVALENT":
    print(f"equiv_netlists: {level}, equal (proof {seconds:.1f} s)")
    sys.exit(0)
if status == 1 and verdict == "NOT-EQUIVALENT":
    print(f"equiv_netlists: {level}, different (proof {seconds:.1f} s)")
    sys.exit(1)
print(f"equiv_netlists: {level}, no proof (checker exit {status})")
sys.exit(2)
PY
summary=$?
if [ $summary -eq 0 ] && [ $status -eq 0 ]; then
  exit 0
elif [ $summary -eq 1 ] && [ $status -eq 1 ]; then
  exit 1
fi
exit 2
