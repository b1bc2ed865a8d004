#!/usr/bin/env python3
# ==============================================================================
# stagger.py
# Distance between the shift edges of stagger groups
# ==============================================================================

import csv
import itertools
import sys
from pathlib import Path

CORNERS = ["slow", "typ", "fast"]
GROUPS = ["tclk_top", "tclk_p0", "tclk_p1", "tclk_p2", "tclk_p3"]
DISTANCE_LIMIT = 6.0


class ReportError(Exception):
    pass


def read_groups(path):
    """Earliest and latest shift edge of each group, with the rotation period."""
    if not path.is_file():
        raise ReportError(f"{path} is missing")
    groups = {}
    owner = {}
    with path.open() as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        for row in reader:
            try:
                clock = row["clock"]
                period, edge = float(row["period"]), float(row["edge"])
                early, late = float(row["early"]), float(row["late"])
                pin = row["pin"]
            except (KeyError, TypeError, ValueError):
                raise ReportError(f"{path}: cannot parse line {reader.line_num}")
            if clock not in GROUPS:
                continue
            if pin in owner:
                raise ReportError(f"{path}: {pin} is clocked by both {owner[pin]} and {clock}")
            owner[pin] = clock
            group = groups.setdefault(clock, {"flops": 0, "edge": edge, "early": early, "late": late, "period": period})
            group["flops"] += 1
            group["early"] = min(group["early"], early)
            group["late"] = max(group["late"], late)
    missing = [group for group in GROUPS if group not in groups]
    if missing:
        raise ReportError(f"{path}: no flop of {', '.join(missing)}")
    periods = {group["period"] for group in groups.values()}
    if len(periods) != 1:
        raise ReportError(f"{path}: the groups have different periods {sorted(periods)}")
    return groups, periods.pop()


def distances(groups, period):
    """Distance from each group's latest edge to the next edge of every other group."""
    result = []
    for first, second in itertools.permutations(GROUPS, 2):
        # The planned distance comes from the clock edges, so that a group
        # whose pulse arrives after the next one shows as a negative gap.
        planned = (groups[second]["edge"] - groups[first]["edge"]) % period
        gap = planned + (groups[second]["early"] - groups[second]["edge"]) - (groups[first]["late"] - groups[first]["edge"])
        result.append((gap, first, second))
    return sorted(result)


def main():
    if len(sys.argv) != 2:
        print("usage: stagger.py TIMING_DIR")
        return 2
    root = Path(sys.argv[1])

    results = []
    try:
        for corner in CORNERS:
            groups, period = read_groups(root / f"flat-shift-{corner}" / "arrivals.tsv")
            results.append((corner, groups, period, distances(groups, period)))
    except ReportError as error:
        print(f"stagger: {error}")
        print("stagger: FAIL, an arrival report is missing or cannot be read")
        return 1

    print("Corner Group    Flops Earliest (ns) Latest (ns) Next group  Distance (ns)")
    print("------ -------- ----- ------------- ----------- ---------- -------------")
    for corner, groups, period, gaps in results:
        for group in GROUPS:
            gap, first, second = min(entry for entry in gaps if entry[1] == group)
            print(f"{corner:<6} {group:<8} {groups[group]['flops']:5d} {groups[group]['early']:13.3f} "
                  f"{groups[group]['late']:11.3f} {second:<10} {gap:13.3f}")
    print()

    failed = False
    worst = None
    for corner, groups, period, gaps in results:
        gap, first, second = gaps[0]
        if gap < DISTANCE_LIMIT:
            failed = True
        if worst is None or gap < worst[0]:
            worst = (gap, first, second, corner)
    gap, first, second, corner = worst
    print(f"stagger: {'FAIL' if failed else 'PASS'}, least distance {gap:.3f} ns from {first} to {second} "
          f"({corner}), limit {DISTANCE_LIMIT}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
