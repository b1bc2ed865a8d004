# ==============================================================================
# gate_summary.py
# Clock gate distance and enable slack by stage
# ==============================================================================

import argparse
import csv
import re
import statistics

PERIOD = 8.0
STAGES = ["4_place", "5_cts", "7_final"]

# ------------------------------------------------------------------------------
# Enable paths
# ------------------------------------------------------------------------------

TIME_LINE = re.compile(r"^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(.*)$")


def read_paths(path):
    """Launch latency, data delay, capture latency, arrival, required and slack by gate."""
    paths = {}
    for block in open(path).read().split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block).group(1)
        arrival_part, required_part = block.split("data arrival time", 1)
        launch = None
        for line in arrival_part.splitlines():
            match = TIME_LINE.match(line)
            if match and launch is None and (f"{start}/" in match.group(3)
                                             or match.group(3).lstrip("^v ").startswith(f"{start} ")):
                launch = float(match.group(2))
        arrival = float(re.search(r"(-?[\d.]+)\s+data arrival time", block).group(1))
        required = float(re.search(r"(-?[\d.]+)\s+data required time", required_part).group(1))
        slack = float(re.search(r"(-?[\d.]+)\s+slack", required_part).group(1))
        capture = None
        for line in required_part.splitlines():
            match = TIME_LINE.match(line)
            if match and f"{end}/CLK" in match.group(3):
                capture = float(match.group(2)) - PERIOD
            elif match and "clock network delay" in match.group(3):
                capture = float(match.group(2)) - PERIOD
        # The enable's driver stage: the driver's delay and the wire to the pin
        last_stage = None
        lines = [match for match in map(TIME_LINE.match, arrival_part.splitlines()) if match]
        for index, match in enumerate(lines):
            if f"{end}/GATE" in match.group(3) and index >= 2:
                last_stage = float(match.group(2)) - float(lines[index - 2].group(2))
        paths[end] = {
            "start": start, "launch": launch if launch is not None else 0.0,
            "data": arrival - (launch if launch is not None else 0.0), "capture": capture,
            "arrival": arrival, "required": required, "slack": slack, "last_stage": last_stage,
        }
    return paths


def read_table(path):
    # The database writes bus indices escaped, the timing report does not.
    return {row["gate"].replace("\\", ""): row for row in csv.DictReader(open(path), delimiter="\t")}


def median(values):
    return statistics.median(values) if values else float("nan")

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="folder of the gate tables, LEVEL.STAGE.slow.tsv")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = []
    rows = [["level", "stage", "gates", "distance_max_um", "distance_median_um", "setup_worst_ns",
             "setup_median_ns", "hold_worst_ns", "enable_last_stage_max_ns", "enable_last_stage_median_ns",
             "driver_distance_max_um", "driver_distance_median_um"]]
    for level in ("fbc_part", "fbc_top"):
        tables, paths = {}, {}
        for stage in STAGES:
            prefix = f"{args.dir}/{level}.{stage}.slow"
            tables[stage] = read_table(prefix + ".tsv")
            paths[stage] = {name.replace("/GATE", ""): path for name, path in read_paths(prefix + ".paths.rpt").items()}
        for stage in STAGES:
            table = tables[stage]
            distances = [float(row["centroid_distance_um"]) for row in table.values()]
            setups = [float(row["setup_ns"]) for row in table.values()]
            holds = [float(row["hold_ns"]) for row in table.values()]
            driver = [float(row["driver_distance_um"]) for row in table.values()]
            last = [path["last_stage"] for path in paths[stage].values() if path["last_stage"] is not None]
            rows.append([level, stage, len(table), f"{max(distances):.1f}", f"{median(distances):.1f}",
                         f"{min(setups):.3f}", f"{median(setups):.3f}", f"{min(holds):.3f}",
                         f"{max(last):.3f}", f"{median(last):.3f}", f"{max(driver):.1f}", f"{median(driver):.1f}"])

        # Per gate, placement against final
        gates = sorted(tables["7_final"])
        changes = {key: [] for key in ("slack", "launch", "data", "capture")}
        detail = []
        for gate in gates:
            place, final = paths["4_place"].get(gate), paths["7_final"].get(gate)
            if not place or not final:
                continue
            for key in changes:
                changes[key].append(final[key] - place[key])
            moved = (abs(float(tables["5_cts"][gate]["gate_x_um"]) - float(tables["4_place"][gate]["gate_x_um"]))
                     + abs(float(tables["5_cts"][gate]["gate_y_um"]) - float(tables["4_place"][gate]["gate_y_um"])))
            detail.append((final["slack"], gate, place, final, moved,
                           float(tables["4_place"][gate]["centroid_distance_um"])))
        lines.append(f"{level}: final minus placement, median (min to max) over {len(detail)} gates")
        for key, values in changes.items():
            lines.append(f"  {key:8s} {median(values):+.3f} ns ({min(values):+.3f} to {max(values):+.3f})")
        moved_far = [d for d in detail if d[4] > 100]
        moved_near = [d for d in detail if d[4] <= 100]
        for label, group in (("gates moved > 100 um by the tree", moved_far), ("gates moved <= 100 um", moved_near)):
            if group:
                lines.append(f"  {label}: {len(group)}, median slack change "
                             f"{median([d[3]['slack'] - d[2]['slack'] for d in group]):+.3f} ns, median data path change "
                             f"{median([d[3]['data'] - d[2]['data'] for d in group]):+.3f} ns")
        lines.append(f"  five worst enables at the final layout (slack place -> final, launch, data, capture, "
                     f"moved by the tree, distance at placement):")
        for slack, gate, place, final, moved, distance in sorted(detail)[:5]:
            lines.append(f"    {gate}: {place['slack']:.3f} -> {final['slack']:.3f} ns; launch {place['launch']:.3f} -> "
                         f"{final['launch']:.3f}, data {place['data']:.3f} -> {final['data']:.3f}, capture "
                         f"{place['capture']:.3f} -> {final['capture']:.3f}; moved {moved:.0f} um; "
                         f"{distance:.0f} um from its flops at placement")
        farthest = max(detail, key=lambda d: d[5])
        slack, gate, place, final, moved, distance = farthest
        lines.append(f"  farthest at placement: {gate} {distance:.0f} um, slack {place['slack']:.3f} -> {final['slack']:.3f} ns, "
                     f"data {place['data']:.3f} -> {final['data']:.3f}, last stage {place['last_stage']:.3f} -> "
                     f"{final['last_stage']:.3f} ns, moved {moved:.0f} um")

    with open(args.out + ".tsv", "w") as handle:
        for row in rows:
            handle.write("\t".join(str(value) for value in row) + "\n")
    with open(args.out + ".txt", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    widths = [max(len(str(row[i])) for row in rows) for i in range(len(rows[0]))]
    for row in rows:
        print("  ".join(str(value).rjust(width) for value, width in zip(row, widths)))
    print("\n".join(lines))


if __name__ == "__main__":
    main()
