#!/usr/bin/env python3
# ==============================================================================
# grid_compare.py
# Supply grid of a released layout against the same level after an ECO
# ==============================================================================
"""Compares the supply grid of two DEF files of one level, shape by shape.

The grid is every wire and via of the special nets named (VDD and VSS by
default), with the via definitions that they use and the nets' pin shapes. An
ECO that only adds cells to the fill must leave all of it as it was. The check
prints, for each net and layer, the wires and vias of both files and those
removed and added, and passes only when the two grids are equal.

It fails, and never passes, on a missing file or section, a net that has no
shapes, a line of the special nets that it cannot read, or a DEF in other
units.

    grid_compare.py LEVEL RELEASED.def ECO.def [--nets VDD VSS]
"""

import argparse
import collections
import re
import sys

KEYWORDS_SHAPE = {"SHAPE", "STYLE", "MASK"}


class DefError(Exception):
    pass


def sections(path):
    """Returns the DEF's text, its units and its named sections."""
    try:
        text = open(path).read()
    except OSError as error:
        raise DefError(f"{path}: cannot read: {error.strerror}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise DefError(f"{path}: no UNITS DISTANCE MICRONS line")
    found = {}
    for name in ("VIAS", "PINS", "SPECIALNETS"):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}\b", text, re.M | re.S)
        if not match:
            raise DefError(f"{path}: no {name} section")
        found[name] = match.group(1)
    return int(units.group(1)), found


def statements(body):
    """Splits a section into its '- NAME ... ;' statements, as token lists."""
    tokens = body.replace("(", " ( ").replace(")", " ) ").split()
    result, current = [], None
    for token in tokens:
        if current is None:
            if token != "-":
                raise DefError(f"statement does not start with '-': {token!r}")
            current = []
            continue
        if token == ";":
            result.append(current)
            current = None
        else:
            current.append(token)
    if current is not None:
        raise DefError("last statement has no ';'")
    return result


def via_definitions(body):
    """Via name -> (cut layer, definition text)."""
    vias = {}
    for tokens in statements(body):
        name, rest = tokens[0], tokens[1:]
        cut = None
        if "LAYERS" in rest:
            at = rest.index("LAYERS")
            cut = rest[at + 2]
        else:
            for at, token in enumerate(rest):
                if token in ("RECT", "POLYGON") and rest[at + 1].lower().startswith(("via", "cont", "topvia")):
                    cut = rest[at + 1]
                    break
        vias[name] = (cut or name, " ".join(rest))
    return vias


def pin_shapes(body, nets):
    """(net, 'pin', layer, shape text) of each pin shape of the nets."""
    shapes = []
    for tokens in statements(body):
        if "NET" not in tokens:
            raise DefError(f"pin {tokens[0]} has no NET")
        net = tokens[tokens.index("NET") + 1]
        if net not in nets:
            continue
        pin = tokens[0]
        place = ""
        for at, token in enumerate(tokens):
            if token in ("FIXED", "PLACED", "COVER") and at + 4 < len(tokens) and tokens[at + 1] == "(":
                place = " ".join(tokens[at:at + 6])
        for at, token in enumerate(tokens):
            if token == "LAYER":
                layer = tokens[at + 1]
                shapes.append((net, "pin", layer, f"{pin} {' '.join(tokens[at + 2:at + 10])} {place}"))
            elif token in ("POLYGON", "VIA"):
                raise DefError(f"pin {pin}: {token} shapes are not read")
    return shapes


def net_shapes(body, nets, vias):
    """(net, kind, layer, shape text) of every wire and via of the nets."""
    shapes = []
    seen = set()
    for tokens in statements(body):
        net = tokens[0]
        if net not in nets:
            continue
        seen.add(net)
        at = 1
        # Connections: ( COMP PIN ) groups
        while at < len(tokens) and tokens[at] == "(":
            close = tokens.index(")", at)
            at = close + 1
        segment = None
        while at < len(tokens):
            token = tokens[at]
            if token == "+":
                key = tokens[at + 1]
                if key in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                    at += 2 + (1 if key == "SHIELD" else 0)
                    segment = {"layer": tokens[at], "width": tokens[at + 1], "shape": "", "points": []}
                    at += 2
                    continue
                if key in KEYWORDS_SHAPE and segment is not None:
                    segment["shape"] += f" {key}={tokens[at + 2]}"
                    at += 3
                    continue
                if key in ("USE", "SOURCE", "WEIGHT", "VOLTAGE", "PATTERN", "ORIGINAL"):
                    at += 3
                    continue
                if key in ("RECT", "POLYGON", "VIA"):
                    raise DefError(f"{net}: '+ {key}' shapes are not read")
                raise DefError(f"{net}: unread keyword '+ {key}'")
            if token == "NEW":
                segment = {"layer": tokens[at + 1], "width": tokens[at + 2], "shape": "", "points": []}
                at += 3
                continue
            if segment is None:
                raise DefError(f"{net}: token {token!r} outside a wire")
            if token == "(":
                close = tokens.index(")", at)
                values = tokens[at + 1:close]
                if len(values) not in (2, 3):
                    raise DefError(f"{net}: point {' '.join(values)} not read")
                last = segment["points"][-1] if segment["points"] else None
                x = last[0] if values[0] == "*" and last else values[0]
                y = last[1] if values[1] == "*" and last else values[1]
                if "*" in (x, y):
                    raise DefError(f"{net}: '*' with no point before it")
                point = (int(x), int(y)) + ((values[2],) if len(values) == 3 else ())
                if len(segment["points"]) == 1:
                    shapes.append((net, "wire", segment["layer"],
                                   f"w={segment['width']}{segment['shape']} {segment['points'][0]} {point}"))
                elif len(segment["points"]) > 1:
                    shapes.append((net, "wire", segment["layer"],
                                   f"w={segment['width']}{segment['shape']} {segment['points'][-1]} {point}"))
                segment["points"].append(point)
                at = close + 1
                continue
            # A via at the last point
            if not segment["points"]:
                raise DefError(f"{net}: via {token} before any point")
            cut = vias.get(token, (token, ""))[0]
            shapes.append((net, "via", cut, f"{token}{segment['shape']} {segment['points'][-1]}"))
            at += 1
    missing = set(nets) - seen
    if missing:
        raise DefError(f"no special net {', '.join(sorted(missing))}")
    return shapes


def grid(path, nets):
    units, found = sections(path)
    vias = via_definitions(found["VIAS"])
    shapes = net_shapes(found["SPECIALNETS"], nets, vias) + pin_shapes(found["PINS"], nets)
    used = {shape[3].split()[0] for shape in shapes if shape[1] == "via"}
    definitions = {name: vias[name][1] for name in used if name in vias}
    for net in nets:
        if not any(shape[0] == net and shape[1] == "wire" for shape in shapes):
            raise DefError(f"{path}: net {net} has no wires")
    return units, shapes, definitions


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level")
    parser.add_argument("released")
    parser.add_argument("eco")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    args = parser.parse_args()
    try:
        units_a, shapes_a, vias_a = grid(args.released, args.nets)
        units_b, shapes_b, vias_b = grid(args.eco, args.nets)
    except DefError as error:
        print(f"grid {args.level}: FAIL: {error}")
        return 1
    failed = []
    if units_a != units_b:
        failed.append(f"units differ: {units_a} against {units_b}")
    count_a = collections.Counter(shapes_a)
    count_b = collections.Counter(shapes_b)
    removed = count_a - count_b
    added = count_b - count_a

    print(f"grid {args.level}: special nets {' '.join(args.nets)} of {args.released} against {args.eco}")
    print(f"{'net':<5} {'kind':<5} {'layer':<10} {'released':>9} {'eco':>9} {'removed':>8} {'added':>6}")
    groups = sorted({shape[:3] for shape in list(count_a) + list(count_b)})
    for group in groups:
        a = sum(n for shape, n in count_a.items() if shape[:3] == group)
        b = sum(n for shape, n in count_b.items() if shape[:3] == group)
        r = sum(n for shape, n in removed.items() if shape[:3] == group)
        d = sum(n for shape, n in added.items() if shape[:3] == group)
        print(f"{group[0]:<5} {group[1]:<5} {group[2]:<10} {a:>9} {b:>9} {r:>8} {d:>6}")
    print(f"{'all':<5} {'':<5} {'':<10} {sum(count_a.values()):>9} {sum(count_b.values()):>9} "
          f"{sum(removed.values()):>8} {sum(added.values()):>6}")
    for shape, n in list(removed.items())[:20]:
        print(f"  removed: {shape[0]} {shape[1]} {shape[2]} {shape[3]}" + (f" (x{n})" if n > 1 else ""))
    for shape, n in list(added.items())[:20]:
        print(f"  added: {shape[0]} {shape[1]} {shape[2]} {shape[3]}" + (f" (x{n})" if n > 1 else ""))
    if removed:
        failed.append(f"{sum(removed.values())} grid shapes removed or altered")
    if added:
        failed.append(f"{sum(added.values())} grid shapes added")
    for name in sorted(set(vias_a) | set(vias_b)):
        if vias_a.get(name) != vias_b.get(name):
            failed.append(f"via definition {name} differs")
    if failed:
        print(f"grid {args.level}: FAIL: {'; '.join(failed)}")
        return 1
    print(f"grid {args.level}: PASS: {sum(count_a.values())} shapes equal, "
          f"{len(vias_a)} via definitions equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
