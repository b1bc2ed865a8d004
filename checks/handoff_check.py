#!/usr/bin/env python3
# ==============================================================================
# handoff_check.py
# Hand-off folders against their checksums, netlists and flat timing
# ==============================================================================

import bisect
import hashlib
import re
import sys
from pathlib import Path

LEVELS = ["fbc_part", "fbc_top"]
CORNERS = ["slow", "typ", "fast"]
MODES = ["func", "shift", "capture", "mbist"]
SUPPLIES = {"VDD": "power", "VSS": "ground"}

# Largest difference between a model arc and the flat figure, in ns. A check
# arc is read at zero slew, on its table's first point, and agrees to the
# file's rounding. A clock to output arc is read between the two load points
# of its table around the SDC's load, where linear interpolation of the output
# buffer's delay is off by up to about 5 ps at the slow corner. Twice that is
# a fifth of the 0.05 ns hold uncertainty. The typical corner's SPEF in
# place of the fast one moves most of these arcs by more, up to 75 ps.
ARC_TOLERANCE = 0.010


class CheckError(Exception):
    pass


def expected_files(level):
    names = [f"{level}.gds", f"{level}.lef", f"{level}.v", "MANIFEST"]
    names += [f"{level}_{corner}.{ext}" for corner in CORNERS for ext in ("lib", "spef")]
    names += [f"{level}.{mode}.sdc" for mode in MODES]
    return sorted(names)


# ------------------------------------------------------------------------------
# Folder, checksums and manifest
# ------------------------------------------------------------------------------

def check_folder(folder, level):
    failures = []
    if not folder.is_dir():
        raise CheckError(f"{folder} is missing")
    present = sorted(path.name for path in folder.iterdir() if path.name != "SHA256SUMS")
    expected = expected_files(level)
    for name in sorted(set(expected) - set(present)):
        failures.append(f"{folder}: {name} is missing")
    for name in sorted(set(present) - set(expected)):
        failures.append(f"{folder}: {name} is not a hand-off view")

    sums_path = folder / "SHA256SUMS"
    if not sums_path.is_file():
        raise CheckError(f"{sums_path} is missing")
    listed = {}
    for line in sums_path.read_text().splitlines():
        match = re.fullmatch(r"([0-9a-f]{64})  (\S+)", line)
        if not match:
            raise CheckError(f"{sums_path}: cannot parse '{line}'")
        listed[match.group(2)] = match.group(1)
    for name in present:
        if name not in listed:
            failures.append(f"{sums_path}: {name} is not listed")
            continue
        digest = hashlib.sha256((folder / name).read_bytes()).hexdigest()
        if digest != listed[name]:
            failures.append(f"{sums_path}: {name} does not match its checksum")

    manifest = folder / "MANIFEST"
    if manifest.is_file():
        text = manifest.read_text()
        if not re.search(r"^Commit: +[0-9a-f]{7,}", text, re.M) or not re.search(r"^Run: +\S", text, re.M):
            failures.append(f"{manifest}: no commit or run")
        rows = {line.split()[0] for line in text.splitlines() if line.startswith(level)}
        for name in expected:
            if name != "MANIFEST" and name not in rows:
                failures.append(f"{manifest}: {name} is not listed")
    return failures


# ------------------------------------------------------------------------------
# Layout read-back
# ------------------------------------------------------------------------------

def netlist_macros(path, masters):
    counts = dict.fromkeys(masters, 0)
    pattern = re.compile(r"^\s*(\S+)\s+\S+\s*\(", re.M)
    for master in pattern.findall(path.read_text()):
        if master in counts:
            counts[master] += 1
    return counts


def placements(layout, cell, target, known):
    if cell.cell_index() not in known:
        count = 0
        for inst in cell.each_inst():
            if inst.cell_index == target:
                count += inst.size()
            else:
                count += inst.size() * placements(layout, layout.cell(inst.cell_index), target, known)
        known[cell.cell_index()] = count
    return known[cell.cell_index()]


def check_gds(handoff, out, sram_masters):
    import klayout.db as db

    failures = []
    lines = []
    for level in LEVELS:
        folder = handoff / level
        gds = folder / f"{level}.gds"
        if not gds.is_file():
            raise CheckError(f"{gds} is missing")
        masters = sram_masters + (["fbc_part"] if level == "fbc_top" else [])
        wanted = netlist_macros(folder / f"{level}.v", masters)

        layout = db.Layout()
        layout.read(str(gds))
        tops = [cell.name for cell in layout.top_cells()]
        lines.append(f"{gds}: top cell {', '.join(tops)}, {layout.cells()} cells")
        if tops != [level]:
            failures.append(f"{gds}: top cell is {', '.join(tops) or 'none'}, not {level}")
            continue
        top = layout.top_cell()

        placed = {}
        for inst in top.each_inst():
            name = layout.cell(inst.cell_index).name
            placed[name] = placed.get(name, 0) + inst.size()
        listing = out / f"cells_{level}.txt"
        listing.write_text("".join(f"{name}\t{count}\n" for name, count in sorted(placed.items())))
        for name in masters:
            if name in placed:
                lines.append(f"  {name:<36} {placed[name]:>7}")
        others = [name for name in placed if name not in masters]
        lines.append(f"  {len(others)} other child cells, {sum(placed[name] for name in others)} instances ({listing})")

        needed = [name for name, count in wanted.items() if count]
        if level == "fbc_top":
            part_srams = netlist_macros(handoff / "fbc_part" / "fbc_part.v", sram_masters)
            needed += [name for name, count in part_srams.items() if count and name not in needed]
        for name in needed:
            if not layout.has_cell(name):
                failures.append(f"{gds}: no cell {name}")
                continue
            if layout.cell(name).bbox().empty():
                failures.append(f"{gds}: cell {name} is empty")
        for name, count in wanted.items():
            if placed.get(name, 0) != count:
                failures.append(f"{gds}: {placed.get(name, 0)} instances of {name}, the netlist has {count}")

        # Every SRAM under the top, the partitions' own included
        if level == "fbc_top":
            total = sum(placements(layout, top, layout.cell(name).cell_index(), {})
                        for name in sram_masters if layout.has_cell(name))
            lines.append(f"  {'SRAMs in all':<36} {total:>7}")
            expected = sum(wanted.get(name, 0) for name in sram_masters) + \
                wanted.get("fbc_part", 0) * sum(part_srams.values())
            if total != expected:
                failures.append(f"{gds}: {total} SRAMs in all, the netlists have {expected}")
    return lines, failures


# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

def read_pins(path):
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    pins = {}
    lines = path.read_text().splitlines()
    if not lines or lines[0] != "source\tpin\tdirection\tuse":
        raise CheckError(f"{path}: no header")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 4:
            raise CheckError(f"{path}: cannot parse '{line}'")
        source, pin, direction, use = fields
        pins.setdefault(source, {})[pin] = (direction, use)
    return pins


def check_pins(out):
    failures = []
    lines = []
    for level in LEVELS:
        netlist = None
        for corner in CORNERS:
            pins = read_pins(out / f"pins_{level}_{corner}.tsv")
            for source in ("netlist", "lef", f"lib_{corner}"):
                if not pins.get(source):
                    raise CheckError(f"{out}/pins_{level}_{corner}.tsv holds no {source} pins")
            ports = {pin: value[0] for pin, value in pins["netlist"].items()}
            if netlist is None:
                netlist = ports
            lef = pins["lef"]
            supplies = {pin: use for pin, (direction, use) in lef.items() if use in ("power", "ground")}
            signals = {pin: direction for pin, (direction, use) in lef.items() if use not in ("power", "ground")}
            lib = {pin: value[0] for pin, value in pins[f"lib_{corner}"].items()}
            views = [(f"{level}_{corner}.lib", lib)]
            if corner == CORNERS[0]:
                views.insert(0, (f"{level}.lef", signals))
                for pin, use in SUPPLIES.items():
                    if supplies.get(pin) != use:
                        failures.append(f"{level}.lef: no {use} pin {pin}")
                for pin in sorted(set(supplies) - set(SUPPLIES)):
                    failures.append(f"{level}.lef: unexpected supply pin {pin}")
            for name, view in views:
                for pin in sorted(set(ports) - set(view)):
                    failures.append(f"{name}: no pin {pin} ({ports[pin]} in {level}.v)")
                for pin in sorted(set(view) - set(ports)):
                    failures.append(f"{name}: pin {pin} is not a port of {level}.v")
                for pin in sorted(set(view) & set(ports)):
                    if view[pin] != ports[pin]:
                        failures.append(f"{name}: {pin} is {view[pin]}, {level}.v has {ports[pin]}")
        inputs = sum(1 for direction in netlist.values() if direction == "input")
        lines.append(f"{level}: {len(netlist)} ports ({inputs} in, {len(netlist) - inputs} out) "
                     f"against {level}.lef and {', '.join(f'{level}_{corner}.lib' for corner in CORNERS)}")
    return lines, failures


# ------------------------------------------------------------------------------
# Constraints of each mode
# ------------------------------------------------------------------------------

def check_modes(out, constraints):
    failures = []
    lines = []
    for level in LEVELS:
        counts = []
        for mode in MODES:
            path = out / f"mode_{level}_{mode}.tsv"
            if not path.is_file():
                raise CheckError(f"{path} is missing")
            rows = path.read_text().splitlines()
            if not rows or rows[0] != "clock\tperiod_ns\tsources":
                raise CheckError(f"{path}: no header")
            clocks = {row.split("\t")[0] for row in rows[1:]}
            source = constraints / f"{level}.{mode}.sdc"
            if not source.is_file():
                raise CheckError(f"{source} is missing")
            for name in re.findall(r"^\s*create_clock -name (\w+)", source.read_text(), re.M):
                if name not in clocks:
                    failures.append(f"{level}.{mode}.sdc: no clock {name}, which {source} creates")
            counts.append(f"{mode} {len(clocks)}")
        lines.append(f"{level}: clocks read back from each SDC: {', '.join(counts)}")
    return lines, failures


# ------------------------------------------------------------------------------
# Liberty reader and tables
# ------------------------------------------------------------------------------

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){};:,]|[^\s(){};:,"\\]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def find(self, kind, name=None):
        return [group for group in self.groups if group.kind == kind and (name is None or group.args[:1] == [name])]


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token[0].isspace() or token.startswith("/*") or token == "\\\n":
            continue
        yield token[1:-1] if token.startswith('"') else token


def parse_liberty(path):
    stream = list(tokens(path.read_text()))
    position = 0
    root = Group("root", [])
    stack = [root]
    while position < len(stream):
        token = stream[position]
        if token == "}":
            stack.pop()
            position += 1
            if not stack:
                raise CheckError(f"{path}: unbalanced braces")
            continue
        following = stream[position + 1] if position + 1 < len(stream) else None
        if following == ":":
            value = stream[position + 2]
            stack[-1].attrs[token] = value
            position += 3
            if position < len(stream) and stream[position] == ";":
                position += 1
        elif following == "(":
            end = stream.index(")", position)
            args = [item for item in stream[position + 2:end] if item != ","]
            position = end + 1
            if position < len(stream) and stream[position] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1].attrs.setdefault(token, args)
                if position < len(stream) and stream[position] == ";":
                    position += 1
        else:
            raise CheckError(f"{path}: cannot parse at '{token}'")
    if len(stack) != 1:
        raise CheckError(f"{path}: unbalanced braces")
    libraries = root.find("library")
    if len(libraries) != 1:
        raise CheckError(f"{path}: no library group")
    return libraries[0]


def numbers(text):
    return [float(item) for item in text.replace("\\", "").split(",") if item.strip()]


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0], 0
    index = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
    low, high = axis[index], axis[index + 1]
    share = (point - low) / (high - low)
    return values[index] + share * (values[index + 1] - values[index]), index


def table_value(library, table, inputs):
    template = library.find("lu_table_template", table.args[0])
    if not template:
        raise CheckError(f"no table template {table.args[0]}")
    template = template[0]
    variables = [template.attrs.get(f"variable_{n}") for n in (1, 2) if template.attrs.get(f"variable_{n}")]
    axes = [numbers((table.attrs.get(f"index_{n}") or template.attrs[f"index_{n}"])[0]) for n in range(1, len(variables) + 1)]
    rows = [numbers(row) for row in table.attrs["values"]]
    points = []
    for variable in variables:
        if variable not in inputs:
            raise CheckError(f"table {table.args[0]} is indexed by {variable}")
        points.append(inputs[variable])
    if len(axes) == 1:
        return interpolate(axes[0], rows[0], points[0])[0]
    column = [interpolate(axes[1], row, points[1])[0] for row in rows]
    return interpolate(axes[0], column, points[0])[0]


def liberty_pins(cell):
    pins = {}
    for group in cell.groups:
        if group.kind == "pin":
            pins[group.args[0]] = group
        elif group.kind == "bus":
            for pin in group.find("pin"):
                pins[pin.args[0]] = pin
    return pins


# ------------------------------------------------------------------------------
# Model arcs against flat timing
# ------------------------------------------------------------------------------

def read_flat(path):
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    lines = path.read_text().splitlines()
    header = "port\tcheck\tedge\tclock\tflat_ns\tendpoint\tload_pf"
    if not lines or lines[0] != header:
        raise CheckError(f"{path}: no header")
    rows = []
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 7:
            raise CheckError(f"{path}: cannot parse '{line}'")
        port, check, edge, clock, flat, endpoint, load = fields
        try:
            rows.append((port, check, edge, clock, float(flat), endpoint, None if load == "-" else float(load)))
        except ValueError:
            raise CheckError(f"{path}: cannot parse '{line}'")
    return rows


def model_arc(library, pin, port, check, edge, clock, load):
    kinds = {"setup": "setup_rising", "hold": "hold_rising", "late": "rising_edge", "early": "rising_edge"}
    timings = [timing for timing in pin.find("timing")
               if timing.attrs.get("related_pin") == clock and timing.attrs.get("timing_type") == kinds[check]]
    if check == "late":
        timings = [timing for timing in timings if "sdf_cond" not in timing.attrs]
    elif check == "early":
        timings = [timing for timing in timings if "sdf_cond" in timing.attrs]
    if len(timings) != 1:
        raise CheckError(f"{port}: {len(timings)} {check} arcs from {clock}, not one")
    if check in ("setup", "hold"):
        tables = timings[0].find(f"{edge}_constraint")
        inputs = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0}
    else:
        tables = timings[0].find(f"cell_{edge}")
        capacitance = float(pin.attrs.get(f"{edge}_capacitance", pin.attrs.get("capacitance", 0.0)))
        inputs = {"input_net_transition": 0.0, "total_output_net_capacitance": load + capacitance}
    if len(tables) != 1:
        raise CheckError(f"{port}: no {edge} table in its {check} arc from {clock}")
    return table_value(library, tables[0], inputs)


def check_arcs(handoff, out):
    failures = []
    lines = [f"{'Corner':<6} {'Port':<14} {'Check':<5} {'Edge':<4} {'Clock':<8} "
             f"{'Model':>9} {'Flat':>9} {'Diff ps':>8}"]
    worst = 0.0
    count = 0
    for corner in CORNERS:
        path = handoff / "fbc_top" / f"fbc_top_{corner}.lib"
        if not path.is_file():
            raise CheckError(f"{path} is missing")
        library = parse_liberty(path)
        cells = library.find("cell", "fbc_top")
        if len(cells) != 1:
            raise CheckError(f"{path}: no cell fbc_top")
        pins = liberty_pins(cells[0])
        rows = read_flat(out / f"arcs_{corner}.tsv")
        if not rows:
            raise CheckError(f"{out}/arcs_{corner}.tsv holds no flat figure")
        for port, check, edge, clock, flat, endpoint, load in rows:
            if port not in pins:
                failures.append(f"fbc_top_{corner}.lib: no pin {port}")
                continue
            model = model_arc(library, pins[port], port, check, edge, clock, load)
            difference = model - flat
            count += 1
            worst = max(worst, abs(difference))
            mark = ""
            if abs(difference) > ARC_TOLERANCE:
                mark = "  over"
                failures.append(f"fbc_top_{corner}.lib: {port} {check} {edge} from {clock} is {model:.4f} ns, "
                                f"flat {flat:.4f} ns ({endpoint})")
            lines.append(f"{corner:<6} {port:<14} {check:<5} {edge:<4} {clock:<8} "
                         f"{model:9.4f} {flat:9.4f} {1000 * difference:+8.2f}{mark}")
    lines.append(f"{count} arcs, largest difference {1000 * worst:.2f} ps, "
                 f"allowed {1000 * ARC_TOLERANCE:.0f} ps")
    return lines, failures


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    if len(sys.argv) != 4:
        print("usage: handoff_check.py HANDOFF_DIR CHECK_DIR SRAM_MASTER,...")
        return 2
    handoff = Path(sys.argv[1])
    out = Path(sys.argv[2])
    sram_masters = sys.argv[3].split(",")

    failures = []
    try:
        for level in LEVELS:
            failures += check_folder(handoff / level, level)
        for step in (lambda: check_gds(handoff, out, sram_masters),
                     lambda: check_pins(out),
                     lambda: check_modes(out, Path("constraints")),
                     lambda: check_arcs(handoff, out)):
            lines, found = step()
            print("\n".join(lines))
            print()
            failures += found
    except CheckError as error:
        print(f"handoff check: {error}")
        print("handoff check: FAIL, a view or a session's report cannot be read")
        return 1

    for failure in failures:
        print(f"handoff check: {failure}")
    print(f"handoff check: {'FAIL' if failures else 'PASS'}, {len(failures)} faults in {handoff}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
