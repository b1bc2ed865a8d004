#!/usr/bin/env python3
# ==============================================================================
# pin_table.py
# Pin table of the integration notes from a DEF
# ==============================================================================

import hashlib
import re
import sys
from collections import defaultdict

SIDES = ("west", "south", "east", "north")

PIN_START = re.compile(r"^\s*- (\S+) \+ NET (\S+)(.*)$")
LAYER = re.compile(r"^\s*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)$")
PLACED = re.compile(r"^\s*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (N|S|E|W|FN|FS|FE|FW) ;$")
BIT = re.compile(r"^(.*)\[(\d+)\]$")


def fail(message):
    print(f"pin_table: {message}", file=sys.stderr)
    sys.exit(1)


def read_pins(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")

    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;$", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;$", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS$", text, re.M | re.S)
    if not units or not die or not section:
        fail(f"{path} lacks UNITS, a rectangular DIEAREA or PINS")
    scale = int(units.group(1))
    die = [int(value) / scale for value in die.groups()]

    pins = []
    current = None
    for number, line in enumerate(section.group(2).splitlines(), 1):
        if not line.strip():
            continue
        start = PIN_START.match(line)
        if start:
            name, net, rest = start.groups()
            direction = re.search(r"\+ DIRECTION (\S+)", rest)
            current = {"name": name, "special": "+ SPECIAL" in rest,
                       "direction": direction.group(1) if direction else None,
                       "shapes": [], "placed": None}
            pins.append(current)
            continue
        if current is None:
            fail(f"line {number} of PINS comes before any pin: {line.strip()}")
        layer = LAYER.match(line)
        placed = PLACED.match(line)
        if layer:
            box = [int(value) / scale for value in layer.groups()[1:]]
            current["shapes"].append((layer.group(1), box))
        elif placed:
            x, y = (int(value) / scale for value in placed.groups()[:2])
            current["placed"] = (x, y, placed.group(3))
        elif line.strip() != "+ PORT":
            fail(f"unparsed line {number} of PINS: {line.strip()}")

    if len(pins) != int(section.group(1)):
        fail(f"PINS announces {section.group(1)} pins and holds {len(pins)}")
    return die, pins


def side_of(die, x, y):
    lx, ly, ux, uy = die
    distance = {"west": x - lx, "south": y - ly, "east": ux - x, "north": uy - y}
    side = min(distance, key=distance.get)
    if distance[side] > 1.0:
        fail(f"pin at ({x:.2f}, {y:.2f}) um is not on an edge of the die")
    return side


def shape_size(box, orientation):
    width, height = box[2] - box[0], box[3] - box[1]
    return (height, width) if orientation in ("E", "W", "FE", "FW") else (width, height)


def number(value):
    return f"{value:,.2f}"


def bit_range(bits, name):
    bits = sorted(bits)
    if bits != list(range(bits[0], bits[-1] + 1)):
        fail(f"bus {name} has gaps on one side: {bits}")
    return f"[{bits[-1]}:{bits[0]}]" if len(bits) > 1 else f"[{bits[0]}]"


def table(rows, headers):
    widths = [max(len(headers[column]), *(len(row[column]) for row in rows))
              for column in range(len(headers))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(h.ljust(w) for h, w in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(cell.ljust(w) for cell, w in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    if len(sys.argv) != 2:
        print("usage: python3 doc/pin_table.py DEF", file=sys.stderr)
        sys.exit(2)
    path = sys.argv[1]
    die, pins = read_pins(path)
    digest = hashlib.md5(open(path, "rb").read()).hexdigest()

    # Group the signal pins by side and bus
    groups = defaultdict(lambda: {"bits": [], "layers": set(), "positions": [],
                                  "directions": set(), "sizes": set()})
    supplies = {}
    for pin in pins:
        if pin["placed"] is None or not pin["shapes"]:
            fail(f"pin {pin['name']} has no placement or no shape")
        x, y, orientation = pin["placed"]
        if pin["special"]:
            supplies[pin["name"]] = (sorted({layer for layer, box in pin["shapes"]}),
                                     len(pin["shapes"]))
            continue
        if len(pin["shapes"]) != 1:
            fail(f"signal pin {pin['name']} has {len(pin['shapes'])} shapes")
        if pin["direction"] not in ("INPUT", "OUTPUT"):
            fail(f"signal pin {pin['name']} has direction {pin['direction']}")
        layer, box = pin["shapes"][0]
        side = side_of(die, x, y)
        bit = BIT.match(pin["name"])
        base, index = (bit.group(1), int(bit.group(2))) if bit else (pin["name"], None)
        group = groups[(side, base)]
        group["bits"].append(index)
        group["layers"].add(layer)
        group["positions"].append(x if side in ("south", "north") else y)
        group["directions"].add({"INPUT": "in", "OUTPUT": "out"}[pin["direction"]])
        group["sizes"].add(shape_size(box, orientation))

    rows = []
    sizes = defaultdict(set)
    for (side, base), group in sorted(groups.items(),
                                      key=lambda item: (SIDES.index(item[0][0]),
                                                        min(item[1]["positions"]))):
        if len(group["directions"]) != 1:
            fail(f"{base} mixes inputs and outputs")
        if None in group["bits"]:
            if len(group["bits"]) != 1:
                fail(f"{base} is both a scalar and a bus")
            name = base
        else:
            name = base + bit_range(group["bits"], base)
        low, high = min(group["positions"]), max(group["positions"])
        position = number(low) if low == high else f"{number(low)} to {number(high)}"
        axis = "x" if side in ("south", "north") else "y"
        rows.append([side, f"``{name}``", group["directions"].pop(), str(len(group["bits"])),
                     ", ".join(sorted(group["layers"])), f"{axis} {position}"])
        sizes[side] |= group["sizes"]

    print(f".. Generated by doc/pin_table.py from {path} (MD5 {digest}); edit the script, not the table.")
    print()
    for line in table(rows, ["Side", "Port", "Dir", "Pins", "Layer", "Position (um)"]):
        print(line)
    print()
    shapes = []
    for side in SIDES:
        if not sizes[side]:
            continue
        if len(sizes[side]) != 1:
            fail(f"the pins of the {side} edge differ in size")
        width, height = sizes[side].pop()
        shapes.append(f"{side} {width:.2f} x {height:.2f} um")
    print(f"Signal pin shapes (x by y): {', '.join(shapes)}.", end="")
    for name in sorted(supplies):
        layers, count = supplies[name]
        print(f" ``{name}`` is a pin of {count} shapes on {', '.join(layers)}.", end="")
    print()

if __name__ == "__main__":
    main()
