#!/usr/bin/env python3
# ==============================================================================
# ir_map.py
# Drop map of one rail from the solver's voltage file
# ==============================================================================

import argparse
import csv
import re
import struct
import sys
import zlib

import numpy as np
import klayout.db as kdb


def fail(message):
    print(f"ir map: {message}")
    sys.exit(1)


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

def read_voltages(path, nominal):
    points = []
    try:
        handle = open(path, newline="")
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header is None or [name.strip() for name in header[3:6]] != ["X location", "Y location", "Voltage"]:
            fail(f"{path} is no voltage file of the solver")
        for row in rows:
            try:
                x, y, volts = (float(value) for value in row[3:6])
            except (ValueError, IndexError):
                fail(f"cannot parse '{','.join(row)}' in {path}")
            points.append((row[0], x, y, abs(volts - nominal)))
    if not points:
        fail(f"{path} holds no pin")
    return points


def read_def(path, part_master):
    units = None
    die = None
    parts = {}
    in_components = False
    pending = ""
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with handle:
        for line in handle:
            if units is None:
                found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if found:
                    units = float(found.group(1))
            if die is None:
                found = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if found:
                    die = [int(value) for value in found.groups()]
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not in_components:
                continue
            pending += line
            if ";" not in line:
                continue
            found = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", pending.replace("\n", " "))
            pending = ""
            if found and found.group(2) == part_master:
                parts[found.group(1)] = (int(found.group(3)), int(found.group(4)))
    if units is None or die is None:
        fail(f"{path} has no units or die area")
    scale = 1.0 / units
    return [value * scale for value in die], {name: (x * scale, y * scale) for name, (x, y) in parts.items()}


def read_size(path, master):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    found = re.search(r"MACRO\s+" + re.escape(master) + r"\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not found:
        fail(f"{path} gives no size of {master}")
    return float(found.group(1)), float(found.group(2))


def read_taps(path, net):
    taps = []
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    for line in lines:
        fields = line.split()
        if len(fields) == 4 and fields[0] == net:
            taps.append((float(fields[2]), float(fields[3])))
    if not taps:
        fail(f"{path} has no tap of {net}")
    return taps


# ------------------------------------------------------------------------------
# Drawing
# ------------------------------------------------------------------------------

# Dark blue through green to yellow and red
COLOURS = np.array([
    [0.00, 40, 30, 110],
    [0.25, 30, 110, 190],
    [0.50, 40, 170, 120],
    [0.75, 240, 210, 50],
    [1.00, 200, 30, 30],
])


def colour(fraction):
    fraction = np.clip(fraction, 0.0, 1.0)
    return np.stack([np.interp(fraction, COLOURS[:, 0], COLOURS[:, channel]) for channel in (1, 2, 3)], axis=-1)


def text_mask(text, height):
    generator = kdb.TextGenerator.default_generator()
    region = generator.text(text, 0.001)
    box = region.bbox()
    if box.empty():
        return np.zeros((height, 1), dtype=bool)
    pixel = max(1, round(box.height() / (height * 0.75)))
    columns = box.width() // pixel + 2
    rows = height
    origin = kdb.Point(box.left - pixel, box.bottom - (rows * pixel - box.height()) // 2)
    cover = region.rasterize(origin, kdb.Vector(pixel, pixel), columns, rows)
    return np.flipud(np.array(cover) > 0.3 * pixel * pixel)


def put_text(image, text, row, column, height, ink=(0, 0, 0), centred=False):
    mask = text_mask(text, height)
    rows, columns = mask.shape
    if centred:
        row -= rows // 2
        column -= columns // 2
    row = max(0, min(row, image.shape[0] - rows))
    column = max(0, min(column, image.shape[1] - columns))
    view = image[row:row + rows, column:column + columns]
    view[mask[:view.shape[0], :view.shape[1]]] = ink
    return columns


def frame(image, top, left, bottom, right, ink, width=1):
    image[top:top + width, left:right] = ink
    image[bottom - width:bottom, left:right] = ink
    image[top:bottom, left:left + width] = ink
    image[top:bottom, right - width:right] = ink


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].astype(np.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


# ------------------------------------------------------------------------------
# Map
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Drop map of one rail")
    parser.add_argument("voltages", help="voltage file of analyze_power_grid")
    parser.add_argument("def_file", help="DEF of the level, for the die and the partitions")
    parser.add_argument("part_lef", help="LEF of the partition")
    parser.add_argument("output", help="PNG to write")
    parser.add_argument("--net", required=True, choices=["VDD", "VSS"])
    parser.add_argument("--supply", type=float, default=1.2)
    parser.add_argument("--taps", help="power_taps.txt, to mark the rail's taps")
    parser.add_argument("--title", required=True)
    parser.add_argument("--note", default="", help="line under the map, such as the run")
    parser.add_argument("--partitions", default="loads at their pins", help="how the solver took the partitions")
    parser.add_argument("--scale-mv", type=float, help="drop at the top of the colour scale")
    parser.add_argument("--bin", type=float, default=6.0, help="map cell in um")
    parser.add_argument("--part-master", default="fbc_part")
    args = parser.parse_args()

    nominal = args.supply if args.net == "VDD" else 0.0
    points = read_voltages(args.voltages, nominal)
    die, parts = read_def(args.def_file, args.part_master)
    part_width, part_height = read_size(args.part_lef, args.part_master)
    taps = read_taps(args.taps, args.net) if args.taps else []

    part_drops = {name: drop for name, x, y, drop in points if name in parts}
    cells = [(x, y, drop) for name, x, y, drop in points if name not in parts]
    if not cells:
        fail(f"{args.voltages} holds no cell pin")
    worst = max(cells, key=lambda cell: cell[2])
    top_mv = args.scale_mv or max(drop for name, x, y, drop in points) * 1e3
    if top_mv <= 0:
        fail("every drop is zero")

    # One map cell holds the worst pin in it
    die_lx, die_ly, die_ux, die_uy = die
    columns = int(np.ceil((die_ux - die_lx) / args.bin))
    rows = int(np.ceil((die_uy - die_ly) / args.bin))
    grid = np.full((rows, columns), -1.0)
    xs = np.array([cell[0] for cell in cells])
    ys = np.array([cell[1] for cell in cells])
    drops = np.array([cell[2] for cell in cells]) * 1e3
    column_index = np.clip(((xs - die_lx) / args.bin).astype(int), 0, columns - 1)
    row_index = np.clip(((die_uy - ys) / args.bin).astype(int), 0, rows - 1)
    np.maximum.at(grid, (row_index, column_index), drops)

    zoom = 3
    margin_top, margin_left, margin_bottom, margin_right = 70, 20, 40, 150
    height = rows * zoom + margin_top + margin_bottom
    width = columns * zoom + margin_left + margin_right
    image = np.full((height, width, 3), 255, dtype=np.uint8)

    # Pins of cells
    painted = colour(grid / top_mv)
    painted[grid < 0] = (235, 235, 235)
    painted = np.repeat(np.repeat(painted, zoom, axis=0), zoom, axis=1)
    image[margin_top:margin_top + rows * zoom, margin_left:margin_left + columns * zoom] = painted

    def to_pixel(x, y):
        return (margin_top + int((die_uy - y) / args.bin * zoom), margin_left + int((x - die_lx) / args.bin * zoom))

    # Partitions, loads at their pins
    for name, (x, y) in sorted(parts.items()):
        top, left = to_pixel(x, y + part_height)
        bottom, right = to_pixel(x + part_width, y)
        region = image[top:bottom, left:right]
        rows_here, columns_here = np.indices(region.shape[:2])
        region[:] = (215, 215, 215)
        region[(rows_here + columns_here) % 12 == 0] = (190, 190, 190)
        frame(image, top, left, bottom, right, (60, 60, 60), 2)
        middle = ((top + bottom) // 2, (left + right) // 2)
        put_text(image, name, middle[0] - 14, middle[1], 18, centred=True)
        if name in part_drops:
            put_text(image, f"{part_drops[name] * 1e3:.2f} mV at its supply pin", middle[0] + 12, middle[1], 16,
                     centred=True)

    # Taps and the worst pin
    for x, y in taps:
        row, column = to_pixel(x, y)
        image[max(0, row - 5):row + 6, max(0, column - 5):column + 6] = (0, 0, 0)
    row, column = to_pixel(worst[0], worst[1])
    for offset in range(-9, 10):
        for thick in (-1, 0, 1):
            image[np.clip(row + offset, 0, height - 1), np.clip(column + offset + thick, 0, width - 1)] = (255, 0, 255)
            image[np.clip(row + offset, 0, height - 1), np.clip(column - offset + thick, 0, width - 1)] = (255, 0, 255)
    frame(image, margin_top, margin_left, margin_top + rows * zoom, margin_left + columns * zoom, (0, 0, 0), 1)

    # Colour scale
    scale_top = margin_top + 20
    scale_bottom = margin_top + rows * zoom - 20
    scale_left = margin_left + columns * zoom + 25
    steps = np.linspace(1.0, 0.0, scale_bottom - scale_top)
    image[scale_top:scale_bottom, scale_left:scale_left + 24] = colour(steps)[:, None, :]
    frame(image, scale_top, scale_left, scale_bottom, scale_left + 24, (0, 0, 0), 1)
    for tick in range(6):
        fraction = tick / 5
        row = int(scale_bottom - fraction * (scale_bottom - scale_top))
        image[row, scale_left + 24:scale_left + 30] = (0, 0, 0)
        put_text(image, f"{fraction * top_mv:.1f}", row - 8, scale_left + 34, 16)
    put_text(image, "mV", scale_top - 20, scale_left, 16)

    # Title and legend
    put_text(image, args.title, 8, margin_left, 22)
    legend = (f"worst cell pin {worst[2] * 1e3:.2f} mV (x), black squares: {args.net} taps, "
              f"grey: partitions, {args.partitions}")
    put_text(image, legend, 40, margin_left, 16)
    if args.note:
        put_text(image, args.note, height - 30, margin_left, 16)

    write_png(args.output, image)
    print(f"ir map: {args.output}, {args.net}, worst cell pin {worst[2] * 1e3:.2f} mV at "
          f"({worst[0]:.1f}, {worst[1]:.1f}) um, scale {top_mv:.2f} mV")


if __name__ == "__main__":
    main()
