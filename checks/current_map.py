#!/usr/bin/env python3
# ==============================================================================
# current_map.py
# Picture of the top's grid current density
# ==============================================================================

import argparse
import csv
import os
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, str(Path(__file__).resolve().parent))
from current_density import ROUTING, CheckError, Shapes, judge, read_limits  # noqa: E402

# ------------------------------------------------------------------------------
# Cells, bins and colours
# ------------------------------------------------------------------------------

PARTITION = "fbc_part"
SRAM = re.compile(r"RM_IHPSG13_")
ORIENTS = {"N": "R0", "FN": "MY", "FS": "MX", "S": "R180"}
BACKGROUND = "#16181d"

# Percent of the limit, each bin up to its bound
#  bound   colour
BINS = [
    (1.0,    0x34527c),
    (5.0,    0x2f9bd0),
    (10.0,   0x45c27a),
    (25.0,   0xe6c84a),
    (50.0,   0xf08a30),
    (100.0,  0xe8423a),
    (None,   0xff4dff),
]

# Drawn in this order, so the last is on top. A hollow layer shows its
# frame only.
#  layer        fill       frame      width  hollow
OUTLINES = [
    ("die",       0x16181d,  0x4a505c,  1,     True),
    ("partition", 0x16181d,  0x6c7a8e,  1,     True),
    ("sram",      0x16181d,  0x8a7a5a,  1,     True),
]
OVERLAYS = [
    ("backdrop",  0x0c0d10,  0x0c0d10,  0,     False),
    ("marker",    0xffffff,  0xffffff,  0,     False),
    ("label",     0xf4f4f4,  0xf4f4f4,  0,     False),
]

TEXT_HEIGHT = 40.0
MARKER_RADIUS = 30.0
MARKER_RING = 7.0
MARGIN = 40.0


def fail(message):
    sys.exit(f"current map: {message}")


# ------------------------------------------------------------------------------
# Views of the top and the partition
# ------------------------------------------------------------------------------

def read_def(path):
    """Die box and placed partitions and SRAMs, in microns."""
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    units = die = None
    components = []
    statement = ""
    inside = False
    with path.open() as handle:
        for line in handle:
            words = line.split()
            if not inside:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(words[3])
                elif words[:1] == ["DIEAREA"]:
                    die = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                elif words[:1] == ["COMPONENTS"]:
                    inside = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            found = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
            if found and (found.group(2) == PARTITION or SRAM.match(found.group(2))):
                place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
                if not place or place.group(3) not in ORIENTS:
                    raise CheckError(f"{path}: cannot place '{statement.strip()}'")
                components.append((found.group(1), found.group(2), int(place.group(1)), int(place.group(2)),
                                   ORIENTS[place.group(3)]))
            statement = ""
    if not inside or units is None or die is None or len(die) != 4:
        raise CheckError(f"{path} has no units, die area or components")
    scaled = [(name, master, x / units, y / units, orient) for name, master, x, y, orient in components]
    return db.DBox(*(value / units for value in die)), scaled


def read_sizes(paths):
    """SIZE of every macro in the LEFs."""
    sizes = {}
    for path in paths:
        if not path.is_file():
            raise CheckError(f"{path} is missing")
        macro = None
        for line in path.read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"] and len(words) == 2:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro and len(words) >= 4 and words[2] == "BY":
                sizes[macro] = (float(words[1]), float(words[3]))
                macro = None
    return sizes


def placed(x, y, corner, orient, size):
    if orient in ("MY", "R180"):
        x = size[0] - x
    if orient in ("MX", "R180"):
        y = size[1] - y
    return corner[0] + x, corner[1] + y


def placed_box(box, corner, orient, size):
    return db.DBox(db.DPoint(*placed(box.left, box.bottom, corner, orient, size)),
                   db.DPoint(*placed(box.right, box.top, corner, orient, size)))


# ------------------------------------------------------------------------------
# Judged pieces and their extents
# ------------------------------------------------------------------------------

def solution(folder, level, workload, limits, scale):
    """Every judged piece of both rails as (layer, percent, net, x, y, cuts or width), and the shapes."""
    shapes = Shapes(folder / f"{level}_shapes.tsv")
    pieces = []
    for net in ("VDD", "VSS"):
        _, judged, _, _ = judge(folder / f"{level}_{net}_{workload}.em.csv", shapes, net, limits)
        pieces += [(layer, percent * scale, net, x, y, size) for layer, percent, _, size, x, y in judged]
    return pieces, shapes


def extents(folder, level, workload, layer, pieces, shapes):
    """Box of every piece on one layer, wires from their segment and vias from their shape."""
    boxes = []
    if layer not in ROUTING:
        for _, percent, net, x, y, cuts in pieces:
            vias = [shape for shape in shapes.at(net, layer, x, y) if shape[0] == "via" and shape[7] == cuts
                    and (shape[3] + shape[5]) / 2 == x and (shape[4] + shape[6]) / 2 == y]
            if not vias:
                raise CheckError(f"no via of {net} on {layer} stands at ({x}, {y})")
            boxes.append((percent, db.DBox(*vias[0][3:7])))
        return boxes

    # The judged wires keep the order of the solution's rows, so each is
    # matched to the next row of its layer with the same centre.
    for net in ("VDD", "VSS"):
        wires = [piece for piece in pieces if piece[2] == net]
        index = 0
        path = folder / f"{level}_{net}_{workload}.em.csv"
        with path.open() as handle:
            reader = csv.reader(handle)
            next(reader)
            for row in reader:
                if index == len(wires):
                    break
                if row[0] != layer or row[3] != layer:
                    continue
                x0, y0, x1, y1 = (float(value) for value in (row[1], row[2], row[4], row[5]))
                _, percent, _, x, y, width = wires[index]
                if (x0 + x1) / 2 != x or (y0 + y1) / 2 != y:
                    continue
                half = width / 2
                if y0 == y1 and x0 != x1:
                    box = db.DBox(min(x0, x1), y - half, max(x0, x1), y + half)
                elif x0 == x1 and y0 != y1:
                    box = db.DBox(x - half, min(y0, y1), x + half, max(y0, y1))
                else:
                    box = db.DBox(x - half, y - half, x + half, y + half)
                boxes.append((percent, box))
                index += 1
        if index != len(wires):
            raise CheckError(f"{path}: {len(wires) - index} of {len(wires)} {layer} pieces have no segment")
    return boxes


def bin_of(percent):
    for index, (bound, _) in enumerate(BINS):
        if bound is None or percent <= bound:
            return index


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

parser = argparse.ArgumentParser(description="Picture of the top's grid current density")
parser.add_argument("--workload", default="func")
parser.add_argument("--def", dest="top_def", type=Path, required=True, help="the top's final DEF")
parser.add_argument("--lef", type=Path, required=True, help="the partition's LEF")
parser.add_argument("--part-def", type=Path, required=True, help="the partition's final DEF, for its SRAMs")
parser.add_argument("--sram-lefs", type=Path, required=True, help="folder of the kit's SRAM LEFs")
parser.add_argument("--tech-lef", type=Path,
                    default=Path(os.environ.get("PDK_ROOT", "/nonexistent")) /
                    "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef")
parser.add_argument("--power-scale", type=float, default=1.25)
parser.add_argument("--run", default="", help="the run that made the layouts")
parser.add_argument("--width", type=int, default=1200, help="pixels")
parser.add_argument("folder", type=Path, help="the current check's folder of the workload")
parser.add_argument("png", type=Path)
args = parser.parse_args()

# A failed run leaves no picture behind.
args.png.unlink(missing_ok=True)
workload = args.workload

try:
    limits = read_limits(args.tech_lef)
    die, components = read_def(args.top_def)
    _, part_components = read_def(args.part_def)
    sizes = read_sizes([args.lef])
    if PARTITION not in sizes:
        raise CheckError(f"{args.lef} gives no SIZE of {PARTITION}")
    part_size = sizes[PARTITION]

    # Partitions and SRAMs in the top's frame
    instances = [(name, (x, y), orient) for name, master, x, y, orient in components if master == PARTITION]
    srams = [(master, (x, y), orient, None) for name, master, x, y, orient in components if SRAM.match(master)]
    srams += [(master, (x, y), orient, instance) for name, master, x, y, orient in part_components
              if SRAM.match(master) for instance in instances]
    if not instances or not srams:
        raise CheckError(f"{args.top_def} places {len(instances)} partitions and {len(srams)} SRAMs")
    sizes.update(read_sizes({args.sram_lefs / f"{master}.lef" for master, *_ in srams}))
    sram_boxes = []
    for master, corner, orient, instance in srams:
        if master not in sizes:
            raise CheckError(f"{args.sram_lefs / master}.lef gives no SIZE of {master}")
        box = db.DBox(corner[0], corner[1], corner[0] + sizes[master][0], corner[1] + sizes[master][1])
        if instance:
            box = placed_box(box, instance[1], instance[2], part_size)
        sram_boxes.append(box)

    # The top's solution, its worst layer drawn whole
    top_pieces, top_shapes = solution(args.folder, "fbc_top", workload, limits, args.power_scale)
    worst = max(top_pieces, key=lambda piece: piece[1])
    layer = worst[0]
    drawn = extents(args.folder, "fbc_top", workload, layer,
                    [piece for piece in top_pieces if piece[0] == layer], top_shapes)

    # Each instance's own worst piece, moved into the top's frame
    marks = [("top",) + worst[:2] + worst[3:5]]
    for name, corner, orient in instances:
        pieces, _ = solution(args.folder / name, PARTITION, workload, limits, args.power_scale)
        piece = max(pieces, key=lambda piece: piece[1])
        marks.append((name, piece[0], piece[1]) + placed(piece[3], piece[4], corner, orient, part_size))
except (CheckError, OSError, ValueError, IndexError) as error:
    fail(error)

# ------------------------------------------------------------------------------
# Shapes of the picture
# ------------------------------------------------------------------------------

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("current_map")
names = [name for name, *_ in OUTLINES] + [f"bin{index}" for index in range(len(BINS))] + \
        [name for name, *_ in OVERLAYS]
layers = {name: layout.layer(1000 + number, 0) for number, name in enumerate(names)}
generator = db.TextGenerator.default_generator()


def text_width(line):
    return generator.text(line, layout.dbu, TEXT_HEIGHT / generator.dheight()).bbox().width() * layout.dbu


def label(line, left, bottom, backdrop=False):
    glyphs = generator.text(line, layout.dbu, TEXT_HEIGHT / generator.dheight())
    glyphs.move(int(left / layout.dbu) - glyphs.bbox().left, int(bottom / layout.dbu) - glyphs.bbox().bottom)
    top.shapes(layers["label"]).insert(glyphs)
    if backdrop:
        top.shapes(layers["backdrop"]).insert(glyphs.bbox().enlarged(int(8.0 / layout.dbu)))


top.shapes(layers["die"]).insert(die)
for name, corner, orient in instances:
    top.shapes(layers["partition"]).insert(db.DBox(corner[0], corner[1], corner[0] + part_size[0],
                                                   corner[1] + part_size[1]))
for box in sram_boxes:
    top.shapes(layers["sram"]).insert(box)

counts = [0] * len(BINS)
for percent, box in drawn:
    index = bin_of(percent)
    counts[index] += 1
    top.shapes(layers[f"bin{index}"]).insert(box)

# Each label stands under or over its ring, towards the die's nearer corner
# where it fits, because the spine along the middle holds most of the drawn
# pieces. A place that covers a ring or an earlier label is taken last.
taken = []
for name, mark_layer, percent, x, y in marks:
    ring = db.DBox(x - MARKER_RADIUS, y - MARKER_RADIUS, x + MARKER_RADIUS, y + MARKER_RADIUS)
    marker = db.Region(db.DPolygon.ellipse(ring, 48).to_itype(layout.dbu)) - \
        db.Region(db.DPolygon.ellipse(ring.enlarged(-MARKER_RING, -MARKER_RING), 48).to_itype(layout.dbu))
    top.shapes(layers["marker"]).insert(marker)
    taken.append(ring)

for name, mark_layer, percent, x, y in marks:
    line = f"{name} {mark_layer} {percent:.1f}%"
    width = text_width(line)
    gap = MARKER_RADIUS + 16.0
    rows = [y + gap, y - gap - TEXT_HEIGHT]
    lefts = [x + MARKER_RADIUS - width, x - MARKER_RADIUS]
    places = [db.DBox(left, bottom, left + width, bottom + TEXT_HEIGHT)
              for bottom in (rows if y > die.center().y else rows[::-1])
              for left in (lefts if x < die.center().x else lefts[::-1])]
    places.sort(key=lambda place: (not die.contains(place.p1) or not die.contains(place.p2),
                                   any(place.overlaps(other) for other in taken)))
    label(line, places[0].left, places[0].bottom, True)
    taken.append(places[0].enlarged(8.0, 8.0))

# Legend below the die
row = die.bottom - MARGIN - TEXT_HEIGHT
label(f"{layer} of the top, {workload} workload, {args.power_scale:g} x power, percent of the limit",
      die.left, row)
row -= 1.75 * TEXT_HEIGHT
label(f"own current density check, {args.run}" if args.run else "own current density check", die.left, row)
row -= 1.75 * TEXT_HEIGHT
label("rings mark the worst piece of the top and of each partition, any layer", die.left, row)
row -= 2 * TEXT_HEIGHT
step = die.width() / len(BINS)
for index, (bound, _) in enumerate(BINS):
    lower = BINS[index - 1][0] if index else None
    line = f"< {bound:g}" if lower is None else f"> {lower:g}" if bound is None else f"{lower:g}-{bound:g}"
    left = die.left + index * step
    top.shapes(layers[f"bin{index}"]).insert(db.DBox(left, row, left + TEXT_HEIGHT, row + TEXT_HEIGHT))
    label(line, left + 1.5 * TEXT_HEIGHT, row)

# ------------------------------------------------------------------------------
# Rendering
# ------------------------------------------------------------------------------

view = lay.LayoutView()
view.set_config("background-color", BACKGROUND)
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.clear_layers()

styles = OUTLINES + [(f"bin{index}", colour, colour, 2, False) for index, (_, colour) in enumerate(BINS)] + OVERLAYS
for name, fill, frame, line_width, hollow in styles:
    node = lay.LayerPropertiesNode()
    node.source = f"{1000 + names.index(name)}/0@1"
    node.fill_color = fill
    node.frame_color = frame
    node.width = line_width
    node.dither_pattern = 1 if hollow else 0
    view.insert_layer(view.end_layers(), node)

view.max_hier()
frame = top.dbbox().enlarged(MARGIN, MARGIN)
height = int(round(args.width * frame.height() / frame.width()))
partial = args.png.with_suffix(".part.png")
try:
    view.save_image_with_options(str(partial), args.width, height, 0, 2, 0, frame, False)
    os.replace(partial, args.png)
except (RuntimeError, OSError) as error:
    partial.unlink(missing_ok=True)
    fail(error)

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

print(f"current map: {args.png}, {args.width} x {height} pixels, {workload} workload in {args.folder}, "
      f"{args.power_scale:g} x power")
print(f"current map: {len(drawn)} pieces of {layer}, per bin " +
      ", ".join(f"{count}" for count in counts))
print("Mark      Layer      Limit (%)  x (um)     y (um)")
print("--------  ---------  ---------  ---------  ---------")
for name, mark_layer, percent, x, y in marks:
    print(f"{name:<8}  {mark_layer:<9}  {percent:9.2f}  {x:9.2f}  {y:9.2f}")
