#!/usr/bin/env python3
# ==============================================================================
# current_density.py
# Grid currents against the kit's limits
# ==============================================================================

import argparse
import collections
import csv
import os
import re
import sys
from pathlib import Path

ROUTING = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CUTS = {("Metal1", "Metal2"): "Via1", ("Metal2", "Metal3"): "Via2", ("Metal3", "Metal4"): "Via3",
        ("Metal4", "Metal5"): "Via4", ("Metal5", "TopMetal1"): "TopVia1", ("TopMetal1", "TopMetal2"): "TopVia2"}
LAYERS = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1",
          "TopMetal1", "TopVia2", "TopMetal2"]
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
          "Node1 Y location", "Current"]
BUCKET = 20.0
SLACK = 0.002

# Longest gap between two pieces of one partition pin in the grid model
GAP_REACH = 2.0


class CheckError(Exception):
    pass


# ------------------------------------------------------------------------------
# Limits
# ------------------------------------------------------------------------------

def read_limits(path):
    """DC average limit of every grid layer, in mA per um of width or per cut."""
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    limits = {}
    layer = kind = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2:
            layer, kind = words[1], None
        elif words[0] == "TYPE" and layer:
            kind = words[1]
        elif words[0] == "END" and len(words) == 2 and words[1] == layer:
            layer = None
        elif layer and words[0] in ("DCCURRENTDENSITY", "ACCURRENTDENSITY"):
            if words[0] == "ACCURRENTDENSITY" or words[1] != "AVERAGE" or len(words) != 4 or words[3] != ";":
                raise CheckError(f"{path}:{number}: cannot read '{line.strip()}'")
            limits[layer] = (kind, float(words[2]))
    for name in LAYERS:
        if name not in limits:
            raise CheckError(f"{path} gives no DCCURRENTDENSITY AVERAGE for {name}")
        expected = "ROUTING" if name in ROUTING else "CUT"
        if limits[name][0] != expected:
            raise CheckError(f"{path}: {name} is of type {limits[name][0]}, {expected} expected")
    return {name: limits[name][1] for name in LAYERS}


# ------------------------------------------------------------------------------
# Shapes
# ------------------------------------------------------------------------------

class Shapes:
    """Wires, vias and macro pins of one level, found by point."""

    def __init__(self, path):
        if not path.is_file():
            raise CheckError(f"{path} is missing")
        self.buckets = collections.defaultdict(list)
        self.count = 0
        with path.open() as handle:
            reader = csv.reader(handle, delimiter="\t")
            if next(reader, None) != ["kind", "net", "layer", "x1", "y1", "x2", "y2", "cuts", "owner"]:
                raise CheckError(f"{path} has no shape table header")
            for row in reader:
                try:
                    kind, net, layer, owner = row[0], row[1], row[2], row[8]
                    x1, y1, x2, y2 = (float(value) for value in row[3:7])
                    cuts = int(row[7])
                except (ValueError, IndexError):
                    raise CheckError(f"{path}: cannot parse {row}")
                if kind not in ("wire", "via", "pin") or (kind == "via") != (cuts > 0) or len(row) != 9:
                    raise CheckError(f"{path}: cannot parse {row}")
                shape = (kind, net, layer, x1, y1, x2, y2, cuts, owner, self.count)
                self.count += 1
                for bx in range(int(x1 // BUCKET), int(x2 // BUCKET) + 1):
                    for by in range(int(y1 // BUCKET), int(y2 // BUCKET) + 1):
                        self.buckets[(net, layer, bx, by)].append(shape)
        if self.count == 0:
            raise CheckError(f"{path} holds no shape")

    def at(self, net, layer, x, y):
        return [shape for shape in self.buckets[(net, layer, int(x // BUCKET), int(y // BUCKET))]
                if shape[3] - SLACK <= x <= shape[5] + SLACK and shape[4] - SLACK <= y <= shape[6] + SLACK]


# ------------------------------------------------------------------------------
# Pieces of one solution
# ------------------------------------------------------------------------------

def cross_section(wires, x0, y0, x1, y1):
    """Width of the metal across a piece, where the wire and the enclosures of
    vias overlap, from the shapes that hold the whole piece."""
    along_x = y0 == y1 and x0 != x1
    along_y = x0 == x1 and y0 != y1
    if not along_x and not along_y:
        return min(min(shape[5] - shape[3], shape[6] - shape[4]) for shape in wires)
    centre = y0 if along_x else x0
    spans = sorted((shape[4], shape[6]) if along_x else (shape[3], shape[5]) for shape in wires)
    low, high = spans[0]
    best = None
    for start, end in spans[1:] + [(float("inf"), float("inf"))]:
        if start <= high + 1e-6:
            high = max(high, end)
            continue
        if low - 1e-6 <= centre <= high + 1e-6:
            best = high - low if best is None else max(best, high - low)
        low, high = start, end
    return best if best is not None else min(end - start for start, end in spans)


# ------------------------------------------------------------------------------
# Solutions
# ------------------------------------------------------------------------------

def judge(em_path, shapes, net, limits):
    """Every piece of one rail's solution as (layer, percent, amps, size, x, y), and what was not judged."""
    if not em_path.is_file():
        raise CheckError(f"{em_path} is missing")
    judged = []
    skipped = collections.Counter()
    skipped_amps = collections.defaultdict(float)
    via_amps = collections.defaultdict(float)
    vias = {}
    rows = 0
    with em_path.open() as handle:
        reader = csv.reader(handle)
        if next(reader, None) != HEADER:
            raise CheckError(f"{em_path} has no current table header")
        for row in reader:
            try:
                layer0, x0, y0, layer1, x1, y1, amps = row
                x0, y0, x1, y1, amps = float(x0), float(y0), float(x1), float(y1), abs(float(amps))
            except ValueError:
                raise CheckError(f"{em_path}: cannot parse {row}")
            rows += 1

            # A via of the grid carries, over all its cuts, every piece that
            # the solver put through it.
            if layer0 != layer1:
                cut = CUTS.get((layer0, layer1)) or CUTS.get((layer1, layer0))
                if cut is None:
                    raise CheckError(f"{em_path}: {row} joins no two adjacent layers")
                # The solver's nodes stand on each layer's own grid, so a via
                # may hold only one end of its piece.
                first = [shape for shape in shapes.at(net, cut, x0, y0) if shape[0] == "via"]
                second = [shape for shape in shapes.at(net, cut, x1, y1) if shape[0] == "via"]
                found = [shape for shape in first if shape in second] or first + second
                if not found:
                    raise CheckError(f"{em_path}: no via of {net} on {cut} holds ({x0}, {y0}) or ({x1}, {y1})")
                via = min(found, key=lambda shape: (shape[7], shape[9]))
                via_amps[via[9]] += amps
                vias[via[9]] = via
                continue

            found = [shape for shape in shapes.at(net, layer0, x0, y0)
                     if shape in shapes.at(net, layer0, x1, y1)]
            wires = [shape for shape in found if shape[0] == "wire"]
            if wires:
                size = cross_section(wires, x0, y0, x1, y1)
                percent = 100.0 * amps * 1e3 / (limits[layer0] * size)
                judged.append((layer0, percent, amps, size, (x0 + x1) / 2, (y0 + y1) / 2))
                continue
            # The solver joins the pieces of one macro pin across their gaps.
            pins = [shape for shape in found if shape[0] == "pin"]
            if not found:
                first = {shape[8] for shape in shapes.at(net, layer0, x0, y0) if shape[0] == "pin"}
                second = {shape[8] for shape in shapes.at(net, layer0, x1, y1) if shape[0] == "pin"}
                pins = [shape for shape in shapes.at(net, layer0, x0, y0)
                        if shape[0] == "pin" and shape[8] in first & second]
            # A piece may also lie wholly inside such a gap, where a via of the
            # top lands between two pieces: the pieces beyond its ends decide.
            if not pins and (x0 == x1) != (y0 == y1):
                step_x = GAP_REACH * ((x1 > x0) - (x1 < x0))
                step_y = GAP_REACH * ((y1 > y0) - (y1 < y0))
                first = {shape[8] for shape in shapes.at(net, layer0, x0 - step_x, y0 - step_y) if shape[0] == "pin"}
                second = {shape[8] for shape in shapes.at(net, layer0, x1 + step_x, y1 + step_y) if shape[0] == "pin"}
                pins = [shape for shape in shapes.at(net, layer0, x0 - step_x, y0 - step_y)
                        if shape[0] == "pin" and shape[8] in first & second]
            if not pins:
                raise CheckError(f"{em_path}: no shape of {net} on {layer0} holds ({x0}, {y0}) to ({x1}, {y1})")
            owner = min(shape[8] for shape in pins)
            key = "partition pins" if owner.startswith("u_part") else "macro pins"
            skipped[key] += 1
            skipped_amps[key] = max(skipped_amps[key], amps)
    if rows == 0:
        raise CheckError(f"{em_path} holds no piece")
    for index, amps in via_amps.items():
        via = vias[index]
        percent = 100.0 * amps * 1e3 / (limits[via[2]] * via[7])
        judged.append((via[2], percent, amps, via[7], (via[3] + via[5]) / 2, (via[4] + via[6]) / 2))
    return rows, judged, skipped, skipped_amps


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def size_text(layer, size):
    return f"{size} cuts" if layer not in ROUTING else f"{size:.2f} um"


def main():
    parser = argparse.ArgumentParser(description="Grid currents against the kit's limits")
    parser.add_argument("--tech-lef", type=Path,
                        default=Path(os.environ.get("PDK_ROOT", "/nonexistent")) /
                        "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef")
    parser.add_argument("--power-scale", type=float, default=1.25)
    parser.add_argument("--worst", type=int, default=10)
    parser.add_argument("--report", type=Path, help="the worst pieces of every layer")
    parser.add_argument("--tsv", type=Path, help="worst piece of every layer, for the run records")
    parser.add_argument("runs", nargs="+", help="LEVEL:WORKLOAD:DIR, DIR holding LEVEL_shapes.tsv and the solutions")
    args = parser.parse_args()

    try:
        limits = read_limits(args.tech_lef)
    except CheckError as error:
        print(f"current density: {error}")
        print("current density: FAIL, no limits")
        return 1
    print(f"current density: limits of {args.tech_lef} (mA per um of width, or per cut): " +
          ", ".join(f"{name} {limits[name]:g}" for name in LAYERS))

    print(f"current density: currents at {args.power_scale:g} times the workload's power")
    failed = False
    summary = []
    report = []
    for run in args.runs:
        try:
            level, workload, folder = run.split(":", 2)
        except ValueError:
            print(f"current density: cannot read the run '{run}'")
            return 1
        folder = Path(folder)
        try:
            shapes = Shapes(folder / f"{level}_shapes.tsv")
            worst = collections.defaultdict(list)
            skipped = collections.Counter()
            skipped_amps = collections.defaultdict(float)
            pieces = 0
            for net in ("VDD", "VSS"):
                rows, judged, skipped_net, amps_net = judge(folder / f"{level}_{net}_{workload}.em.csv",
                                                            shapes, net, limits)
                pieces += rows
                skipped.update(skipped_net)
                for key, amps in amps_net.items():
                    skipped_amps[key] = max(skipped_amps[key], amps)
                for piece in judged:
                    worst[piece[0]].append((net,) + piece)
        except CheckError as error:
            print(f"current density: {error}")
            print(f"current density: {level} {workload} in {folder} FAIL, the solution cannot be judged")
            failed = True
            continue

        scaled = {layer: sorted(((net, name, percent * args.power_scale, amps * args.power_scale, size, x, y)
                                 for net, name, percent, amps, size, x, y in worst[layer]),
                                key=lambda piece: -piece[2]) for layer in LAYERS}
        title = f"{level} {workload} in {folder}, {pieces} pieces, {shapes.count} shapes"
        report.append("")
        report.append(f"current density: {title}")
        report.append("Layer      Net  Current (mA)  Width or cuts  Limit (mA)  Limit (%)  x (um)     y (um)")
        report.append("---------  ---  ------------  -------------  ----------  ---------  ---------  ---------")
        print()
        print(f"current density: {title}, worst piece of each layer")
        print("Layer      Net  Current (mA)  Width or cuts  Limit (%)  x (um)     y (um)")
        print("---------  ---  ------------  -------------  ---------  ---------  ---------")
        level_worst = 0.0
        for layer in LAYERS:
            if not scaled[layer]:
                report.append(f"{layer:<9}  no piece")
                print(f"{layer:<9}  no piece")
                continue
            for net, name, percent, amps, size, x, y in scaled[layer][:args.worst]:
                report.append(f"{layer:<9}  {net:<3}  {amps * 1e3:12.4f}  {size_text(layer, size):>13}  "
                              f"{limits[layer] * size:10.3f}  {percent:9.2f}  {x:9.2f}  {y:9.2f}")
            net, name, percent, amps, size, x, y = scaled[layer][0]
            print(f"{layer:<9}  {net:<3}  {amps * 1e3:12.4f}  {size_text(layer, size):>13}  {percent:9.2f}  "
                  f"{x:9.2f}  {y:9.2f}")
            summary.append((level, workload, folder.name, layer, net, amps, size, percent, x, y))
            level_worst = max(level_worst, percent)
        for key in sorted(skipped):
            line = (f"current density: not judged here, {skipped[key]} pieces in {key} "
                    f"(largest {skipped_amps[key] * args.power_scale * 1e3:.4f} mA)")
            report.append(line)
            print(line)
        verdict = "pass" if level_worst <= 100.0 else "FAIL"
        failed = failed or verdict != "pass"
        line = f"current density: {level} {workload} in {folder}: worst {level_worst:.2f}% of the limit, {verdict}"
        report.append(line)
        print(line)

    if args.report:
        args.report.write_text("\n".join(report) + "\n")
    if args.tsv:
        with args.tsv.open("w") as handle:
            handle.write("level\tworkload\trun\tlayer\tnet\tcurrent_ma\tsize\tpercent\tx\ty\n")
            for level, workload, name, layer, net, amps, size, percent, x, y in summary:
                handle.write(f"{level}\t{workload}\t{name}\t{layer}\t{net}\t{amps * 1e3:.5f}\t{size:.3f}\t"
                             f"{percent:.3f}\t{x:.2f}\t{y:.2f}\n")
    print()
    print(f"current density: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
