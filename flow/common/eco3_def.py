#!/usr/bin/env python3
# ==============================================================================
# eco3_def.py
# Held wiring for the metal-only fix's routing
# ==============================================================================

"""Two steps around the router. 'hold' writes a copy of the DEF in which
every net but the changed ones is a special net whose wiring is drawn as
fixed rectangles and vias, so that the router sees it and cannot move it,
and the changed nets have no wiring. 'splice' takes the changed nets'
wiring from the routed copy into the DEF of the rewired design."""

import argparse
import re
import sys

NET_START = re.compile(r"^\s*- (\S+)")


def read_layer_widths(tech_lef):
    widths = {}
    layer = None
    for line in open(tech_lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif layer and words and words[0] == "WIDTH" and layer not in widths:
            widths[layer] = round(float(words[1]) * 1000)
        elif words[:1] == ["END"] and len(words) > 1 and words[1] == layer:
            layer = None
    return widths


def read_via_layers(tech_lef, def_text):
    """Lowest layer of each via of the technology LEF and of the DEF."""
    layers = {}
    via = None
    for line in open(tech_lef):
        words = line.split()
        if len(words) >= 2 and words[0].upper() == "VIA":
            via = words[1]
        elif via and words[:1] == ["LAYER"]:
            layers.setdefault(via, words[1])
        elif words[:1] == ["END"] and len(words) > 1 and words[1] == via:
            via = None
    for name, bottom in re.findall(r"^\s*- (\S+) .*?\+ LAYERS (\S+) ", def_text, re.M):
        layers[name] = bottom
    return layers


def read_rules(lines):
    """Layer widths of each non-default rule in the DEF."""
    rules = {}
    name = None
    for line in lines:
        words = line.split()
        if words[:1] == ["-"] and len(words) == 2:
            name = words[1]
            rules[name] = {}
        elif name and words[:2] == ["+", "LAYER"]:
            rules[name][words[2]] = int(words[4])
    return rules


def sections(text):
    """The DEF split at the NETS section: head, net records, tail."""
    start = re.search(r"^NETS \d+ ;\n", text, re.M)
    end = re.search(r"^END NETS\n", text, re.M)
    if not start or not end:
        sys.exit("eco3_def: no NETS section")
    body = text[start.end():end.start()]
    records = []
    current = []
    for line in body.splitlines(keepends=True):
        if NET_START.match(line) and current:
            records.append("".join(current))
            current = []
        current.append(line)
    if current:
        records.append("".join(current))
    return text[:start.start()], records, text[end.end():]


def net_name(record):
    """The name as the database gives it, without the DEF's escapes."""
    return NET_START.match(record).group(1).replace("\\", "")


def split_record(record):
    """Connections and options before the wiring, the wiring, and the rest."""
    body = record.rstrip().rstrip(";").rstrip()
    match = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b", body)
    if not match:
        return body, "", ""
    head = body[:match.start()]
    wiring = body[match.start():]
    rest = ""
    tail = re.search(r"\+ (?!ROUTED|FIXED|COVER|NOSHIELD|RECT)\w+.*$", wiring, re.S)
    if tail:
        rest = wiring[tail.start():]
        wiring = wiring[:tail.start()]
    return head, wiring, rest


def wiring_shapes(wiring, widths, rule):
    """Rectangles (layer, x1, y1, x2, y2) and vias (name, x, y) of regular wiring."""
    rects, vias = [], []
    tokens = re.findall(r"\(\s*[^)]*\)|[^\s()]+", wiring)
    position = 0
    layer = None
    last = None
    points = []
    taper = False

    def flush():
        for (xa, ya, ea), (xb, yb, eb) in zip(points, points[1:]):
            width = widths[layer] if taper else rule.get(layer, widths[layer])
            half = width // 2
            if xa == xb and ya == yb:
                continue
            if ya == yb:
                low, high = (xa, ea), (xb, eb)
                if xb < xa:
                    low, high = high, low
                rects.append((layer, low[0] - (half if low[1] is None else low[1]), ya - half,
                              high[0] + (half if high[1] is None else high[1]), ya + half))
            elif xa == xb:
                low, high = (ya, ea), (yb, eb)
                if yb < ya:
                    low, high = high, low
                rects.append((layer, xa - half, low[0] - (half if low[1] is None else low[1]),
                              xa + half, high[0] + (half if high[1] is None else high[1])))
            else:
                sys.exit(f"eco3_def: diagonal wire on {layer}")

    while position < len(tokens):
        token = tokens[position]
        if token in ("+", "ROUTED", "FIXED", "COVER"):
            position += 1
            continue
        if token == "NEW":
            flush()
            points = []
            last = None
            layer = None
            taper = False
            position += 1
            continue
        if token == "TAPER":
            taper = True
            position += 1
            continue
        if token.startswith("("):
            values = token.strip("()").split()
            if layer is None:
                sys.exit("eco3_def: a point before a layer")
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) > 2 else None
            last = (x, y)
            points.append((x, y, extension))
            position += 1
            continue
        if token == "RECT":
            values = tokens[position + 1].strip("()").split()
            dx1, dy1, dx2, dy2 = map(int, values)
            rects.append((layer, last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2))
            position += 2
            continue
        if token in ("MASK", "VIRTUAL", "TAPERRULE", "STYLE"):
            sys.exit(f"eco3_def: {token} in regular wiring is not read")
        if layer is None:
            layer = token
            position += 1
            continue
        # A via at the last point
        vias.append((token, last[0], last[1]))
        position += 1
    flush()
    return rects, vias


def grown_patch(layer, x1, y1, x2, y2, rects):
    """A patch too small to split, grown by a grid step to a side where the
    net's own metal already lies, or else to the east."""
    candidates = [((x1 - 5, y1, x2, y2), (x1 - 5, y1, x1, y2)), ((x1, y1, x2 + 5, y2), (x2, y1, x2 + 5, y2)),
                  ((x1, y1 - 5, x2, y2), (x1, y1 - 5, x2, y1)), ((x1, y1, x2, y2 + 5), (x1, y2, x2, y2 + 5))]
    for grown, (a1, b1, a2, b2) in candidates:
        for other, c1, d1, c2, d2 in rects:
            if other == layer and c1 <= a1 and d1 <= b1 and a2 <= c2 and b2 <= d2:
                return grown
    return candidates[1][0]


def hold(args):
    widths = read_layer_widths(args.tech_lef)
    text = open(args.def_file).read()
    via_layers = read_via_layers(args.tech_lef, text)
    head, records, tail = sections(text)
    rules = read_rules(re.search(r"^NONDEFAULTRULES.*?^END NONDEFAULTRULES", head, re.S | re.M).group(0).splitlines()
                       if "NONDEFAULTRULES" in head else [])
    changed = set(open(args.nets).read().split())

    kept, held = [], []
    shapes = 0
    for record in records:
        name = net_name(record)
        connections, wiring, rest = split_record(record)
        if name in changed:
            kept.append(connections.rstrip() + (" " + rest.strip() if rest.strip() else "") + " ;\n")
            continue
        rule_name = re.search(r"\+ NONDEFAULTRULE (\S+)", record)
        rule = rules[rule_name.group(1)] if rule_name else {}
        rects, vias = wiring_shapes(wiring, widths, rule) if wiring else ([], [])
        shapes += len(rects) + len(vias)
        pins = re.sub(r"\+ NONDEFAULTRULE \S+", "", connections).rstrip()
        lines = [pins + "\n"]
        first = True
        # The database stores a rectangle as a centre line, so one side must
        # be even: a patch with both sides odd is drawn as two overlapping
        # rectangles of even width that cover it exactly.
        for layer, x1, y1, x2, y2 in rects:
            pieces = [(x1, y1, x2, y2)]
            if (x2 - x1) % 2 and (y2 - y1) % 2:
                if x2 - x1 >= 15:
                    pieces = [(x1, y1, x2 - 5, y2), (x2 - 10, y1, x2, y2)]
                elif y2 - y1 >= 15:
                    pieces = [(x1, y1, x2, y2 - 5), (x1, y2 - 10, x2, y2)]
                else:
                    pieces = [grown_patch(layer, x1, y1, x2, y2, rects)]
            for a1, b1, a2, b2 in pieces:
                lines.append(f"      + RECT {layer} ( {a1} {b1} ) ( {a2} {b2} )\n")
        for index, (via, x, y) in enumerate(vias):
            if via not in via_layers:
                sys.exit(f"eco3_def: via {via} of {name} is not defined")
            lines.append(f"      {'+ ROUTED' if index == 0 else 'NEW'} {via_layers[via]} 0 ( {x} {y} ) {via}\n")
        lines.append("      ;\n")
        held.append("".join(lines))

    head = re.sub(r"^SPECIALNETS (\d+) ;", lambda m: f"SPECIALNETS {int(m.group(1)) + len(held)} ;", head, flags=re.M)
    special_end = re.search(r"^END SPECIALNETS\n", head, re.M)
    if not special_end:
        sys.exit("eco3_def: no SPECIALNETS section ahead of NETS")
    out = (head[:special_end.start()] + "".join(held) + head[special_end.start():]
           + f"NETS {len(kept)} ;\n" + "".join(kept) + "END NETS\n" + tail)
    open(args.out, "w").write(out)
    print(f"eco3_def: {len(held)} nets held as special nets with {shapes} shapes, {len(kept)} nets to route")


def splice(args):
    changed = set(open(args.nets).read().split())
    _, routed_records, _ = sections(open(args.routed).read())
    routed = {net_name(record): record for record in routed_records if net_name(record) in changed}
    missing = changed - set(routed)
    if missing:
        sys.exit(f"eco3_def: {len(missing)} changed nets not in the routed DEF, such as {sorted(missing)[0]}")
    head, records, tail = sections(open(args.def_file).read())
    out = []
    replaced = 0
    for record in records:
        name = net_name(record)
        if name in changed:
            connections, _, rest = split_record(record)
            _, wiring, _ = split_record(routed[name])
            if not wiring:
                sys.exit(f"eco3_def: {name} has no wiring in the routed DEF")
            out.append(connections.rstrip() + "\n      " + wiring.strip()
                       + ((" " + rest.strip()) if rest.strip() else "") + " ;\n")
            replaced += 1
        else:
            out.append(record)
    open(args.out, "w").write(head + f"NETS {len(out)} ;\n" + "".join(out) + "END NETS\n" + tail)
    print(f"eco3_def: wiring of {replaced} nets taken from {args.routed}")
    if args.tcl:
        write_encoder(args.tcl, {name: split_record(routed[name])[1] for name in sorted(routed)},
                      {name: re.search(r"\+ NONDEFAULTRULE (\S+)", routed[name]) for name in routed})


def write_encoder(path, wirings, rules):
    """Database commands that draw each changed net's wiring as the router
    wrote it, so that the final database keeps the rewired one's order."""
    out = ["# Generated by flow/common/eco3_def.py splice: wiring of the changed nets", ""]
    for name, wiring in wirings.items():
        rule = rules[name].group(1) if rules[name] else None
        out.append(f"set net [$block findNet {{{name}}}]")
        out.append("if {[$net getWire] ne \"NULL\"} { odb::dbWire_destroy [$net getWire] }")
        out.append("set wire [odb::dbWire_create $net]")
        out.append("$encoder begin $wire")
        tokens = re.findall(r"\(\s*[^)]*\)|[^\s()]+", wiring)
        position = 0
        layer = None
        taper = False
        last = None
        started = False

        def begin_path():
            if rule and not taper:
                out.append(f"$encoder newPath [$tech findLayer {layer}] ROUTED "
                           f"[[$block findNonDefaultRule {rule}] getLayerRule [$tech findLayer {layer}]]")
            else:
                out.append(f"$encoder newPath [$tech findLayer {layer}] ROUTED")

        while position < len(tokens):
            token = tokens[position]
            position += 1
            if token in ("+", "ROUTED"):
                continue
            if token == "NEW":
                layer, taper, last, started = None, False, None, False
                continue
            if token == "TAPER":
                taper = True
                continue
            if token.startswith("("):
                if not started:
                    begin_path()
                    started = True
                values = token.strip("()").split()
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                last = (x, y)
                out.append(f"$encoder addPoint {x} {y}" + (f" {values[2]}" if len(values) > 2 else ""))
                continue
            if token == "RECT":
                values = tokens[position].strip("()").split()
                position += 1
                out.append(f"$encoder addRect {' '.join(values)}")
                continue
            if token in ("FIXED", "COVER", "MASK", "VIRTUAL", "TAPERRULE", "STYLE"):
                sys.exit(f"eco3_def: {token} in the wiring of {name} is not written")
            if layer is None:
                layer = token
                continue
            out.append(f"$encoder addTechVia [$tech findVia {token}]")
        out.append("$encoder end")
        out.append("")
    open(path, "w").write("\n".join(out))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("hold")
    step.add_argument("--def", dest="def_file", required=True)
    step.add_argument("--nets", required=True)
    step.add_argument("--tech-lef", required=True)
    step.add_argument("--out", required=True)
    step = commands.add_parser("splice")
    step.add_argument("--def", dest="def_file", required=True)
    step.add_argument("--routed", required=True)
    step.add_argument("--nets", required=True)
    step.add_argument("--out", required=True)
    step.add_argument("--tcl")
    args = parser.parse_args()
    hold(args) if args.command == "hold" else splice(args)


if __name__ == "__main__":
    main()
