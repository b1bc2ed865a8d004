# ==============================================================================
# antenna_strict.py
# Strict antenna check of a streamed GDS
# ==============================================================================

import argparse
import fnmatch
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import defaultdict

import klayout.db as db

sys.stdout.reconfigure(line_buffering=True)


def fail(message):
    print(f"antenna strict: FAIL: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--expect", action="append", default=[], metavar="CELL=COUNT")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--timeout", type=int, default=7200, help="seconds")
parser.add_argument("--klayout", default="klayout")
args = parser.parse_args()

os.makedirs(args.out, exist_ok=True)

# ------------------------------------------------------------------------------
# Strict deck from the kit's antenna deck
# ------------------------------------------------------------------------------

# The kit's deck takes a net as protected for every layer if any diffusion
# (a diode or a driver) joins it through the whole stack. The strict deck
# counts a layer's area only while no diffusion has joined the gate through
# that layer and the ones below it, and it judges every net by the ratio
# without a diode (Ant.b, Ant.d).
kit_root = os.environ.get("PDK_ROOT")
if not kit_root:
    fail("PDK_ROOT is not set")
rule_decks = os.path.join(kit_root, "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")
kit_deck = os.path.join(rule_decks, "antenna.drc")
if not os.path.isfile(kit_deck):
    fail(f"no antenna deck at {kit_deck}")
with open(kit_deck) as file:
    deck = file.read()

# The diode threshold is the kit's own, taken from its diode flag.
flag = re.search(r"put\('has_diode', area\(d\) > ([0-9.]+) \? 1 : 0\)", deck)
if not flag:
    fail(f"{kit_deck} has no diode flag of the form area(d) > AREA ? 1 : 0")
diode_area = flag.group(1)

edits = [
    # The copy runs from the output folder, so the rule values are looked up
    # beside the kit's deck.
    ("rule folder",
     r"^( *)script_dir = File\.expand_path\(File\.dirname\(__FILE__\)\)$",
     lambda match: f"{match.group(1)}script_dir = '{rule_decks}'"),
    # Each layer's net evaluation also sees the diffusion joined so far.
    ("diffusion in the layer's nets",
     r"\{ var => eval\(layer\.to_s\) \}",
     lambda match: "{ 'd' => diode, var => eval(layer.to_s) }"),
    # A layer counts nothing once a diffusion has joined the gate.
    ("layer ratio",
     r"area\(#\{var\}\) / area\)",
     lambda match: f"area(d) > {diode_area} ? 0 : area(#{{var}}) / area)"),
    # No net is judged by the ratio with a diode.
    ("diode flag",
     r"put\('has_diode', area\(d\) > [0-9.]+ \? 1 : 0\)",
     lambda match: "put('has_diode', 0)"),
]
for name, pattern, replacement in edits:
    deck, count = re.subn(pattern, replacement, deck, flags=re.MULTILINE)
    if count != 1:
        fail(f"the {name} edit matched {count} lines of {kit_deck}, not one")

strict_deck = os.path.join(args.out, "antenna_strict.drc")
with open(strict_deck, "w") as file:
    file.write(deck)
print(f"antenna strict: deck {strict_deck} from {kit_deck}, diode above {diode_area} um2")

# ------------------------------------------------------------------------------
# Merged cells of the stream
# ------------------------------------------------------------------------------

if not os.path.isfile(args.gds):
    fail(f"{args.gds} is missing")
layout = db.Layout()
layout.read(args.gds)
if not layout.has_cell(args.top):
    fail(f"{args.gds} holds no cell {args.top}")
top = layout.cell(args.top)

# Instances of each cell in the whole hierarchy
placed = defaultdict(int)
placed[top.cell_index()] = 1
for index in layout.each_cell_top_down():
    for instance in layout.cell(index).each_inst():
        placed[instance.cell_index] += placed[index] * instance.size()

# A cell streamed from its abstract alone has pins and blockages but no gate
# poly, so the merged layout is judged by GatPoly under each expected cell.
gate_poly = layout.find_layer(5, 0)


def has_gates(cell):
    if gate_poly is None:
        return False
    return not db.RecursiveShapeIterator(layout, cell, gate_poly).at_end()


print()
print(f"{'Cell':<40} {'Expected':>8} {'Placed':>8}  Gate poly")
missing = []
for entry in args.expect:
    pattern, _, expected = entry.partition("=")
    matches = [layout.cell(index) for index in top.called_cells() if fnmatch.fnmatchcase(layout.cell(index).name, pattern)]
    if not matches:
        print(f"{pattern:<40} {expected:>8} {0:>8}  none")
        missing.append(f"no cell {pattern}")
        continue
    for cell in matches:
        count = placed[cell.cell_index()]
        gates = has_gates(cell)
        print(f"{cell.name:<40} {expected:>8} {count:>8}  {'yes' if gates else 'no'}")
        if str(count) != expected:
            missing.append(f"{cell.name} placed {count} times, not {expected}")
        if not gates:
            missing.append(f"{cell.name} holds no gate poly")
print()
if missing:
    fail("; ".join(missing))

# ------------------------------------------------------------------------------
# Deck run
# ------------------------------------------------------------------------------

report = os.path.join(args.out, "antenna.lyrdb")
run_log = os.path.join(args.out, "klayout.log")
for stale in (report, run_log, os.path.join(args.out, "markers.tsv"), os.path.join(args.out, "summary.txt")):
    if os.path.exists(stale):
        os.remove(stale)

command = [args.klayout, "-b", "-r", strict_deck,
           "-rd", f"input={os.path.abspath(args.gds)}", "-rd", f"topcell={args.top}",
           "-rd", f"report={os.path.abspath(report)}", "-rd", f"threads={args.threads}",
           "-rd", f"log={os.path.abspath(os.path.join(args.out, 'deck.log'))}"]
print("antenna strict: " + " ".join(command))
start = time.monotonic()
try:
    with open(run_log, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
except subprocess.TimeoutExpired:
    fail(f"KLayout did not finish within {args.timeout} s ({run_log})")
except OSError as error:
    fail(f"KLayout did not start: {error}")
seconds = time.monotonic() - start
print(f"antenna strict: KLayout took {seconds:.0f} s on {args.threads} threads, exit code {result.returncode}")

with open(run_log, errors="replace") as log:
    errors = [line.rstrip() for line in log if line.startswith("ERROR")]
if result.returncode != 0 or errors:
    for line in errors[:10]:
        print(line)
    fail(f"KLayout failed ({run_log})")

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

if not os.path.isfile(report):
    fail(f"KLayout wrote no report {report}")
try:
    database = ElementTree.parse(report).getroot()
except ElementTree.ParseError as error:
    fail(f"{report} is unreadable: {error}")
if database.tag != "report-database" or database.findtext("top-cell") != args.top:
    fail(f"{report} is no report of {args.top}")

# Every rule of the deck must have its category, so that a report cut short
# never reads as clean.
metals = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
vias = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
metal_keys = ["m1", "m2", "m3", "m4", "m5", "tm1", "tm2"]
via_keys = ["v1", "v2", "v3", "v4", "tv1", "tv2"]
ratio_key = {"Ant.b_Metal1": "m1_ratio", "Ant.e_Metal1": "m1_ratio"}
for name, key in zip(metals[1:], metal_keys[1:]):
    ratio_key[f"Ant.b_{name}"] = ratio_key[f"Ant.e_{name}"] = f"sum_m1_{key}"
ratio_key["Ant.d_Via1"] = ratio_key["Ant.f_Via1"] = "sum_v1"
for name, key in zip(vias[1:], via_keys[1:]):
    ratio_key[f"Ant.d_{name}"] = ratio_key[f"Ant.f_{name}"] = f"sum_v1_{key}"
expected_rules = set(ratio_key) | {"Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"}

limits = {}
for category in database.iter("category"):
    name = category.findtext("name")
    number = re.search(r"(\d+(?:\.\d+)?)\.?\s*$", category.findtext("description") or "")
    limits[name] = float(number.group(1)) if number else None
absent = sorted(expected_rules - set(limits))
if absent:
    fail(f"{report} has no category for {', '.join(absent)}")

# Markers of a child cell stand once in its own coordinates and are placed by
# the cell's references.
for section in ("cells", "items"):
    if database.find(section) is None:
        fail(f"{report} has no {section}")
references = defaultdict(list)
for cell in database.find("cells"):
    name = cell.findtext("name")
    variant = cell.findtext("variant") or ""
    key = f"{name}:{variant}" if variant else name
    listed = cell.find("references")
    for reference in [] if listed is None else listed:
        references[key].append((reference.findtext("parent"), db.DCplxTrans.from_s(reference.findtext("trans"))))


def placements(cell, depth=0):
    if cell == args.top:
        return [db.DCplxTrans()]
    if depth > 20 or not references[cell]:
        fail(f"{report} does not place cell {cell} in {args.top}")
    return [parent_trans * trans for parent, trans in references[cell] for parent_trans in placements(parent, depth + 1)]


geometry_pattern = re.compile(r"^(polygon|box): \((.*)\)$")
value_pattern = re.compile(r"^\[#(\w+)\] (?:float|int): (\S+)$")
point_pattern = re.compile(r"(-?[0-9.]+),(-?[0-9.]+)")
markers = []
for item in database.find("items"):
    rule = item.findtext("category").strip("'")
    cell = item.findtext("cell")
    shape = None
    values = {}
    for value in item.iter("value"):
        text = value.text or ""
        geometry = geometry_pattern.match(text)
        number = value_pattern.match(text)
        if geometry:
            points = [(float(x), float(y)) for x, y in point_pattern.findall(geometry.group(2))]
            if not points:
                fail(f"a marker of {rule} in {report} has an unreadable shape: {text}")
            xs = [point[0] for point in points]
            ys = [point[1] for point in points]
            shape = db.DBox(min(xs), min(ys), max(xs), max(ys))
        elif number:
            values[number.group(1)] = float(number.group(2))
        else:
            fail(f"a marker of {rule} in {report} has an unreadable value: {text}")
    if shape is None:
        fail(f"a marker of {rule} in {report} has no polygon")
    ratio = values.get(ratio_key[rule]) if rule in ratio_key else None
    if rule in ratio_key and ratio is None:
        fail(f"a marker of {rule} in {report} gives no {ratio_key[rule]}")
    for trans in placements(cell):
        markers.append({"rule": rule, "box": trans * shape, "ratio": ratio, "values": values})

# ------------------------------------------------------------------------------
# Instance under each marker
# ------------------------------------------------------------------------------

# The stream keeps each placed instance's name as property 1. The innermost
# named instance whose outline holds the marker is the gate's cell.
dbu = layout.dbu


def instance_at(box):
    cell = top
    trans = db.ICplxTrans()
    path = []
    master = args.top
    search = box.to_itype(dbu)
    while True:
        local = trans.inverted() * search
        found = None
        for instance in cell.each_overlapping_inst(local):
            name = instance.property(1)
            if name is None:
                continue
            outline = instance.cplx_trans * instance.cell.bbox()
            if outline.contains(local.p1) and outline.contains(local.p2):
                if found is None or outline.area() < found[1].area():
                    found = (instance, outline)
        if found is None:
            return "/".join(path), master
        instance = found[0]
        path.append(str(instance.property(1)))
        master = instance.cell.name
        trans = trans * instance.cplx_trans
        cell = instance.cell


for marker in markers:
    marker["instance"], marker["master"] = instance_at(marker["box"])

# ------------------------------------------------------------------------------
# Table and verdict
# ------------------------------------------------------------------------------

with open(os.path.join(args.out, "markers.tsv"), "w") as file:
    file.write("rule\tlimit\tratio\tx_um\ty_um\tinstance\tmaster\n")
    for marker in markers:
        center = marker["box"].center()
        ratio = "" if marker["ratio"] is None else f"{marker['ratio']:.1f}"
        file.write(f"{marker['rule']}\t{limits[marker['rule']]}\t{ratio}\t{center.x:.3f}\t{center.y:.3f}\t"
                   f"{marker['instance']}\t{marker['master']}\n")

# A gate over the ratio at one layer is over it at every layer above, and a
# cell input has a gate in each well, so the table gives one row an instance:
# its first rule, the ratio there and after the last layer.
order = [f"Ant.b_{name}" for name in metals] + [f"Ant.d_{name}" for name in vias]
groups = defaultdict(list)
for marker in markers:
    center = marker["box"].center()
    place = marker["instance"] or f"{center.x:.3f},{center.y:.3f}"
    groups[(marker["rule"][:5], place)].append(marker)

rows = []
for (family, place), group in groups.items():
    group.sort(key=lambda marker: order.index(marker["rule"]) if marker["rule"] in order else -1)
    first = group[0]
    ratios = [marker["ratio"] for marker in group if marker["ratio"] is not None]
    at_first = [marker["ratio"] for marker in group if marker["rule"] == first["rule"] and marker["ratio"] is not None]
    gate_count = len({(round(marker["box"].center().x, 3), round(marker["box"].center().y, 3)) for marker in group})
    center = first["box"].center()
    rows.append((first["rule"], gate_count, len(group), limits[first["rule"]],
                 max(at_first) if at_first else None, max(ratios) if ratios else None,
                 center.x, center.y, first["instance"], first["master"]))
rows.sort(key=lambda row: (order.index(row[0]) if row[0] in order else -1, row[6], row[7]))

print()
print("Strict antenna markers, one row an instance")
print(f"{'First rule':<16} {'Gates':>5} {'Markers':>7} {'Limit':>6} {'Ratio':>7} {'Final':>7} "
      f"{'x (um)':>9} {'y (um)':>9}  Instance (cell)")
for rule, gate_count, count, limit, ratio, final, x, y, instance, master in rows:
    ratio = "-" if ratio is None else f"{ratio:.1f}"
    final = "-" if final is None else f"{final:.1f}"
    limit = "-" if limit is None else f"{limit:g}"
    print(f"{rule:<16} {gate_count:>5} {count:>7} {limit:>6} {ratio:>7} {final:>7} "
          f"{x:>9.3f} {y:>9.3f}  {instance or '-'} ({master})")
if not rows:
    print("(none)")
print()

summary = (f"antenna strict: {len(markers)} markers on {len(rows)} instances in {args.gds} "
           f"({report}, KLayout {seconds:.0f} s on {args.threads} threads)")
with open(os.path.join(args.out, "summary.txt"), "w") as file:
    file.write(summary + "\n")
print(summary)
if markers:
    fail(f"{len(rows)} instances above the kit's antenna ratios")
print("antenna strict: PASS")
