# ==============================================================================
# overflow_survey.py
# What lies under each global-route overflow edge
# ==============================================================================

import argparse
import collections
import csv
import re

import numpy as np

GCELL = 7.2
HALO = 20.0

# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------


def read_tsv(path):
    with open(path) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def read_edges(report):
    pattern = re.compile(
        r"violation type: (\w+) congestion\n\tsrcs: (.*)\n\tcomment: capacity:(\d+) usage:(\d+) congestion:(\d+)\n"
        r"\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
    edges = []
    for match in pattern.finditer(open(report).read()):
        x1, y1, x2, y2 = (float(match.group(i)) for i in range(6, 10))
        direction = "H" if match.group(1) == "Horizontal" else "V"
        # The box is the gcell west or south of the overloaded edge, which
        # is its east or north side.
        if direction == "H":
            line = (x2, y1, x2, y2)
        else:
            line = (x1, y2, x2, y2)
        edges.append({
            "direction": direction, "box": (x1, y1, x2, y2), "line": line,
            "mid": ((line[0] + line[2]) / 2, (line[1] + line[3]) / 2),
            "capacity": int(match.group(3)), "usage": int(match.group(4)),
            "overflow": int(match.group(5)),
            "nets": {name.replace("net:", "") for name in match.group(2).split()},
        })
    return edges


def read_crossings(path):
    """Nets crossing each gcell edge, by direction, layer and west or south gcell."""
    crossings = collections.defaultdict(set)
    net = None
    for line in open(path):
        fields = line.split()
        if len(fields) == 1 and fields[0] not in "()":
            net = fields[0]
            continue
        if len(fields) != 6 or fields[2] != fields[5]:
            continue
        x1, y1, x2, y2 = (int(fields[i]) / 1000.0 for i in (0, 1, 3, 4))
        if y1 == y2 and x1 != x2:
            low, high = sorted((int(x1 // GCELL), int(x2 // GCELL)))
            for column in range(low, high):
                crossings[("H", fields[2], column, int(y1 // GCELL))].add(net)
        elif x1 == x2 and y1 != y2:
            low, high = sorted((int(y1 // GCELL), int(y2 // GCELL)))
            for row in range(low, high):
                crossings[("V", fields[2], int(x1 // GCELL), row)].add(net)
    return crossings


class Layout:
    def __init__(self, prefix):
        self.insts = read_tsv(prefix + ".insts.tsv")
        self.nets = {row["name"]: row for row in read_tsv(prefix + ".nets.tsv")}
        self.supply = read_tsv(prefix + ".supply.tsv")
        self.macro_pins = read_tsv(prefix + ".macro_pins.tsv")
        self.rows, self.blockages, self.obstructions = [], [], []
        for fields in (line.rstrip("\n").split("\t") for line in open(prefix + ".outline.tsv")):
            box = tuple(float(value) for value in fields[1:5])
            if fields[0] == "die":
                self.die = box
            elif fields[0] == "core":
                self.core = box
            elif fields[0] == "row":
                self.rows.append(box)
            elif fields[0] == "placement_blockage":
                self.blockages.append(box)
            elif fields[0] == "routing_blockage":
                self.obstructions.append((box, fields[5]))
        self.cells = [inst for inst in self.insts if inst["kind"] != "macro"]
        self.macros = [inst for inst in self.insts if inst["kind"] == "macro"]
        self.cell_box = np.array([[float(c["x_um"]), float(c["y_um"]),
                                   float(c["x_um"]) + float(c["width_um"]),
                                   float(c["y_um"]) + float(c["height_um"])] for c in self.cells])
        self.cell_pins = np.array([int(c["signal_pins"]) for c in self.cells])
        self.row_box = np.array(self.rows)


def overlap(boxes, window):
    x1, y1, x2, y2 = window
    width = np.clip(np.minimum(boxes[:, 2], x2) - np.maximum(boxes[:, 0], x1), 0, None)
    height = np.clip(np.minimum(boxes[:, 3], y2) - np.maximum(boxes[:, 1], y1), 0, None)
    return width * height


def box_distance(box, point):
    dx = max(box[0] - point[0], 0, point[0] - box[2])
    dy = max(box[1] - point[1], 0, point[1] - box[3])
    return (dx * dx + dy * dy) ** 0.5


def module(name):
    return name.split(".")[0] if name.startswith("u_") else "(top)"

# ------------------------------------------------------------------------------
# Window figures
# ------------------------------------------------------------------------------


def window_figures(layout, centre, size):
    half = size / 2
    window = (centre[0] - half, centre[1] - half, centre[0] + half, centre[1] + half)
    cell_area = overlap(layout.cell_box, window)
    row_area = overlap(layout.row_box, window).sum()
    centres = (layout.cell_box[:, :2] + layout.cell_box[:, 2:]) / 2
    inside = ((centres[:, 0] >= window[0]) & (centres[:, 0] < window[2])
              & (centres[:, 1] >= window[1]) & (centres[:, 1] < window[3]))
    shares = collections.Counter()
    for index in np.nonzero(cell_area)[0]:
        shares[module(layout.cells[index]["name"])] += cell_area[index]
    kinds = collections.Counter(layout.cells[index]["kind"] for index in np.nonzero(inside)[0])
    straps = sorted({(float(s["x1_um"]), float(s["x2_um"])) for s in layout.supply
                     if s["layer"] == "TopMetal1"
                     and float(s["x1_um"]) < window[2] and float(s["x2_um"]) > window[0]
                     and float(s["y2_um"]) - float(s["y1_um"]) > size})
    via_stacks = sum(1 for s in layout.supply if s["layer"] == "Metal2"
                     and float(s["x1_um"]) < window[2] and float(s["x2_um"]) > window[0]
                     and float(s["y1_um"]) < window[3] and float(s["y2_um"]) > window[1])
    return {
        "density": cell_area.sum() / row_area if row_area > 0 else float("nan"),
        "row_share": row_area / (size * size),
        "pins_per_um2": layout.cell_pins[inside].sum() / (size * size),
        "gates": kinds["gate"], "clock_buffers": kinds["clock_buffer"], "flops": kinds["flop"],
        "modules": ", ".join(f"{name} {area / cell_area.sum():.0%}"
                             for name, area in shares.most_common(3)) if cell_area.sum() else "-",
        "straps": straps, "via_stacks_m2": via_stacks,
        "blockages": [box for box in layout.blockages
                      if box[0] < window[2] and box[2] > window[0] and box[1] < window[3] and box[3] > window[1]],
        "obstructions": [item for item in layout.obstructions
                         if item[0][0] < window[2] and item[0][2] > window[0]
                         and item[0][1] < window[3] and item[0][3] > window[1]],
    }


def tiled_figures(layout, size):
    """Density and pin density of every full window of a tiling of the core."""
    densities, pins = [], []
    x1, y1, x2, y2 = layout.core
    centres = (layout.cell_box[:, :2] + layout.cell_box[:, 2:]) / 2
    for left in np.arange(x1, x2 - size, size):
        for bottom in np.arange(y1, y2 - size, size):
            window = (left, bottom, left + size, bottom + size)
            row_area = overlap(layout.row_box, window).sum()
            if row_area < 0.9 * size * size:
                continue
            densities.append(overlap(layout.cell_box, window).sum() / row_area)
            inside = ((centres[:, 0] >= left) & (centres[:, 0] < left + size)
                      & (centres[:, 1] >= bottom) & (centres[:, 1] < bottom + size))
            pins.append(layout.cell_pins[inside].sum() / (size * size))
    return np.array(densities), np.array(pins)


def nearby_gates(layout, point, radius):
    found = []
    for inst in layout.insts:
        if inst["kind"] != "gate":
            continue
        x = float(inst["x_um"]) + float(inst["width_um"]) / 2
        y = float(inst["y_um"]) + float(inst["height_um"]) / 2
        distance = abs(x - point[0]) + abs(y - point[1])
        if distance <= radius:
            found.append((distance, inst["name"]))
    return sorted(found)


def macro_context(layout, point):
    rows = []
    for macro in layout.macros:
        box = (float(macro["x_um"]), float(macro["y_um"]),
               float(macro["x_um"]) + float(macro["width_um"]), float(macro["y_um"]) + float(macro["height_um"]))
        pins = [p for p in layout.macro_pins if p["inst"] == macro["name"]]
        mouth = (min(float(p["x1_um"]) for p in pins), min(float(p["y1_um"]) for p in pins),
                 max(float(p["x2_um"]) for p in pins), max(float(p["y2_um"]) for p in pins))
        rows.append((box_distance(box, point), macro["name"], box_distance(mouth, point)))
    return sorted(rows)[0]

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------


def layer_usage(crossings, layout, edge, layers):
    x1, y1 = edge["box"][:2]
    column, row = int(round(x1 / GCELL)), int(round(y1 / GCELL))
    usage = {}
    for layer in layers:
        nets = crossings.get((edge["direction"], layer, column, row), set())
        ruled = sum(1 for net in nets if layout.nets.get(net, {}).get("rule", "-") != "-")
        usage[layer] = (len(nets), ruled)
    return usage


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--segments", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--reference-segments", required=True)
    parser.add_argument("--window", type=float, default=20.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    edges = read_edges(args.report)
    layout = Layout(args.layout)
    reference = Layout(args.reference)
    crossings = read_crossings(args.segments)
    reference_crossings = read_crossings(args.reference_segments)

    lines = []
    table = [["edge", "direction", "layer", "x1_um", "y1_um", "x2_um", "y2_um", "capacity_2d", "usage_2d",
              "overflow", "nets_per_layer", "clock_nets", "density", "density_rel14", "pins_um2",
              "pins_um2_rel14", "gates_40um", "gates_40um_rel14", "clock_buffers", "clock_buffers_rel14",
              "tm1_strap", "nearest_macro", "macro_um", "pin_mouth_um", "modules", "usage_2d_rel14"]]

    densities, pins = tiled_figures(layout, args.window)
    reference_densities, reference_pins = tiled_figures(reference, args.window)
    for name, values, ref_values in (("density", densities, reference_densities),
                                     ("pins per um2", pins, reference_pins)):
        lines.append(f"{args.window:.0f} um windows, {name}: release 2.0 median {np.median(values):.3f}, "
                     f"p90 {np.percentile(values, 90):.3f}, p99 {np.percentile(values, 99):.3f}, "
                     f"max {values.max():.3f} ({len(values)} windows); release 1.4 median "
                     f"{np.median(ref_values):.3f}, p90 {np.percentile(ref_values, 90):.3f}, "
                     f"p99 {np.percentile(ref_values, 99):.3f}, max {ref_values.max():.3f}")

    for number, edge in enumerate(edges, 1):
        layers = ["Metal1", "Metal3", "Metal5"] if edge["direction"] == "H" else ["Metal2", "Metal4"]
        usage = layer_usage(crossings, layout, edge, layers)
        reference_usage = layer_usage(reference_crossings, reference, edge, layers)
        here = window_figures(layout, edge["mid"], args.window)
        there = window_figures(reference, edge["mid"], args.window)
        gates = nearby_gates(layout, edge["mid"], 40.0)
        clock_nets = sorted(net for net in edge["nets"]
                            if layout.nets.get(net, {}).get("sig_type") == "CLOCK")
        macro_distance, macro_name, mouth_distance = macro_context(layout, edge["mid"])
        # Only Metal2 carries vertical overflow and only Metal3 horizontal in
        # the final congestion table, so each edge is charged to that layer.
        layer = "Metal3" if edge["direction"] == "H" else "Metal2"
        table.append([
            f"E{number}", edge["direction"], layer, *(f"{value:.1f}" for value in edge["line"]),
            edge["capacity"], edge["usage"], edge["overflow"],
            " ".join(f"{name}:{count}" + (f"({ruled} ndr)" if ruled else "") for name, (count, ruled) in usage.items()),
            " ".join(clock_nets) or "-",
            f"{here['density']:.2f}", f"{there['density']:.2f}",
            f"{here['pins_per_um2']:.3f}", f"{there['pins_per_um2']:.3f}",
            len(gates), len(nearby_gates(reference, edge["mid"], 40.0)),
            here["clock_buffers"], there["clock_buffers"],
            " ".join(f"{a:.1f}-{b:.1f}" for a, b in here["straps"]) or "-",
            macro_name, f"{macro_distance:.0f}", f"{mouth_distance:.0f}", here["modules"],
            sum(count + 2 * ruled for count, ruled in reference_usage.values()),
        ])
        lines.append(f"E{number} {edge['direction']} {layer} edge {edge['line']} gcell {edge['box']}")
        lines.append(f"  release 2.0: capacity {edge['capacity']} usage {edge['usage']} overflow {edge['overflow']}, "
                     f"crossings {usage}, clock nets {clock_nets or '-'}")
        lines.append(f"  release 1.4 same edge: crossings {reference_usage}")
        for label, figures in (("release 2.0", here), ("release 1.4", there)):
            lines.append(f"  {label} {args.window:.0f} um window: density {figures['density']:.3f} "
                         f"(rows {figures['row_share']:.0%} of window), pins {figures['pins_per_um2']:.3f}/um2, "
                         f"gates {figures['gates']}, clock buffers {figures['clock_buffers']}, flops {figures['flops']}, "
                         f"straps {figures['straps'] or '-'}, Metal2 via shapes {figures['via_stacks_m2']}, "
                         f"placement blockages {figures['blockages'] or '-'}, "
                         f"routing blockages {figures['obstructions'] or '-'}, modules {figures['modules']}")
        lines.append(f"  gates within 40 um (Manhattan): {[(round(d, 1), n) for d, n in gates] or '-'}")
        lines.append(f"  nearest macro {macro_name} {macro_distance:.0f} um, its pin mouth {mouth_distance:.0f} um, "
                     f"halo edge {max(macro_distance - HALO, 0):.0f} um")

    with open(args.out + ".tsv", "w") as handle:
        for row in table:
            handle.write("\t".join(str(value) for value in row) + "\n")
    with open(args.out + ".txt", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
