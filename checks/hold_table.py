#!/usr/bin/env python3
# ==============================================================================
# hold_table.py
# Hold, port-register and hold-buffer tables for the run records
# ==============================================================================

import argparse
import csv
import re
import sys
from pathlib import Path

from flat_timing import CORNERS, MODES, ReportError, read_ports, read_session, spread
from stagger import GROUPS

LEVELS = [("part", "Partition"), ("views", "Top (views)"), ("flat", "Flat")]
BUFFER_LEVELS = ["fbc_part", "fbc_top"]
NEAR = "< 0.1 ns"


def table(intro, headers, rows):
    """A reStructuredText simple table after its sentence."""
    cells = [headers] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]
    rule = " ".join("=" * width for width in widths)
    lines = [intro, "", rule, " ".join(f"{cell:<{width}}" for cell, width in zip(headers, widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append(" ".join(f"{cell:<{width}}" for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def slack(value):
    return f"{value:+.3f}"


def read_clock_pairs(path):
    """Slack between two clocks: {(check, from, to): {"wns": ..., "near": ..., "endpoints": ...}}."""
    if not path.is_file():
        raise ReportError(f"{path} is missing")
    pairs = {}
    with path.open() as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        for row in reader:
            try:
                pairs[(row["check"], row["from"], row["to"])] = {
                    "wns": float(row["wns"]), "near": int(row["near"]), "endpoints": int(row["endpoints"])}
            except (KeyError, TypeError, ValueError):
                raise ReportError(f"{path}: cannot parse line {reader.line_num}")
    return pairs


def read_buffers(folder):
    """Hold buffers of each level as the hold check wrote them."""
    levels = {}
    for level in BUFFER_LEVELS:
        path = folder / f"{level}.tsv"
        if not path.is_file():
            raise ReportError(f"{path} is missing")
        fields = path.read_text().strip().split("\t")
        if len(fields) != 6 or fields[0] != level:
            raise ReportError(f"{path}: cannot parse '{path.read_text().strip()}'")
        try:
            levels[level] = {"count": int(fields[1]), "area": float(fields[2]),
                             "cells": int(fields[3]), "cell_area": float(fields[4])}
        except ValueError:
            raise ReportError(f"{path}: cannot parse '{path.read_text().strip()}'")
        if levels[level]["cell_area"] <= 0:
            raise ReportError(f"{path}: no cell area")
    return levels


def count_partitions(path):
    """Partition instances among the flat session's flops."""
    if not path.is_file():
        raise ReportError(f"{path} is missing")
    names = set()
    with path.open() as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            match = re.match(r"(u_part[0-9]+)/", row.get("pin") or "")
            if match:
                names.add(match.group(1))
    if not names:
        raise ReportError(f"{path}: no partition flop")
    return len(names)


def tables(own_dir, run):
    """Every table of the run, as text."""
    timing = own_dir / "timing"
    sessions = {(view, mode, corner): read_session(timing / f"{view}-{mode}-{corner}")
                for view, _ in LEVELS for mode in MODES for corner in CORNERS}
    ports = {(view, mode, corner): read_ports(timing / f"{view}-{mode}-{corner}")
             for view in ["flat", "views"] for mode in MODES for corner in CORNERS}
    pairs = {(view, corner): read_clock_pairs(timing / f"{view}-shift-{corner}" / "clocks.tsv")
             for view in ["flat", "views"] for corner in CORNERS}
    buffers = read_buffers(own_dir / "hold")
    copies = count_partitions(timing / "flat-func-typ" / "arrivals.tsv")
    printed = []

    # Hold by mode and corner at each level
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            row = [mode, corner]
            for view, _ in LEVELS:
                hold = sessions[(view, mode, corner)]["hold"]
                row += [slack(hold["wns"]), int(hold["near"])]
            rows.append(row)
    headers = ["Mode", "Corner"]
    for _, title in LEVELS:
        headers += [title, NEAR]
    printed.append(table(f"The following table gives the worst hold slack in ns of each mode and corner, with the number "
                f"of endpoints under 0.1 ns, for the partition alone, the top on the partition's views and the "
                f"flat design ({run}).", headers, rows))

    # Stagger groups in shift mode
    rows = []
    for corner in CORNERS:
        found = sorted({(first, second) for view in ["flat", "views"]
                        for check, first, second in pairs[(view, corner)]
                        if check == "hold" and first in GROUPS and second in GROUPS},
                       key=lambda pair: (GROUPS.index(pair[0]), GROUPS.index(pair[1])))
        if not found:
            raise ReportError(f"no hold path between stagger groups in shift at {corner}")
        for first, second in found:
            row = [corner, first, second]
            for view in ["flat", "views"]:
                pair = pairs[(view, corner)].get(("hold", first, second))
                if pair is None:
                    raise ReportError(f"{view} shift {corner} has no hold path from {first} to {second}")
                row += [pair["endpoints"], slack(pair["wns"])]
            rows.append(row)
    printed.append(table(f"The following table gives the worst hold slack in ns between stagger groups in shift mode, "
                f"from the launching to the capturing group ({run}).",
                ["Corner", "From", "To", "Flat ends", "Flat", "Views ends", "Views"], rows))

    # Partition ports in shift mode
    rows = []
    for corner in CORNERS:
        row = [corner]
        for side in ["in", "out"]:
            for view in ["flat", "views", "part"]:
                row.append(slack(sessions[(view, "shift", corner)]["hold"][f"{side}_wns"]))
        rows.append(row)
    printed.append(table(f"The following table gives the worst hold slack in ns of the paths through the partition's "
                f"inputs and outputs in shift mode, at the top (flat and on views) and at the partition's own "
                f"ports ({run}).",
                ["Corner", "In flat", "In views", "In alone", "Out flat", "Out views", "Out alone"], rows))

    # Hold buffers
    rows = []
    whole = {key: copies * buffers["fbc_part"][key] + buffers["fbc_top"][key]
             for key in ["count", "area", "cells", "cell_area"]}
    for name, level in [("fbc_part", buffers["fbc_part"]), ("fbc_top", buffers["fbc_top"]),
                        (f"Whole design ({copies} partitions)", whole)]:
        rows.append([name, level["count"], f"{level['area']:,.0f}", f"{level['cells']:,}",
                     f"{level['cell_area']:,.0f}", f"{100 * level['area'] / level['cell_area']:.3f}%"])
    printed.append(table(f"The following table gives the hold buffers of each level and their share of the cell area, "
                f"fill cells and macros aside ({run}).",
                ["Level", "Hold", "Hold (um2)", "Cells", "Cells (um2)", "Share"], rows))

    # Port budgets' reference
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            for view in ["flat", "views"]:
                found = ports[(view, mode, corner)]
                rows.append([mode, corner, view, found["clock"], int(found["sinks"]),
                             f"{found['reference_mean']:.3f}", found["reference_pin"],
                             f"{found['reference_early']:.3f}", f"{found['reference_late']:.3f}"])
    printed.append(table(f"The following table gives the port budgets' reference in ns from the ``core_clk`` pin: the "
                f"mean clock arrival over the flops that the constraints' helper counts, and the register that "
                f"it chose, with the early and late arrival there that the port delays count from ({run}).",
                ["Mode", "Corner", "View", "Clock", "Flops", "Mean", "Reference register", "Early", "Late"], rows))

    # RX and TX port registers against both means
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            flat = ports[("flat", mode, corner)]
            flat_mean = flat["reference_mean"]
            top_mean = ports[("views", mode, corner)]["reference_mean"]
            row = [mode, corner, f"{flat_mean:.3f}", f"{top_mean:.3f}"]
            for side in ["rx", "tx"]:
                row += [f"{flat[f'{side}_min']:.3f}", f"{flat[f'{side}_max']:.3f}", f"{flat[f'{side}_mean']:.3f}",
                        f"{spread(flat, side, flat_mean):.3f}", f"{spread(flat, side, top_mean):.3f}"]
            rows.append(row)
    printed.append(table(f"The following table gives the clock arrival in ns at the RX and TX port registers of the flat "
                f"design, with their largest distance from the flat mean and from the top's own mean, which "
                f"must stay within 0.3 ns ({run}).",
                ["Mode", "Corner", "Flat mean", "Top mean", "RX min", "RX max", "RX mean", "RX flat", "RX top",
                 "TX min", "TX max", "TX mean", "TX flat", "TX top"], rows))
    return printed


def main():
    parser = argparse.ArgumentParser(description="Print the hold tables of one run.")
    parser.add_argument("--run", required=True, help="the run that made the layouts and sessions")
    parser.add_argument("own_dir", type=Path, help="the own checks' folder, with timing/ and hold/")
    arguments = parser.parse_args()
    run = arguments.run.strip()
    if not run:
        print("hold table: --run names no run")
        return 2

    try:
        print("\n".join(tables(arguments.own_dir, run)), end="")
    except ReportError as error:
        print(f"hold table: {error}")
        print("hold table: FAIL, a figure is missing or cannot be read")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
