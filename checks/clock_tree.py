#!/usr/bin/env python3
# ==============================================================================
# clock_tree.py
# Flat insertion delay and skew of core_clk
# ==============================================================================

import csv
import sys
from collections import defaultdict
from pathlib import Path

CORNERS = ["slow", "typ", "fast"]
CLOCK = "core_clk"
INSERTION_LIMIT = 5.1
SKEW_LIMIT = 0.7


class ReportError(Exception):
    pass


def read_arrivals(path):
    """Clock arrivals by pin: {pin: {clock: (edge, early, late)}}."""
    if not path.is_file():
        raise ReportError(f"{path} is missing")
    pins = defaultdict(dict)
    with path.open() as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        for row in reader:
            try:
                pins[row["pin"]][row["clock"]] = (float(row["edge"]), float(row["early"]), float(row["late"]))
            except (KeyError, TypeError, ValueError):
                raise ReportError(f"{path}: cannot parse line {reader.line_num}")
    if not pins:
        raise ReportError(f"{path} holds no arrival")
    return pins


def main():
    if len(sys.argv) != 2:
        print("usage: clock_tree.py TIMING_DIR")
        return 2
    root = Path(sys.argv[1])

    rows = []
    try:
        for corner in CORNERS:
            pins = read_arrivals(root / f"flat-func-{corner}" / "arrivals.tsv")

            # Flops that another clock reaches as well run on that clock in
            # functional mode, behind the register clock mux.
            latency = {}
            for pin, clocks in pins.items():
                if set(clocks) == {CLOCK}:
                    edge, early, late = clocks[CLOCK]
                    latency[pin] = (early + late) / 2 - edge
            if not latency:
                raise ReportError(f"{corner}: no flop is clocked by {CLOCK} alone")

            top = [value for pin, value in latency.items() if not pin.startswith("u_part")]
            part = [value for pin, value in latency.items() if pin.startswith("u_part")]
            if not top or not part:
                raise ReportError(f"{corner}: no {'top' if not top else 'partition'} flop among the arrivals")
            earliest = min(latency, key=latency.get)
            latest = max(latency, key=latency.get)
            rows.append({
                "corner": corner,
                "flops": len(latency),
                "others": len(pins) - len(latency),
                "min": latency[earliest],
                "max": latency[latest],
                "skew": latency[latest] - latency[earliest],
                "top": (min(top), max(top)),
                "part": (min(part), max(part)),
                "earliest": earliest,
                "latest": latest,
            })
    except ReportError as error:
        print(f"clock tree: {error}")
        print("clock tree: FAIL, an arrival report is missing or cannot be read")
        return 1

    print(f"Corner Flops  Other Min (ns) Max (ns) Skew (ns) Top (ns)      Partitions (ns)")
    print(f"------ ------ ----- -------- -------- --------- ------------- ---------------")
    for row in rows:
        print(f"{row['corner']:<6} {row['flops']:6d} {row['others']:5d} {row['min']:8.3f} {row['max']:8.3f} "
              f"{row['skew']:9.3f} {row['top'][0]:.3f}-{row['top'][1]:.3f}   {row['part'][0]:.3f}-{row['part'][1]:.3f}")
    print()
    for row in rows:
        print(f"clock tree: {row['corner']} earliest {row['earliest']}, latest {row['latest']}")

    failed = False
    for row in rows:
        if row["max"] > INSERTION_LIMIT or row["skew"] > SKEW_LIMIT:
            failed = True
    worst_max = max(rows, key=lambda row: row["max"])
    worst_skew = max(rows, key=lambda row: row["skew"])
    print(f"clock tree: {'FAIL' if failed else 'PASS'}, insertion {worst_max['max']:.3f} ns ({worst_max['corner']}, "
          f"limit {INSERTION_LIMIT}), skew {worst_skew['skew']:.3f} ns ({worst_skew['corner']}, limit {SKEW_LIMIT})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
