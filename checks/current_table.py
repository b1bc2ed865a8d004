#!/usr/bin/env python3
# ==============================================================================
# current_table.py
# Current density tables for the run records
# ==============================================================================

import argparse
import csv
import sys
from pathlib import Path

LAYERS = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1",
          "TopMetal1", "TopVia2", "TopMetal2"]
ROUTING = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"}


def read(path, header):
    if not path.is_file():
        sys.exit(f"current table: {path} is missing")
    with path.open() as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows or list(rows[0]) != header:
        sys.exit(f"current table: {path} has no table of the expected columns")
    return rows


def table(columns, rows):
    widths = [max(len(str(row[index])) for row in [columns] + rows) for index in range(len(columns))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(column).ljust(width) for column, width in zip(columns, widths)).rstrip(), rule]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule])


def main():
    parser = argparse.ArgumentParser(description="Current density tables for the run records")
    parser.add_argument("folder", type=Path, help="the current folder of an own checks run")
    args = parser.parse_args()

    grid = read(args.folder / "grid.tsv",
                ["level", "workload", "run", "layer", "net", "current_ma", "size", "percent", "x", "y"])
    signal = read(args.folder / "signal.tsv",
                  ["level", "kind", "net", "driver", "load_pf", "rate_per_s", "current_ma", "percent", "layer",
                   "size", "x", "y"])

    # Worst piece of each layer; a partition's over its four feeds
    worst = {}
    for row in grid:
        key = (row["level"], row["workload"], row["layer"])
        if key not in worst or float(row["percent"]) > float(worst[key]["percent"]):
            worst[key] = row
    rows = []
    for layer in LAYERS:
        cells = [layer]
        for level in ("fbc_part", "fbc_top"):
            for workload in ("func", "shift"):
                row = worst.get((level, workload, layer))
                cells.append(f"{float(row['percent']):.2f}" if row else "none")
        rows.append(cells)
    print(table(["Layer", "Part func (%)", "Part shift (%)", "Top func (%)", "Top shift (%)"], rows))
    print()

    rows = []
    for level in ("fbc_part", "fbc_top"):
        for workload in ("func", "shift"):
            pieces = [row for key, row in worst.items() if key[:2] == (level, workload)]
            row = max(pieces, key=lambda row: float(row["percent"]))
            size = f"{float(row['size']):.2f} um" if row["layer"] in ROUTING else f"{int(float(row['size']))} cuts"
            rows.append([level, workload, row["layer"], row["net"], f"{float(row['current_ma']):.3f}", size,
                         f"{float(row['percent']):.2f}", f"{row['x']}, {row['y']}", row["run"]])
    print(table(["Level", "Workload", "Layer", "Net", "Current (mA)", "Width or cuts", "Limit (%)",
                 "Place (um)", "Solution"], rows))
    print()

    rows = []
    for level in ("fbc_part", "fbc_top"):
        for kind in ("clock", "data"):
            nets = [row for row in signal if row["level"] == level and row["kind"] == kind]
            top = max(nets, key=lambda row: float(row["percent"]))
            rows.append([level, kind, len(nets), top["net"], f"{float(top['load_pf']):.4f}",
                         f"{float(top['current_ma']):.4f}", f"{top['layer']} {top['size']}",
                         f"{float(top['percent']):.2f}"])
    print(table(["Level", "Kind", "Judged", "Worst net", "Load (pF)", "Current (mA)", "Narrowest", "Limit (%)"],
                rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
