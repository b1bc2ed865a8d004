# ==============================================================================
# window.py
# Window of a streamed GDS that keeps instance names
# ==============================================================================

# KLayout's own clip drops the instances' properties, which hold their names,
# so the window is cut here. Shapes and instances wholly inside are kept as
# they are, and the ones across the edge are cut one level at a time.

import sys

import klayout.db as db

source, target, top_name = sys.argv[1:4]
box_um = db.DBox(*map(float, sys.argv[4:8]))
keep = sys.argv[8:]

layout = db.Layout()
layout.read(source)
if not layout.has_cell(top_name):
    sys.exit(f"window: {source} holds no cell {top_name}")
top = layout.cell(top_name)
box = box_um.to_itype(layout.dbu)

# ------------------------------------------------------------------------------
# Instances that must lie inside
# ------------------------------------------------------------------------------


def find_path(path):
    cell = top
    trans = db.ICplxTrans()
    for name in path.split("/"):
        found = None
        for instance in cell.each_inst():
            if instance.property(1) == name:
                found = instance
                break
        if found is None:
            sys.exit(f"window: no instance {path} in {source}")
        trans = trans * found.cplx_trans
        cell = found.cell
    return trans * cell.bbox()


for path in keep:
    outline = find_path(path)
    if not box.contains(outline.p1) or not box.contains(outline.p2):
        sys.exit(f"window: {path} at {outline.to_dtype(layout.dbu)} lies outside the window")
    print(f"window: {path} at {outline.to_dtype(layout.dbu)}")

# ------------------------------------------------------------------------------
# Cut
# ------------------------------------------------------------------------------

layers = list(layout.layer_indexes())


def cut(cell, local):
    window = layout.create_cell(f"{cell.name}_window")
    for layer in layers:
        for shape in cell.shapes(layer).each_overlapping(local):
            if local.contains(shape.bbox().p1) and local.contains(shape.bbox().p2):
                window.shapes(layer).insert(shape)
            elif shape.polygon is not None:
                window.shapes(layer).insert(db.Region(shape.polygon) & db.Region(local))
    for instance in cell.each_overlapping_inst(local):
        for trans in instance.cell_inst.each_cplx_trans():
            outline = trans * instance.cell.bbox()
            if not outline.overlaps(local):
                continue
            if local.contains(outline.p1) and local.contains(outline.p2):
                child = instance.cell_index
            else:
                child = cut(instance.cell, trans.inverted() * local).cell_index()
            window.insert(db.CellInstArray(child, trans), instance.prop_id)
    return window


window = cut(top, box)
window.name = "window"
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.write_context_info = False
window.write(target, save)
print(f"window: wrote {target}, {box_um} um")
