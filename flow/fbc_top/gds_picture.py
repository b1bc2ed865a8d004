# ==============================================================================
# gds_picture.py
# Picture of the merged top GDS, partitions and SRAMs
# ==============================================================================

import re
import sys
import time

import klayout.db as db
import klayout.lay as lay

# ------------------------------------------------------------------------------
# Cells, layers and colours
# ------------------------------------------------------------------------------

PARTITION = "fbc_part"
SRAM = re.compile(r"RM_IHPSG13_1P_(\d+x\d+)_")
LOGIC = re.compile(r"sg13g2_(?!fill|decap)")
TOP_METALS = ["126/0", "134/0"]
BACKGROUND = "#16181d"

# Drawn in this order, so the last is on top.
#  layer           fill       frame      width
STYLES = [
    ("die",         0x16181d,  0x5a606c,  1),
    ("grid",        0x2a2e36,  0x2a2e36,  0),
    ("partition",   0x27313f,  0x9db4d0,  2),
    ("part_logic",  0x4f87c2,  0x4f87c2,  0),
    ("top_logic",   0x6cc08a,  0x6cc08a,  0),
    ("sram",        0xe0a23a,  0xfff0c8,  2),
    ("label",       0xf4f4f4,  0xf4f4f4,  0),
    ("sram_label",  0x2a1d05,  0x2a1d05,  0),
]

LABEL_HEIGHT = 56.0
SRAM_LABEL_HEIGHT = 38.0


def fail(message):
    sys.exit(f"gds_picture: {message}")


def label(region, lines, centre, height):
    generator = db.TextGenerator.default_generator()
    for row, text in enumerate(lines):
        glyphs = generator.text(text, layout.dbu, height / generator.dheight())
        box = glyphs.bbox()
        shift = int((len(lines) - 1 - 2 * row) * 0.75 * height / layout.dbu)
        region.insert(glyphs.moved(centre.x - box.center().x, centre.y - box.center().y + shift))


# ------------------------------------------------------------------------------
# Layout and its blocks
# ------------------------------------------------------------------------------

if len(sys.argv) != 4:
    fail("usage: gds_picture.py GDS OUT_PNG WIDTH_PX")
gds_path, png_path, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
start = time.time()

layout = db.Layout()
layout.read(gds_path)
top = layout.top_cell()
partition = layout.cell(PARTITION)
if partition is None:
    fail(f"{gds_path} has no {PARTITION} cell")
sram_cells = [cell.cell_index() for cell in layout.each_cell() if SRAM.match(cell.name)]

layers = {name: layout.layer(1000 + number, 0) for number, (name, *_) in enumerate(STYLES)}
pictures = {name: db.Region() for name in layers}

# ------------------------------------------------------------------------------
# Standard-cell area, once per partition master
# ------------------------------------------------------------------------------

for cell, name in ((partition, "part_logic"), (top, "top_logic")):
    area = db.Region()
    for instance in cell.each_inst():
        if LOGIC.match(layout.cell(instance.cell_index).name):
            area.insert(instance.bbox())
    cell.shapes(layers[name]).insert(area.merged())

# ------------------------------------------------------------------------------
# Partitions and SRAMs in top coordinates
# ------------------------------------------------------------------------------

partitions = 0
for instance in top.each_inst():
    if instance.cell_index == partition.cell_index():
        box = instance.bbox()
        pictures["partition"].insert(box)
        name = dict(layout.properties(instance.prop_id)).get(1, PARTITION)
        label(pictures["label"], [name], box.center(), LABEL_HEIGHT)
        partitions += 1

srams = 0
walk = top.begin_instances_rec()
walk.targets = sram_cells
walk.overlapping = False
while not walk.at_end():
    instance = walk.current_inst_element().inst()
    box = instance.bbox().transformed(walk.trans())
    size = SRAM.match(layout.cell(instance.cell_index).name).group(1)
    name = dict(layout.properties(instance.prop_id)).get(1, "sram.").split(".")[-2]
    pictures["sram"].insert(box)
    label(pictures["sram_label"], [name, size], box.center(), SRAM_LABEL_HEIGHT)
    srams += 1
    walk.next()

if partitions == 0 or srams == 0:
    fail(f"{gds_path} has {partitions} partitions and {srams} SRAMs")
pictures["die"].insert(top.bbox())
for name, region in pictures.items():
    top.shapes(layers[name]).insert(region)

# ------------------------------------------------------------------------------
# Rendering
# ------------------------------------------------------------------------------

view = lay.LayoutView()
view.set_config("background-color", BACKGROUND)
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.clear_layers()

sources = {name: [f"{1000 + number}/0"] for number, (name, *_) in enumerate(STYLES)}
sources["grid"] = TOP_METALS
for name, fill, frame, line_width in STYLES:
    for source in sources[name]:
        node = lay.LayerPropertiesNode()
        node.source = f"{source}@1"
        node.fill_color = fill
        node.frame_color = frame
        node.width = line_width
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)

view.max_hier()
die = top.dbbox().enlarged(40.0, 40.0)
height = int(round(width * die.height() / die.width()))
view.save_image_with_options(png_path, width, height, 0, 2, 0, die, False)

print(f"gds_picture: {png_path}, {width} x {height} pixels, {partitions} partitions, "
      f"{srams} SRAMs, {time.time() - start:.0f} s")
