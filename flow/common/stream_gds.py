# ==============================================================================
# stream_gds.py
# Final DEF to GDS, with cell and macro layouts merged
# ==============================================================================

import json
import sys

import klayout.db as db

# ------------------------------------------------------------------------------
# Inputs from the finish stage
# ------------------------------------------------------------------------------

with open(sys.argv[1]) as file:
    stream = json.load(file)

for key in ("def", "gds_out", "top", "lyt", "map", "lef", "gds"):
    if not stream.get(key):
        sys.exit(f"stream_gds: {sys.argv[1]} gives no {key}")

# ------------------------------------------------------------------------------
# Reader settings
# ------------------------------------------------------------------------------

# The technology file's LEF and map paths count from the DEF's folder, so
# every path is given here in full.
technology = db.Technology()
technology.load(stream["lyt"])
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = stream["map"]
config.lef_files = stream["lef"]
config.read_lef_with_def = False
config.paths_relative_to_cwd = True
config.macro_layout_files = stream["gds"]

# Outlines, blockages and regions have no layer in the kit's decks.
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_obstructions = False
config.produce_blockages = False

# Ports get pin shapes and labels, which the layout-versus-schematic check
# needs to find them.
config.produce_pins = True
config.produce_labels = True

# ------------------------------------------------------------------------------
# Read and check
# ------------------------------------------------------------------------------

layout = db.Layout()
layout.read(stream["def"], options)

if not layout.has_cell(stream["top"]):
    sys.exit(f"stream_gds: {stream['def']} holds no cell {stream['top']}")
top = layout.cell(stream["top"])

# A cell that the DEF places but that no layout fills stays empty, and the
# GDS would pass on without it.
empty = sorted(
    layout.cell(index).name
    for index in top.each_child_cell()
    if layout.cell(index).bbox().empty()
)
via_prefix = config.via_cellname_prefix
empty = [name for name in empty if not name.startswith(via_prefix)]
if empty:
    sys.exit(f"stream_gds: no layout for {len(empty)} cells, such as {', '.join(empty[:5])}")

# ------------------------------------------------------------------------------
# Write
# ------------------------------------------------------------------------------

save = db.SaveLayoutOptions()
save.format = "GDS2"
save.write_context_info = False

# Without the dates in its header the stream is the same file every time, so
# a rebuild that changes nothing keeps the checksums that sign-off recorded.
save.gds2_write_timestamps = False
top.write(stream["gds_out"], save)

print(f"stream_gds: wrote {stream['gds_out']}, {top.child_instances()} instances, "
      f"{len(list(top.each_child_cell()))} cells")
