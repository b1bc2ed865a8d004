#!/usr/bin/env python3
# ==============================================================================
# spare_plan.py
# Spare cell clusters of a level's routed layout
# ==============================================================================

import argparse
import math
import os
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import eco_sites  # noqa: E402

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

# Units where a metal-only fix is most likely, by instance prefix
UNITS = {
    "fbc_part": ["u_regs", "u_swap_ctrl", "u_lms"],
    "fbc_top": ["u_reg_port", "u_cfg_master", "u_gain", "u_timer"],
}

SPARE_SHARE = 0.02
CLUSTER_FILE = Path("eco/eco2/spare_cluster.tsv")
SPARE = "spare_"

# Gates and the flop are judged each by its own reach, and a tie cell not at
# all, because a fix never uses it.
ROLES = ["gate", "flop", "tie"]
# Filler and decoupling cells, which hold no logic
FILL = re.compile(r"sg13g2_(fill|decap)_")
PARTITION = "fbc_part"

# The RX port packs the spine's west end below the schedule SRAM with no free
# site, so no cluster can stand within the reach of its westmost 40 um. The
# points there are held to a looser limit of their own, and a fix there is
# slower than elsewhere.
POCKETS = {
    "fbc_top": [("RX port pocket", (60.0, 1077.3, 100.0, 1141.56), 185.0)],
}

STEP = 5.0
SITE = 0.48



def fail(message):
    print(f"spare plan: FAIL {message}")
    sys.exit(1)


# ------------------------------------------------------------------------------
# Cluster content
# ------------------------------------------------------------------------------

def read_cluster(path, sizes):
    if not path.exists():
        fail(f"{path} is missing")
    cells = []
    roles = {}
    for line in path.read_text().splitlines():
        if not line.strip() or line.startswith("#") or line.startswith("master\t"):
            continue
        fields = line.split("\t")
        if len(fields) != 3 or not fields[1].isdigit():
            fail(f"{path}: unparsed line {line!r}")
        master, count, role = fields[0], int(fields[1]), fields[2]
        if role not in ROLES:
            fail(f"{path}: role {role} of {master}, one of {' '.join(ROLES)} expected")
        if master not in sizes:
            fail(f"{path}: no LEF size for {master}")
        for index in range(count):
            kind = re.sub(r"_\d+$", "", master.replace("sg13g2_", ""))
            cells.append((master, f"{kind}_{index}", sizes[master][0]))
            roles[master] = role
    if not cells:
        fail(f"{path} lists no cells")
    return sorted(cells, key=lambda cell: (-cell[2], cell[1])), roles


# ------------------------------------------------------------------------------
# LEF sizes and DEF contents
# ------------------------------------------------------------------------------

def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


class Layout:
    def __init__(self, path, sizes):
        self.rows = []
        self.components = []
        self.blockages = []
        text = Path(path).read_text()
        match = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
        if not match:
            fail(f"{path}: no UNITS line")
        dbu = float(match.group(1))
        match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
        if not match:
            fail(f"{path}: no DIEAREA line")
        self.die = tuple(int(value) / dbu for value in match.groups())
        self.design = re.search(r"^DESIGN (\S+)", text, re.M).group(1)

        row_pattern = re.compile(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", re.M)
        for site, x, y, count, rows, step_x, step_y in row_pattern.findall(text):
            if int(rows) != 1:
                fail(f"{path}: a ROW of {rows} rows is not read")
            width = int(count) * int(step_x) / dbu
            height = sizes.get(site, (None, 3.78))[1]
            self.rows.append((int(x) / dbu, int(y) / dbu, int(x) / dbu + width, int(y) / dbu + height))
        if not self.rows:
            fail(f"{path}: no rows")

        section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
        if not section:
            fail(f"{path}: no COMPONENTS section")
        place = re.compile(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
        for statement in section.group(1).split(";"):
            words = statement.split()
            if not words:
                continue
            if words[0] != "-" or len(words) < 3:
                fail(f"{path}: unparsed component {statement.strip()[:80]!r}")
            name, master = words[1].replace("\\", ""), words[2]
            match = place.search(statement)
            if not match:
                fail(f"{path}: component {name} is not placed")
            if master not in sizes:
                fail(f"{path}: no LEF size for {master}")
            width, height = sizes[master]
            orient = match.group(3)
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = int(match.group(1)) / dbu, int(match.group(2)) / dbu
            self.components.append((name, master, (x, y, x + width, y + height)))

        section = re.search(r"^BLOCKAGES \d+ ;\n(.*?)^END BLOCKAGES", text, re.M | re.S)
        if section:
            for statement in section.group(1).split(";"):
                if "PLACEMENT" in statement and "PARTIAL" not in statement and "SOFT" not in statement:
                    numbers = [int(value) / dbu for value in re.findall(r"-?\d+", statement.split("RECT")[1])]
                    self.blockages.append(tuple(numbers[:4]))


# ------------------------------------------------------------------------------
# Logic area
# ------------------------------------------------------------------------------

def subtract(intervals, low, high):
    result = []
    for start, end in intervals:
        if high <= start or low >= end:
            result.append((start, end))
            continue
        if start < low:
            result.append((start, low))
        if high < end:
            result.append((high, end))
    return result


def channels_between(partitions):
    channels = []
    for a in partitions:
        right = None
        for b in partitions:
            if b[0] >= a[2] and b[1] < a[3] and b[3] > a[1] and (right is None or b[0] < right[0]):
                right = b
        if right:
            channels.append((a[2], max(a[1], right[1]), right[0], min(a[3], right[3])))
    return channels


def logic_rows(layout, halo):
    partitions = [box for name, master, box in layout.components if master == PARTITION]
    macros = [box for name, master, box in layout.components
              if master != PARTITION and not master.startswith("sg13g2_")]
    keepouts = [(x1 - halo, y1 - halo, x2 + halo, y2 + halo) for x1, y1, x2, y2 in macros]
    channels = channels_between(partitions)
    rows = []
    for x1, y1, x2, y2 in sorted(layout.rows, key=lambda row: (row[1], row[0])):
        intervals = [(x1, x2)]
        for bx1, by1, bx2, by2 in partitions + keepouts + layout.blockages + channels:
            if by1 < y2 and by2 > y1:
                intervals = subtract(intervals, bx1, bx2)
        intervals = [item for item in intervals if item[1] - item[0] > 1e-6]
        if intervals:
            rows.append((y1, y2, intervals))
    return rows, partitions, macros, channels


def split_rows(rows, box):
    x1, y1, x2, y2 = box
    outside, inside = [], []
    for low, high, intervals in rows:
        if high <= y1 or low >= y2:
            outside.append((low, high, intervals))
            continue
        rest = subtract(intervals, x1, x2)
        cut = [(max(start, x1), min(end, x2)) for start, end in intervals if end > x1 and start < x2]
        if rest:
            outside.append((low, high, rest))
        if cut:
            inside.append((low, high, cut))
    return outside, inside


def merge_rows(rows):
    merged = {}
    for y1, y2, intervals in rows:
        merged.setdefault((y1, y2), []).extend(intervals)
    result = []
    for (y1, y2), intervals in sorted(merged.items()):
        intervals.sort()
        joined = [list(intervals[0])]
        for start, end in intervals[1:]:
            if start <= joined[-1][1] + 1e-6:
                joined[-1][1] = max(joined[-1][1], end)
            else:
                joined.append([start, end])
        result.append((y1, y2, [tuple(item) for item in joined]))
    return result


# ------------------------------------------------------------------------------
# Free sites and packing
# ------------------------------------------------------------------------------

# The ECO takes its free sites from eco_sites.py, clear of routed Metal1 and
# out of the plain channels, so the plan packs its clusters into the same
# sites and in the same order: the widest cell nearest the centre, looked for
# up to ANCHOR_REACH across the rows, and the rest nearest that cell, up to
# ROW_REACH. Both must stay equal to eco_sites.py's defaults, and the check
# with --placed on its output shows whether they do.
ANCHOR_REACH = 150.0
ROW_REACH = 30.0

# Ties between equal sites can fall the other way in the ECO, so the plan
# keeps this much of the reach in hand.
MARGIN = 5.0


class Fill:
    def __init__(self, def_file, lefs, rows):
        sizes = eco_sites.read_sizes([str(lef) for lef in lefs])
        layout = eco_sites.Layout(def_file, sizes)
        sites = eco_sites.Rows(layout, eco_sites.channels(layout))
        self.height = sites.height
        logic = {round(y1, 3): intervals for y1, y2, intervals in rows}
        by_y = {}
        for index, row in enumerate(sites.rows):
            y = round(row["y"], 3)
            if y not in logic:
                continue
            for start, end in sites.free(index):
                for low, high in logic[y]:
                    if start >= low - 1e-6 and end <= high + 1e-6:
                        by_y.setdefault(y, []).append([start, end, row["x"], row["step"]])
                    elif end > low and start < high:
                        first = row["x"] + math.ceil(round((max(start, low) - row["x"]) / row["step"], 6)) * row["step"]
                        last = row["x"] + math.floor(round((min(end, high) - row["x"]) / row["step"], 6)) * row["step"]
                        if last - first > 1e-6:
                            by_y.setdefault(y, []).append([first, last, row["x"], row["step"]])
        self.ys = sorted(by_y)
        self.spans = [sorted(by_y[y]) for y in self.ys]
        self.centres = [y + self.height / 2 for y in self.ys]

    def clone(self):
        copy = Fill.__new__(Fill)
        copy.height = self.height
        copy.ys = self.ys
        copy.centres = self.centres
        copy.spans = [list(spans) for spans in self.spans]
        return copy

    def nearest(self, spans, width, x):
        best = None
        for start, end, origin, step in spans:
            if end - start < width - 1e-6:
                continue
            left = min(max(x - width / 2, start), end - width)
            left = origin + round((left - origin) / step) * step
            left = min(max(left, start), end - width)
            if left < start - 1e-6:
                continue
            cost = abs(left + width / 2 - x)
            if best is None or cost < best[0]:
                best = (cost, round(left, 4))
        return best

    def pack(self, cells, x, y, commit=False):
        changed = {}
        placed = []
        anchor = None
        for master, name, width in cells:
            target_x, target_y = anchor or (x, y)
            row_reach = ROW_REACH if anchor else ANCHOR_REACH
            first = bisect_left(self.centres, target_y - row_reach)
            last = bisect_right(self.centres, target_y + row_reach)
            best = None
            for index in sorted(range(first, last), key=lambda index: abs(self.centres[index] - target_y)):
                dy = abs(self.centres[index] - target_y)
                if best is not None and dy >= best[0]:
                    break
                site = self.nearest(changed.get(index, self.spans[index]), width, target_x)
                if site and (best is None or site[0] + dy < best[0]):
                    best = (site[0] + dy, index, site[1])
            if best is None:
                return None
            cost, index, left = best
            spans = []
            for start, end, origin, step in changed.get(index, self.spans[index]):
                if start <= left + 1e-6 and left + width <= end + 1e-6:
                    if left - start > 1e-6:
                        spans.append([start, left, origin, step])
                    if end - left - width > 1e-6:
                        spans.append([left + width, end, origin, step])
                else:
                    spans.append([start, end, origin, step])
            changed[index] = spans
            middle = (left + width / 2, self.centres[index])
            anchor = anchor or middle
            placed.append((master, name, left, self.ys[index], middle[0], middle[1]))
        if commit:
            for index, spans in changed.items():
                self.spans[index] = spans
        return placed


def spread_of(placed, x, y):
    return max(abs(cx - x) + abs(cy - y) for master, name, left, bottom, cx, cy in placed)


# ------------------------------------------------------------------------------
# Coverage
# ------------------------------------------------------------------------------

def bisect_left(values, target):
    low, high = 0, len(values)
    while low < high:
        middle = (low + high) // 2
        if values[middle] < target:
            low = middle + 1
        else:
            high = middle
    return low


def bisect_right(values, target):
    low, high = 0, len(values)
    while low < high:
        middle = (low + high) // 2
        if values[middle] <= target:
            low = middle + 1
        else:
            high = middle
    return low


class Samples:
    def __init__(self, rows, step):
        self.rows = []
        first = 0
        for y1, y2, intervals in rows:
            xs = []
            for start, end in intervals:
                count = max(1, math.ceil((end - start) / step))
                xs.extend(start + (end - start) * index / count for index in range(count + 1))
            xs.sort()
            self.rows.append(((y1 + y2) / 2, first, xs))
            first += len(xs)
        self.all = (1 << first) - 1
        self.ys = [row[0] for row in self.rows]

    def mask(self, points, reach):
        # sample points within reach of every cell, each cell's reach less its
        # offset
        low_y = max(py + offset for px, py, offset in points) - reach
        high_y = min(py - offset for px, py, offset in points) + reach
        mask = 0
        for row_y, first, xs in self.rows[bisect_left(self.ys, low_y):bisect_right(self.ys, high_y)]:
            low_x = max(px - (reach - offset - abs(row_y - py)) for px, py, offset in points)
            high_x = min(px + (reach - offset - abs(row_y - py)) for px, py, offset in points)
            low = bisect_left(xs, low_x)
            high = bisect_right(xs, high_x)
            if high > low:
                mask |= ((1 << (high - low)) - 1) << (first + low)
        return mask


def worst_distance(rows, clusters, reach):
    # A logic point's cost is its distance to the farthest cell of the best
    # cluster, each cell's distance raised by its offset. Along a row line a cluster's cost is one V shape whatever its
    # cells, and the lower envelope of the V shapes peaks at an interval end or
    # where two arms cross, so three lines a row (edges and centre) are judged
    # exactly.
    worst = (0.0, None, None)
    for y1, y2, intervals in rows:
        for y in (y1, (y1 + y2) / 2, y2):
            shapes = []
            for index, cells in enumerate(clusters):
                left = max(abs(y - cy) + offset - cx for cx, cy, offset in cells)
                right = max(abs(y - cy) + offset + cx for cx, cy, offset in cells)
                shapes.append(((right - left) / 2, (right + left) / 2, index))
            for start, end in intervals:
                near = [item for item in shapes
                        if item[1] <= reach and item[0] - (reach - item[1]) < end and item[0] + (reach - item[1]) > start]
                if not near:
                    near = shapes
                candidates = [start, end]
                for ax, ay, a_index in near:
                    for bx, by, b_index in near:
                        if ax < bx:
                            cross = (ax + bx + by - ay) / 2
                            if start < cross < end:
                                candidates.append(cross)
                for x in candidates:
                    cost, index = min((abs(x - cx) + offset, index) for cx, offset, index in near)
                    if cost > worst[0] + 1e-9:
                        worst = (cost, (x, y), index)
    return worst


# ------------------------------------------------------------------------------
# Unit density
# ------------------------------------------------------------------------------

def unit_cells(layout, unit):
    prefix = unit + "."
    return [((x1 + x2) / 2, (y1 + y2) / 2, (x2 - x1) * (y2 - y1))
            for name, master, (x1, y1, x2, y2) in layout.components
            if name.startswith(prefix) and master.startswith("sg13g2_") and not FILL.match(master)]


def weighted_centres(cells, count):
    # k-means on the cells' area, started from area quantiles along the
    # unit's longer side so that the result is the same on every run
    xs = [x for x, y, area in cells]
    ys = [y for x, y, area in cells]
    axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
    ordered = sorted(cells, key=lambda cell: (cell[axis], cell[1 - axis]))
    total = sum(area for x, y, area in cells)
    centres = []
    running = 0.0
    target = 0
    for x, y, area in ordered:
        running += area
        while target < count and running >= total * (target + 0.5) / count:
            centres.append((x, y))
            target += 1
    for iteration in range(30):
        sums = [[0.0, 0.0, 0.0] for centre in centres]
        for x, y, area in cells:
            best = min(range(len(centres)), key=lambda index: abs(centres[index][0] - x) + abs(centres[index][1] - y))
            sums[best][0] += x * area
            sums[best][1] += y * area
            sums[best][2] += area
        moved = [(sx / weight, sy / weight) if weight > 0 else centre
                 for (sx, sy, weight), centre in zip(sums, centres)]
        if all(abs(a[0] - b[0]) + abs(a[1] - b[1]) < 0.01 for a, b in zip(moved, centres)):
            break
        centres = moved
    return centres


# ------------------------------------------------------------------------------
# Reach
# ------------------------------------------------------------------------------

def reach_table():
    script = Path(__file__).resolve().parent / "spare_reach.py"
    result = subprocess.run([sys.executable, str(script), "--table"], capture_output=True, text=True)
    table = {}
    for line in result.stdout.splitlines():
        fields = line.split("\t")
        if len(fields) != 2 or not fields[1].isdigit():
            fail(f"spare_reach.py: unparsed line {line!r}")
        table[fields[0]] = float(fields[1])
    if result.returncode != 0 or not table:
        fail(f"spare_reach.py gave no reach: {result.stderr.strip()}")
    return table


def judged_cells(placed, offsets):
    return [(cx, cy, offsets[master]) for master, name, left, bottom, cx, cy in placed if master in offsets]


# ------------------------------------------------------------------------------
# Plan
# ------------------------------------------------------------------------------

def make_plan(options, layout, rows, regions, fill, cluster, offsets, reach, target):
    row_height = rows[0][1] - rows[0][0]

    # Candidate centres every second row and 10 um, where a cluster fits.
    # They keep the plan file's two decimals, so that the ECO packs from the
    # same numbers and rounds its half sites the same way.
    candidates = []
    for y1, y2, intervals in rows:
        if round((y1 - rows[0][0]) / row_height) % 2 != 1:
            continue
        y = round((y1 + y2) / 2, 2)
        for start, end in intervals:
            x = start + STEP
            while x < end - STEP / 2:
                x_site = round(round(x / SITE) * SITE, 2)
                placed = fill.pack(cluster, x_site, y)
                if placed:
                    spread = spread_of(placed, x_site, y)
                    if spread < reach - 2 * STEP:
                        candidates.append((x_site, y, spread, judged_cells(placed, offsets)))
                x += 2 * STEP
    if not candidates:
        fail("no candidate centre has room for a cluster")
    print(f"spare plan: {len(candidates)} candidate centres with room for a cluster")

    samples = Samples(regions[0][1], STEP)
    masks = [samples.mask(cells, reach - MARGIN) for x, y, spread, cells in candidates]
    coverable = 0
    for mask in masks:
        coverable |= mask
    short = (samples.all & ~coverable).bit_count()
    if short:
        print(f"spare plan: {short} of {samples.all.bit_count()} sample points beyond the reach less "
              f"{MARGIN:.0f} um of every candidate")
    by_row = {}
    for index, (x, y, spread, cells) in enumerate(candidates):
        by_row.setdefault(y, []).append(index)
    candidate_ys = sorted(by_row)

    def cost(index, x, y):
        return max(abs(cx - x) + abs(cy - y) + offset for cx, cy, offset in candidates[index][3])

    def best_candidate(x, y):
        best = None
        for row_y in candidate_ys:
            dy = abs(row_y - y)
            if best is not None and dy >= best[0]:
                continue
            for index in by_row[row_y]:
                if best is not None and dy + abs(candidates[index][0] - x) >= best[0]:
                    continue
                value = cost(index, x, y)
                if best is None or value < best[0]:
                    best = (value, index)
        return best

    # every row and 2 um around a point that the grid's candidates miss
    def nearby_candidate(x, y, limit):
        best = None
        for y1, y2, intervals in rows:
            centre = round((y1 + y2) / 2, 2)
            if abs(centre - y) > limit:
                continue
            half = limit - abs(centre - y)
            for start, end in intervals:
                site = max(start, x - half)
                while site < min(end, x + half):
                    x_site = round(round(site / SITE) * SITE, 2)
                    placed = fill.pack(cluster, x_site, centre)
                    if placed:
                        cells = judged_cells(placed, offsets)
                        value = max(abs(cx - x) + abs(cy - y) + offset for cx, cy, offset in cells)
                        if best is None or value < best[0]:
                            best = (value, x_site, centre, spread_of(placed, x_site, centre), cells)
                    site += 2.0
        if best is None:
            return None
        candidates.append(best[1:])
        masks.append(samples.mask(best[4], reach - MARGIN))
        by_row.setdefault(best[2], []).append(len(candidates) - 1)
        if best[2] not in candidate_ys:
            candidate_ys.append(best[2])
            candidate_ys.sort()
        return best[0], len(candidates) - 1

    def complete(chosen, keep):
        uncovered = coverable
        for index, why in chosen:
            uncovered &= ~masks[index]
        while uncovered:
            best = max(range(len(candidates)), key=lambda index: ((masks[index] & uncovered).bit_count(), -index))
            if (masks[best] & uncovered) == 0:
                fail("the candidate centres cannot cover the logic area")
            chosen.append((best, "grid"))
            uncovered &= ~masks[best]
        # grid clusters that the others make redundant go, the last placed first
        for position in range(len(chosen) - 1, keep - 1, -1):
            rest = 0
            for other, (index, why) in enumerate(chosen):
                if other != position:
                    rest |= masks[index]
            if rest & coverable == coverable:
                del chosen[position]
        return chosen

    # A diamond lattice of pitch p (2p along a row, p between rows, every other
    # row shifted by p) covers the plane with diamonds of radius p. A strip
    # lower than twice the reach, such as the spine, is tried with one row of
    # clusters as well. Each lattice point takes its best candidate, and the
    # lattice that needs the fewest clusters is kept.
    judged = regions[0][1]
    y_low = min(row[0] for row in judged)
    y_high = max(row[1] for row in judged)
    x_low = min(interval[0] for row in judged for interval in row[2])
    x_high = max(interval[1] for row in judged for interval in row[2])

    def lattice(across, up, x_offset, y_offset):
        points = []
        row = 0
        y = y_low - up + y_offset
        while y < y_high + up:
            x = x_low - across + x_offset + (row % 2) * across / 2
            while x < x_high + across:
                if samples.mask([(x, y, 0.0)], max(across, up)):
                    best = best_candidate(x, y)
                    if best and all(best[1] != other for other, why in points):
                        points.append((best[1], "grid"))
                x += across
            y += up
            row += 1
        return points

    units = UNITS[options.level]
    unit_sets = {unit: unit_cells(layout, unit) for unit in units}
    for unit, members in unit_sets.items():
        if not members:
            fail(f"no cell of {unit} in {options.def_file}")
    unit_total = sum(len(members) for members in unit_sets.values())

    def unit_seeds(extra):
        seeds = []
        for unit in units:
            share = max(1, round(extra * len(unit_sets[unit]) / unit_total))
            for x, y in weighted_centres(unit_sets[unit], share):
                best = best_candidate(x, y)
                if all(best[1] != other for other, why in seeds):
                    seeds.append((best[1], unit))
        return seeds

    lattices = []
    for pitch in range(int(reach) - 60, int(reach) - 10, 5):
        for x_step in range(4):
            for y_step in range(4):
                lattices.append((2.0 * pitch, float(pitch), x_step * pitch / 2, y_step * pitch / 4))
    if y_high - y_low < 2 * reach:
        for across in range(80, int(reach) + 10, 10):
            for x_step in range(4):
                for y_step in range(1, 8):
                    lattices.append((float(across), 4 * reach, x_step * across / 4,
                                     4 * reach + (y_high - y_low) * y_step / 8))
    best = None
    for number, shape in enumerate(lattices):
        seeds = unit_seeds(len(units))
        chosen = complete(seeds + lattice(*shape), len(seeds))
        if best is None or (len(chosen), number) < best[0]:
            best = ((len(chosen), number), chosen)
    (count, number), chosen = best
    shape = lattices[number]
    print(f"spare plan: lattice {shape[0]:.0f} um along a row, {shape[1]:.0f} um between rows, "
          f"offset {shape[2]:.1f} and {shape[3]:.1f} um, {count} clusters")

    # more clusters for the units while the level is under its share
    grid = lattice(*shape)
    extra = len(units)
    while len(chosen) < target and extra < 4 * target:
        extra += target - len(chosen)
        seeds = unit_seeds(extra)
        chosen = complete(seeds + grid, len(seeds))

    # The cover is built on sample points, so the exact check may still find
    # a point out of reach between them. The candidate that serves it best is
    # added until none is left.
    # The ECO packs the clusters one after another in the plan's order, and
    # an earlier one can take the sites of a later one, so the check packs
    # them the same way.
    def order_of(chosen):
        return sorted(chosen, key=lambda item: (-candidates[item[0]][1], candidates[item[0]][0]))

    def packed(chosen):
        state = fill.clone()
        cells = []
        for index, why in order_of(chosen):
            placed = state.pack(cluster, candidates[index][0], candidates[index][1], commit=True)
            if placed is None:
                return None, index
            cells.append(judged_cells(placed, offsets))
        return cells, None

    # A point that no candidate brings within the margin is left within the
    # reach alone.
    refused = set()
    for region, region_rows, limit in regions:
        while region_rows:
            if len(refused) > len(chosen):
                fail("clusters keep losing their room to the clusters before them")
            cells, crowded = packed(chosen)
            if cells is None:
                print(f"spare plan: a cluster at ({candidates[crowded][0]:.1f}, {candidates[crowded][1]:.1f}) "
                      f"finds no room after the clusters before it and is left out")
                chosen = [item for item in chosen if item[0] != crowded]
                refused.add(crowded)
                continue
            cost_found, (x, y), worst = worst_distance(region_rows, cells, limit)
            if cost_found <= limit - MARGIN:
                break
            best = best_candidate(x, y)
            if (best is None or best[0] > limit - MARGIN or best[1] in refused
                    or any(best[1] == index for index, why in chosen)):
                best = nearby_candidate(x, y, limit)
            if best is not None and best[0] < cost_found - 1.0 and best[0] <= limit:
                chosen.append((best[1], "grid"))
            elif cost_found <= limit:
                print(f"spare plan: ({x:.1f}, {y:.1f}) of the {region} held at {cost_found:.1f} um, "
                      f"within the reach but not its margin")
                break
            else:
                fail(f"no candidate centre brings ({x:.1f}, {y:.1f}) of the {region} within {limit:.0f} um")

    return [(f"c{number:02d}", candidates[index][0], candidates[index][1], why)
            for number, (index, why) in enumerate(order_of(chosen))]


def read_plan(path):
    if not path.exists():
        fail(f"{path} is missing")
    plan = []
    for line in path.read_text().splitlines():
        if not line.strip() or line.startswith("#") or line.startswith("cluster\t"):
            continue
        fields = line.split("\t")
        if len(fields) != 4:
            fail(f"{path}: unparsed line {line!r}")
        try:
            plan.append((fields[0], float(fields[1]), float(fields[2]), fields[3]))
        except ValueError:
            fail(f"{path}: unparsed line {line!r}")
    if not plan:
        fail(f"{path} holds no cluster")
    return plan


def write_plan(path, command, plan):
    path.parent.mkdir(parents=True, exist_ok=True)
    lines = [
        f"# Generated by {command}",
        "# One spare cell cluster a row: target centre on the core (um), and the unit",
        "# it is placed for or grid where it only completes the cover",
        "cluster\tx_um\ty_um\twhy",
    ]
    lines += [f"{name}\t{x:.2f}\t{y:.2f}\t{why}" for name, x, y, why in plan]
    path.write_text("\n".join(lines) + "\n")
    print(f"spare plan: wrote {path}")


def write_sites(path, command, plan, placements):
    path.parent.mkdir(parents=True, exist_ok=True)
    lines = [
        f"# Generated by {command}",
        "# Spare cells as packed into the released fill: lower left corner in um, orientation of the row",
        "instance\tmaster\tx_um\ty_um",
    ]
    for (name, x, y, why), placed in zip(plan, placements):
        for master, cell, left, bottom, cx, cy in placed:
            lines.append(f"{SPARE}{name}_{cell}\t{master}\t{left:.2f}\t{bottom:.2f}")
    path.write_text("\n".join(lines) + "\n")
    print(f"spare plan: wrote {path}")


# ------------------------------------------------------------------------------
# Spare cells that fixes have used
# ------------------------------------------------------------------------------

def read_used(paths):
    used = set()
    for path in map(Path, paths):
        if not path.exists():
            fail(f"{path} is missing")
        named = 0
        for line in path.read_text().splitlines():
            if not line.strip() or line.startswith("#") or line.startswith("instance\t"):
                continue
            fields = line.split("\t")
            if len(fields) != 3 or not all(field.strip() for field in fields):
                fail(f"{path}: unparsed line {line!r}")
            if fields[0].startswith(SPARE):
                used.add(fields[0])
                named += 1
        if not named:
            fail(f"{path} connects no spare cell")
    return used


def type_cover(regions, placements, used, masters, offsets):
    # Each cell type on its own, from the nearest spare of that type still
    # unused. A pocket's limit stays as far above each type's reach as it is
    # above the gate reach.
    faults = 0
    print("spare plan: cover by cell type, from the nearest unused spare of each type")
    for master in masters:
        cells = [(instance, cx, cy) for placed in placements for kind, instance, x1, y1, cx, cy in placed
                 if kind == master]
        unused = [cell for cell in cells if cell[0] not in used]
        short = master.replace("sg13g2_", "")
        if not unused:
            print(f"spare plan: FAIL no {short} of the {len(cells)} is left unused")
            faults += 1
            continue
        for region, region_rows, limit in regions:
            if not region_rows:
                continue
            type_limit = limit - offsets[master]
            distance, where, index = worst_distance(region_rows, [[(cx, cy, 0.0)] for name, cx, cy in unused],
                                                    type_limit)
            print(f"spare plan:   {short:<10} {len(unused):3d} of {len(cells):3d} left, {region}: farthest point "
                  f"({where[0]:.1f}, {where[1]:.1f}) is {distance:.1f} um from {unused[index][0]}, "
                  f"against {type_limit:.0f} um")
            if distance > type_limit + 1e-6:
                print(f"spare plan: FAIL point ({where[0]:.1f}, {where[1]:.1f}) of the {region} is out of reach "
                      f"of every unused {short}")
                faults += 1
    return faults


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Spare cell clusters of a level")
    parser.add_argument("level", choices=sorted(UNITS))
    parser.add_argument("def_file")
    parser.add_argument("--out", help="plan to write, eco/eco2/spares_LEVEL.tsv by default")
    parser.add_argument("--sites", help="also write the packed cell sites to this file")
    parser.add_argument("--reach", type=float, help="reach in um, spare_reach.py's by default")
    parser.add_argument("--count", type=int, help="clusters wanted, 2%% of the level's cells by default")
    parser.add_argument("--check", help="judge this plan instead of making one")
    parser.add_argument("--drop", action="append", default=[], help="with --check, leave out this cluster")
    parser.add_argument("--placed", help="with --check, judge the spare sites of this file (eco_sites.py's)")
    parser.add_argument("--used", action="append", default=[],
                        help="with --check, leave out the spare cells that this fix plan connects")
    options = parser.parse_args()
    if options.used and not options.check:
        fail("--used needs --check")

    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2"
    sram_dir = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/lef"
    lefs = [platform / "lef/sg13g2_stdcell.lef"] + sorted(sram_dir.glob("*.lef"))
    if options.level == "fbc_top":
        lefs.append(Path(os.environ.get("PART_VIEW_DIR", "build/fbc_part/views")) / "fbc_part.lef")
    for lef in lefs:
        if not lef.exists():
            fail(f"{lef} is missing")
    sizes = lef_sizes(lefs)
    sizes.setdefault("CoreSite", (SITE, 3.78))
    cluster, roles = read_cluster(CLUSTER_FILE, sizes)

    config = Path(f"flow/{options.level}.cfg.tcl")
    match = re.search(r"^set macro_halo\s+([0-9.]+)", config.read_text(), re.M) if config.exists() else None
    if not match:
        fail(f"{config} sets no macro_halo")
    halo = float(match.group(1))

    layout = Layout(options.def_file, sizes)
    if layout.design != options.level:
        fail(f"{options.def_file} holds {layout.design}, not {options.level}")
    rows, partitions, macros, channels = logic_rows(layout, halo)
    rows = merge_rows(rows)
    area = sum((end - start) * (y2 - y1) for y1, y2, intervals in rows for start, end in intervals)
    cells = sum(1 for name, master, box in layout.components
                if master.startswith("sg13g2_") and not FILL.match(master) and not name.startswith(SPARE))
    target = options.count or round(SPARE_SHARE * cells / len(cluster))
    gates = sorted(master for master, role in roles.items() if role == "gate")
    timed = sorted(master for master, role in roles.items() if role != "tie")
    if options.reach:
        table = {master: options.reach for master in timed}
    else:
        table = reach_table()
    missing = [master for master in timed if master not in table]
    if missing:
        fail(f"no reach for {' '.join(missing)}")
    reach = min(table[master] for master in gates)
    offsets = {master: reach - table[master] for master in timed}

    print(f"spare plan: {options.level} from {options.def_file}")
    print(f"spare plan: {cells} cells without fill and spares, {len(partitions)} partitions, "
          f"{len(macros)} macros, {len(channels)} plain channels")
    print(f"spare plan: logic area {area / 1e6:.4f} mm2 in {len(rows)} rows")
    print(f"spare plan: reach {reach:.0f} um" + (" as given" if options.reach else " from spare_reach.py") +
          ", by cell " + ", ".join(f"{master.replace('sg13g2_', '')} {reach - offsets[master]:.0f}" for master in timed))
    print(f"spare plan: {len(cluster)} cells a cluster, {target} clusters for {SPARE_SHARE * 100:.0f}% of the cells")

    regions = [["logic area", rows, reach]]
    for region, box, limit in POCKETS.get(options.level, []):
        regions[0][1], inside = split_rows(regions[0][1], box)
        regions.append([region, inside, limit])
        pocket = sum((end - start) * (y2 - y1) for y1, y2, intervals in inside for start, end in intervals)
        print(f"spare plan: {region} ({box[0]:.2f}, {box[1]:.2f}) to ({box[2]:.2f}, {box[3]:.2f}), "
              f"{pocket:.0f} um2 of logic area, held to {limit:.0f} um")

    fill = Fill(options.def_file, lefs, rows)
    command = f"python3 flow/common/spare_plan.py {options.level} {options.def_file}"
    if options.check:
        plan = read_plan(Path(options.check))
        plan = [item for item in plan if item[0] not in options.drop]
        if not plan:
            fail("every cluster was dropped")
    else:
        plan = make_plan(options, layout, rows, regions, fill, cluster, offsets, reach, target)
        write_plan(Path(options.out or f"eco/eco2/spares_{options.level}.tsv"), command, plan)

    faults = 0
    spares = {}
    for name, master, (x1, y1, x2, y2) in layout.components:
        if name.startswith(SPARE):
            spares.setdefault(name.split("_")[1], []).append((name, master, (x1, y1, x2, y2)))
    if options.placed:
        if spares:
            fail(f"{options.def_file} holds spare cells already, --placed is for a layout without them")
        for line in Path(options.placed).read_text().splitlines():
            fields = line.split("\t")
            if not line.strip() or line.startswith("#") or fields[0] == "instance":
                continue
            if len(fields) < 4 or not fields[0].startswith(SPARE) or fields[1] not in sizes:
                fail(f"{options.placed}: unparsed line {line!r}")
            x1, y1 = float(fields[2]), float(fields[3])
            box = (x1, y1, x1 + sizes[fields[1]][0], y1 + sizes[fields[1]][1])
            spares.setdefault(fields[0].split("_")[1], []).append((fields[0], fields[1], box))
        if not spares:
            fail(f"{options.placed} holds no spare cell")
    if spares:
        # An ECO 2 layout or the ECO's sites: the spare cells are judged where
        # they stand.
        placements = []
        for name, x, y, why in plan:
            placed = []
            for instance, master, (x1, y1, x2, y2) in spares.get(name, []):
                placed.append((master, instance, x1, y1, (x1 + x2) / 2, (y1 + y2) / 2))
            wanted = sorted(master for master, cell, width in cluster)
            if sorted(master for master, instance, *rest in placed) != wanted:
                print(f"spare plan: FAIL {name} holds {len(placed)} spare cells, not the cluster's {len(wanted)}")
                faults += 1
            placements.append(placed)
        strays = sorted(set(spares) - {name for name, x, y, why in plan})
        if strays:
            print(f"spare plan: FAIL spare cells of clusters not in the plan: {' '.join(strays)}")
            faults += 1
        outside = []
        for group in spares.values():
            for instance, master, (x1, y1, x2, y2) in group:
                inside = any(abs(y1 - r1) < 1e-3 and any(start - 1e-6 <= x1 and x2 <= end + 1e-6 for start, end in iv)
                             for r1, r2, iv in rows)
                if not inside:
                    outside.append(instance)
        print(f"spare plan: {sum(len(group) for group in spares.values()) - len(outside)} spare cells in the logic "
              f"area, {len(outside)} outside it {' '.join(outside[:5])}")
        if outside:
            faults += 1
        if options.used:
            # A cluster that lost a cell is no longer whole and leaves the
            # cluster cover, while its other cells still count for their type.
            used = read_used(options.used)
            known = {instance for placed in placements for master, instance, *rest in placed}
            unknown = sorted(used - known)
            if unknown:
                print(f"spare plan: FAIL the fix plans connect spare cells that no cluster holds: "
                      f"{' '.join(unknown[:5])}")
                faults += 1
            lost = sorted({instance.split("_")[1] for instance in used & known})
            every = placements
            placements = [[] if name in lost else placed for (name, x, y, why), placed in zip(plan, placements)]
            print(f"spare plan: {len(used & known)} spare cells used by the fix plans, in {len(lost)} clusters "
                  f"({' '.join(lost)}), {sum(1 for placed in placements if placed)} whole clusters left")
    elif options.used:
        fail(f"{options.def_file} holds no spare cell, --used is for a layout with them")
    else:
        placements = [fill.pack(cluster, x, y, commit=True) for name, x, y, why in plan]
        crowded = [name for (name, x, y, why), placed in zip(plan, placements) if not placed]
        if crowded:
            print(f"spare plan: FAIL no room for a whole cluster at {' '.join(crowded)}")
            faults += 1
        if options.sites and not crowded:
            write_sites(Path(options.sites), command, plan, placements)

    judged = [(item, placed) for item, placed in zip(plan, placements) if placed]
    spreads = [spread_of(placed, x, y) for (name, x, y, why), placed in judged]
    added = len(plan) * len(cluster)
    print(f"spare plan: {len(plan)} clusters of {len(cluster)} cells, {added} cells, "
          f"{100.0 * added / cells:.2f}% of {cells}")
    # Density where the fixes are likely: how many whole clusters stand, on
    # average, within the reach of one of a unit's cells, against the rest
    centres = [(sum(cell[4] for cell in placed) / len(placed), sum(cell[5] for cell in placed) / len(placed))
               for placed in placements if placed]

    def within_reach(cells):
        if not cells or not centres:
            return 0.0
        return sum(sum(1 for cx, cy in centres if abs(cx - x) + abs(cy - y) <= reach)
                   for x, y, area in cells) / len(cells)

    own = set()
    for unit in UNITS[options.level]:
        count = sum(1 for name, x, y, why in plan if why == unit)
        cells_of_unit = unit_cells(layout, unit)
        own.update((round(x, 3), round(y, 3)) for x, y, area in cells_of_unit)
        print(f"spare plan: {unit}: {len(cells_of_unit)} cells, {count} clusters placed for it, "
              f"{within_reach(cells_of_unit):.2f} clusters within reach of its cells on average")
    rest = [((x1 + x2) / 2, (y1 + y2) / 2, 0.0) for name, master, (x1, y1, x2, y2) in layout.components
            if master.startswith("sg13g2_") and not FILL.match(master) and not name.startswith(SPARE)
            and ((x1 + x2) / 2, (y1 + y2) / 2) not in own
            and (round((x1 + x2) / 2, 3), round((y1 + y2) / 2, 3)) not in own]
    print(f"spare plan: other cells: {len(rest)}, {within_reach(rest):.2f} clusters within reach on average")
    if spreads:
        print(f"spare plan: farthest cell from its centre: {min(spreads):.1f} to {max(spreads):.1f} um, "
              f"median {sorted(spreads)[len(spreads) // 2]:.1f} um")
    if not judged and not options.used:
        fail("no cluster to judge")
    clusters = [judged_cells(placed, offsets) for item, placed in judged]
    for region, region_rows, limit in regions:
        if not region_rows:
            print(f"spare plan: FAIL the {region} holds no logic row")
            faults += 1
            continue
        if options.used:
            # Whole clusters are shown only, the cover by type decides.
            if not judged:
                print(f"spare plan: whole-cluster coverage of the {region}: no whole cluster is left")
                continue
            cost, where, index = worst_distance(region_rows, clusters, limit)
            print(f"spare plan: whole-cluster coverage of the {region}: farthest point ({where[0]:.1f}, "
                  f"{where[1]:.1f}) is {cost:.1f} um from {judged[index][0][0]}, its best whole cluster, "
                  f"against {limit:.0f} um" + (", out of reach" if cost > limit + 1e-6 else ""))
            continue
        cost, where, index = worst_distance(region_rows, clusters, limit)
        name = judged[index][0][0]
        print(f"spare plan: coverage of the {region}: farthest point ({where[0]:.1f}, {where[1]:.1f}) is "
              f"{cost:.1f} um from {name}, its best cluster, against {limit:.0f} um")
        if cost > limit + 1e-6:
            print(f"spare plan: FAIL point ({where[0]:.1f}, {where[1]:.1f}) of the {region} is out of reach")
            faults += 1
    if options.used:
        faults += type_cover(regions, every, used, timed, offsets)
    print(f"spare plan: {options.level}, {faults} fault(s)")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
