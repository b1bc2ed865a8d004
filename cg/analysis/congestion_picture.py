# ==============================================================================
# congestion_picture.py
# Metal2 global-route demand map with overflow edges
# ==============================================================================

import argparse
import csv

import klayout.db as kdb
import klayout.lay as klay

from overflow_survey import GCELL, read_crossings, read_edges

# Metal2 counts 6 of its 15 tracks a gcell at the flow's 60% adjustment.
NOMINAL_TRACKS = 6

# Demand bins: upper bound in tracks, colour
BINS = [
    (2, 0x1a2a6c),
    (4, 0x2c7bb6),
    (5, 0x91cf60),
    (6, 0xfee08b),
    (7, 0xfc8d59),
    (99, 0xd7191c),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--segments", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--report", help="congestion report whose edges are marked")
    parser.add_argument("--title", default="")
    parser.add_argument("--out", required=True)
    parser.add_argument("--area", type=float, nargs=4, help="x1 y1 x2 y2 in um")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--text-size", type=float, default=8.0)
    args = parser.parse_args()

    nets = {row["name"]: row for row in csv.DictReader(open(args.layout + ".nets.tsv"), delimiter="\t")}
    outline = [line.rstrip("\n").split("\t") for line in open(args.layout + ".outline.tsv")]
    die = [float(value) for value in outline[0][1:5]]
    insts = list(csv.DictReader(open(args.layout + ".insts.tsv"), delimiter="\t"))
    supply = list(csv.DictReader(open(args.layout + ".supply.tsv"), delimiter="\t"))
    crossings = read_crossings(args.segments)

    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("congestion")

    def box(x1, y1, x2, y2):
        return kdb.DBox(x1, y1, x2, y2)

    # Demand of each gcell's north edge on Metal2, a ruled clock net at three
    bin_layers = [layout.layer(100 + index, 0) for index in range(len(BINS))]
    for (direction, layer, column, row), crossing in crossings.items():
        if direction != "V" or layer != "Metal2":
            continue
        demand = sum(3 if nets.get(net, {}).get("rule", "-") != "-" else 1 for net in crossing)
        index = next(i for i, (limit, _) in enumerate(BINS) if demand <= limit)
        top.shapes(bin_layers[index]).insert(
            box(column * GCELL, row * GCELL, (column + 1) * GCELL, (row + 1) * GCELL))

    die_layer = layout.layer(1, 0)
    top.shapes(die_layer).insert(box(*die))
    macro_layer = layout.layer(2, 0)
    gate_layer = layout.layer(3, 0)
    for inst in insts:
        x, y = float(inst["x_um"]), float(inst["y_um"])
        shape = box(x, y, x + float(inst["width_um"]), y + float(inst["height_um"]))
        if inst["kind"] == "macro":
            top.shapes(macro_layer).insert(shape)
        elif inst["kind"] == "gate":
            top.shapes(gate_layer).insert(shape.enlarged(2.0, 2.0))
    strap_layer = layout.layer(4, 0)
    for shape in supply:
        if shape["layer"] == "TopMetal1":
            top.shapes(strap_layer).insert(box(*(float(shape[key]) for key in ("x1_um", "y1_um", "x2_um", "y2_um"))))

    edge_layer = layout.layer(5, 0)
    text_layer = layout.layer(6, 0)
    if args.report:
        for number, edge in enumerate(read_edges(args.report), 1):
            x1, y1, x2, y2 = edge["line"]
            top.shapes(edge_layer).insert(box(x1 - 0.8, y1 - 0.8, x2 + 0.8, y2 + 0.8))
            top.shapes(text_layer).insert(kdb.DText(f"E{number}", kdb.DTrans(x2 + 1.5, y2 + 1.5)))
    if args.title:
        top.shapes(text_layer).insert(kdb.DText(args.title, kdb.DTrans(die[0] + 10, die[3] + 40)))

    # Legend above the die
    legend_x = die[0] + 10
    lower = 0
    for layer, (limit, _) in zip(bin_layers, BINS):
        top.shapes(layer).insert(box(legend_x, die[3] + 12, legend_x + 14, die[3] + 26))
        label = f"{lower}+" if limit >= 99 else (f"{lower}" if limit == lower else f"{lower}-{limit}")
        top.shapes(text_layer).insert(kdb.DText(label, kdb.DTrans(legend_x + 17, die[3] + 14)))
        lower = limit + 1
        legend_x += 70
    top.shapes(text_layer).insert(kdb.DText(
        f"Metal2 tracks used at the north edge of each gcell (counted capacity {NOMINAL_TRACKS} of 15)",
        kdb.DTrans(legend_x + 10, die[3] + 14)))

    # ------------------------------------------------------------------------------
    # Drawing
    # ------------------------------------------------------------------------------

    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("default-text-size", str(args.text_size))
    view.set_config("text-font", "1")
    index = view.show_layout(layout, False)
    view.active_cellview_index = index

    def style(layer, colour, dither, frame=None, width=1):
        node = klay.LayerPropertiesNode()
        node.source = f"{layout.get_info(layer).layer}/0@1"
        node.fill_color = colour
        node.frame_color = frame if frame is not None else colour
        node.dither_pattern = dither
        node.width = width
        view.insert_layer(view.end_layers(), node)

    for layer, (_, colour) in zip(bin_layers, BINS):
        style(layer, colour, 0)
    style(die_layer, 0x000000, 1, width=1)
    style(macro_layer, 0x606060, 5, width=2)
    style(strap_layer, 0x9e9e9e, 1, width=1)
    style(gate_layer, 0x000000, 1, frame=0xffffff, width=1)
    style(edge_layer, 0xff00ff, 0, frame=0xff00ff, width=3)
    style(text_layer, 0x000000, 1, width=1)

    view.max_hier()
    if args.area:
        view.zoom_box(kdb.DBox(*args.area))
    else:
        view.zoom_box(kdb.DBox(die[0] - 10, die[1] - 10, die[2] + 10, die[3] + 50))
    view.save_image(args.out, args.width, args.width)
    print(f"picture: {args.out}")


if __name__ == "__main__":
    main()
