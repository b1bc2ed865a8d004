# ==============================================================================
# spine_picture.py
# Picture of the top's placement and clock wiring
# ==============================================================================

import re
import struct
import sys
import zlib

# ------------------------------------------------------------------------------
# Colours by unit
# ------------------------------------------------------------------------------

# Units in data-flow order from the RX end to the TX end, then the rest.
UNITS = [
    ("u_rx_port", (230, 80, 60)),
    ("u_timer", (240, 170, 40)),
    ("u_gain", (70, 150, 230)),
    ("u_cfg_master", (120, 200, 90)),
    ("u_reg_port", (190, 110, 210)),
    ("u_sched", (240, 230, 90)),
    ("u_mbist", (90, 210, 200)),
    ("u_tcc", (255, 255, 255)),
]
OTHER_CELL = (150, 150, 150)
BACKGROUND = (25, 25, 30)
PARTITION = (60, 60, 70)
MACRO = (110, 100, 80)
CLOCK = (255, 60, 200)

SKIP_MASTERS = ("sg13g2_fill", "sg13g2_decap", "FILLER")


def fail(message):
    sys.exit(f"spine_picture: {message}")


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
    return sizes


def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        fail(f"{path} has no units or die area")
    scale = float(units.group(1))
    die = [int(value) / scale for value in die.groups()]

    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        fail(f"{path} has no components")
    components = []
    for entry in text[start:end].split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            components.append((name, master, int(x) / scale, int(y) / scale, orient))

    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        fail(f"{path} has no nets")
    segments = []
    clock_nets = 0
    for entry in text[start:end].split(";"):
        if "+ USE CLOCK" not in entry:
            continue
        clock_nets += 1
        for route in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
            points = []
            last = None
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", route):
                if last is None and (x == "*" or y == "*"):
                    continue
                px = last[0] if x == "*" else int(x) / scale
                py = last[1] if y == "*" else int(y) / scale
                last = (px, py)
                points.append(last)
            segments.extend(zip(points, points[1:]))
    return die, components, segments, clock_nets


# ------------------------------------------------------------------------------
# Drawing
# ------------------------------------------------------------------------------

class Canvas:
    def __init__(self, area, width):
        self.x0, self.y0, self.x1, self.y1 = area
        self.scale = width / (self.x1 - self.x0)
        self.width = width
        self.height = int(round((self.y1 - self.y0) * self.scale))
        self.pixels = bytearray(bytes(BACKGROUND) * (self.width * self.height))

    def point(self, x, y):
        return int((x - self.x0) * self.scale), int(self.height - 1 - (y - self.y0) * self.scale)

    def box(self, x1, y1, x2, y2, colour):
        left, bottom = self.point(x1, y1)
        right, top = self.point(x2, y2)
        for row in range(max(top, 0), min(bottom, self.height - 1) + 1):
            for column in range(max(left, 0), min(max(right, left), self.width - 1) + 1):
                offset = 3 * (row * self.width + column)
                self.pixels[offset:offset + 3] = bytes(colour)

    def line(self, start, end, colour, thickness=2):
        (ax, ay), (bx, by) = self.point(*start), self.point(*end)
        steps = max(abs(bx - ax), abs(by - ay), 1)
        for step in range(steps + 1):
            x = ax + (bx - ax) * step // steps
            y = ay + (by - ay) * step // steps
            for dx in range(-thickness // 2, thickness - thickness // 2):
                for dy in range(-thickness // 2, thickness - thickness // 2):
                    if 0 <= x + dx < self.width and 0 <= y + dy < self.height:
                        offset = 3 * ((y + dy) * self.width + x + dx)
                        self.pixels[offset:offset + 3] = bytes(colour)

    def write_png(self, path):
        rows = b"".join(b"\x00" + bytes(self.pixels[3 * row * self.width:3 * (row + 1) * self.width])
                        for row in range(self.height))

        def chunk(kind, data):
            return (struct.pack(">I", len(data)) + kind + data
                    + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                         + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    if len(sys.argv) < 5:
        fail("usage: spine_picture.py DEF PNG TOP_Y LEF...")
    def_path, png_path, top_y = sys.argv[1], sys.argv[2], float(sys.argv[3])
    sizes = read_sizes(sys.argv[4:])
    die, components, segments, clock_nets = read_def(def_path)
    if clock_nets == 0:
        fail(f"{def_path} has no clock net")

    canvas = Canvas((die[0], die[1], die[2], top_y), 2000)
    counts = {unit: 0 for unit, _ in UNITS}
    unknown = set()
    for name, master, x, y, orient in components:
        if master.startswith(SKIP_MASTERS):
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if master == "fbc_part":
            colour = PARTITION
        elif width > 50:
            colour = MACRO
        else:
            colour = OTHER_CELL
            for unit, unit_colour in UNITS:
                if name.startswith(unit + ".") or name.startswith(unit + "/"):
                    colour = unit_colour
                    counts[unit] += 1
                    break
        canvas.box(x, y, x + width, y + height, colour)
    if unknown:
        fail(f"no LEF size for {len(unknown)} masters, such as {sorted(unknown)[:3]}")

    for start, end in segments:
        canvas.line(start, end, CLOCK)
    canvas.write_png(png_path)
    print(f"spine_picture: wrote {png_path}, {canvas.width} x {canvas.height} pixels, "
          f"{len(segments)} clock wire segments of {clock_nets} nets")
    for unit, _ in UNITS:
        print(f"spine_picture: {unit} {counts[unit]} cells")


if __name__ == "__main__":
    main()
