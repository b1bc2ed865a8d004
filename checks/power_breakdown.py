#!/usr/bin/env python3
# ==============================================================================
# power_breakdown.py
# Sign-off power of one level by group and by unit
# ==============================================================================

import argparse
import collections
import json
import re
import sys
from pathlib import Path

TOLERANCE_MW = 0.01
SEARCH_DEPTH = 12
GROUPS = [("clock", "Clock network"), ("sequential", "Sequential cells"),
          ("combinational", "Combinational cells"), ("macro", "SRAM macros")]

# Units of each level in the order of the specification, with the first
# components of their instance names
UNITS = {
    "fbc_part": [
        ("delay_line", "Delay line", ["u_delay_line", "u_delay_ram"]),
        ("fir_bank", "FIR bank", ["u_fir_bank"]),
        ("est_store", "Estimate store", ["u_est_store"]),
        ("canceller", "Canceller", ["u_canceller"]),
        ("lms", "LMS update", ["u_lms"]),
        ("coef_banks", "Coefficient banks", ["u_coef_banks"]),
        ("swap_ctrl", "Swap control", ["u_swap_ctrl"]),
        ("dl_ram", "Downlink coefficient SRAM", ["u_dl_ram"]),
        ("ul_ram", "Uplink coefficient SRAM", ["u_ul_ram"]),
        ("regs", "Configuration slave and registers", ["u_regs"]),
        ("bist_collar", "BIST collar", ["u_bist_collar"]),
        ("rst_sync", "Reset synchronizer", ["u_rst_sync"]),
    ],
    "fbc_top": [
        ("rx_port", "RX port and spine registers", ["u_rx_port"]),
        ("timer", "Slot and guard timer", ["u_timer"]),
        ("sched", "Schedule SRAM", ["u_sched"]),
        ("gain", "Gain stage and TX port", ["u_gain"]),
        ("reg_port", "Register port and crossing", ["u_reg_port", "u_reg_clk_mux", "u_reg_rst_sync"]),
        ("cfg_master", "Configuration master", ["u_cfg_master"]),
        ("mbist", "Memory BIST controller", ["u_mbist"]),
        ("tcc", "Test clock controller", ["u_tcc"]),
        ("core_rst_sync", "Core reset synchronizer", ["u_core_rst_sync"]),
    ],
}

OWN_REGISTERS = {"fbc_part": "Input registers", "fbc_top": "Top's own registers"}

OTHER_ROWS = [
    ("own_registers", None),
    ("partitions", "Partitions (u_part0 to u_part3)"),
    ("clock_tree", "Clock tree"),
    ("port_buffers", "Port buffers"),
    ("spine_buffers", "Spine buffers"),
    ("repair_buffers", "Repair buffers"),
    ("spares", "Unused spare cells"),
    ("physical", "Fill, decoupling, tap and antenna cells"),
    ("unattributed", "Unattributed"),
    ("other", "Other names"),
]

# Flat names, first match wins: pattern, label, row
FLAT_NAMES = [
    (r"^FILLER_", "FILLER_*", "physical"),
    (r"^decap_", "decap_*", "physical"),
    (r"^(TAP|tap|WELLTAP|PHY)_", "TAP_*", "physical"),
    (r"^ANTENNA_", "ANTENNA_*", "physical"),
    (r"^partition_antenna_", "partition_antenna_*", "physical"),
    (r"^spare_", "spare_*", "spares"),
    (r"^clkbuf_", "clkbuf_*", "clock_tree"),
    (r"^clk_trunk\d+$", "clk_trunk<n>", "clock_tree"),
    (r"^sram_clock\d+$", "sram_clock<n>", "clock_tree"),
    (r"^port_clock_delay\d+$", "port_clock_delay<n>", "clock_tree"),
    (r"_clock_tap$", "*_clock_tap", "clock_tree"),
    (r"^clkload\d+$", "clkload<n>", "clock_tree"),
    (r"^input\d+$", "input<n>", "port_buffers"),
    (r"^output\d+$", "output<n>", "port_buffers"),
    (r"^port_buffer\d+$", "port_buffer<n>", "port_buffers"),
    (r"^rebuffer\d+$", "rebuffer<n>", "repair_buffers"),
    (r"^fanout\d+$", "fanout<n>", "repair_buffers"),
    (r"^load_slew\d+$", "load_slew<n>", "repair_buffers"),
    (r"^hold\d+$", "hold<n>", "repair_buffers"),
    (r"^max_length\d+$", "max_length<n>", "repair_buffers"),
    (r"^max_cap\d+$", "max_cap<n>", "repair_buffers"),
    (r"^split\d+$", "split<n>", "repair_buffers"),
    (r"^wire\d+$", "wire<n>", "repair_buffers"),
    (r"^_\d+_$", "_<n>_", "lost"),
    (r"^remap\d+$", "remap<n>", "lost"),
    (r"^eco\d+_$", "eco<n>_", "lost"),
    (r"^u_part\d+$", "u_part<n>", "partitions"),
]

CLOCK_KINDS = {
    "clkbuf_*": "Tree buffers (``clkbuf_*``)",
    "*_clock_tap": "SRAM clock taps (``*_clock_tap``)",
    "sram_clock<n>": "SRAM clock repeaters (``sram_clock<n>``)",
    "clk_trunk<n>": "Trunk buffers (``clk_trunk<n>``)",
    "port_clock_delay<n>": "Port register clock delay (``port_clock_delay<n>``)",
    "clkload<n>": "Tree loads (``clkload<n>``)",
}

METHODS = [
    ("net names", "hierarchical name of a net the cell drives"),
    ("loads", "unit of the cells its outputs reach"),
    ("input net names", "hierarchical name of a net into the cell"),
    ("drivers", "unit of the cells that drive its inputs"),
    ("none", "no unit found, left unattributed"),
]


class BreakdownError(Exception):
    pass


class Sum:
    def __init__(self):
        self.cells = 0
        self.internal = self.switching = self.leakage = 0.0

    def add(self, internal, switching, leakage, cells=1):
        self.cells += cells
        self.internal += internal
        self.switching += switching
        self.leakage += leakage

    @property
    def dynamic(self):
        return self.internal + self.switching

    @property
    def total(self):
        return self.internal + self.switching + self.leakage


def mw(watts):
    return f"{watts * 1e3:.3f}".replace("-0.000", "0.000")


def signed(milliwatts):
    return f"{milliwatts:+.3f}".replace("-0.000", "+0.000")


def need(path):
    if not path.is_file():
        raise BreakdownError(f"{path} is missing")
    return path


def parse_number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise BreakdownError(f"{where}: '{text}' is not a number") from None
    if value != value or abs(value) == float("inf"):
        raise BreakdownError(f"{where}: '{text}' is not a finite number")
    return value


def reconcile(what, value_w, expected_w):
    difference = (value_w - expected_w) * 1e3
    if abs(difference) > TOLERANCE_MW:
        raise BreakdownError(f"{what}: {value_w * 1e3:.4f} mW against {expected_w * 1e3:.4f} mW "
                             f"({difference:+.4f} mW, more than {TOLERANCE_MW} mW)")


# ------------------------------------------------------------------------------
# Tables of the runs
# ------------------------------------------------------------------------------

def read_columns(path, header, comments=False):
    """Rows of a tab-separated file after its header, as (line number, fields)."""
    rows, seen_header = [], False
    for line_number, line in enumerate(need(path).read_text().splitlines(), 1):
        if comments and line.startswith("#"):
            continue
        fields = line.split("\t")
        if not seen_header:
            if fields != header:
                raise BreakdownError(f"{path}:{line_number}: the header is not {' '.join(header)}")
            seen_header = True
            continue
        if len(fields) != len(header):
            raise BreakdownError(f"{path}:{line_number}: {len(fields)} columns where {len(header)} are due: "
                                 f"'{line}'")
        if not all(fields):
            raise BreakdownError(f"{path}:{line_number}: a column is empty: '{line}'")
        rows.append((line_number, fields))
    if not rows:
        raise BreakdownError(f"{path} holds no row")
    return rows


def read_power_table(path):
    """{instance: (cell, internal, switching, leakage)} in watts"""
    power = {}
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    for line_number, fields in read_columns(path, header):
        where = f"{path}:{line_number}"
        name, cell = fields[:2]
        internal, switching, leakage, total = (parse_number(text, where) for text in fields[2:])
        if abs(internal + switching + leakage - total) > 1e-12 + 1e-6 * abs(total):
            raise BreakdownError(f"{where}: {name} totals {total} W and its parts {internal + switching + leakage} W")
        if name in power:
            raise BreakdownError(f"{where}: {name} is listed twice")
        power[name] = (cell, internal, switching, leakage)
    return power


def read_registers(path):
    """Registers of the clock pin run, with the run's inputs and figures."""
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "clock_pin_w"]
    registers = {}
    for line_number, fields in read_columns(path, header, comments=True):
        registers[fields[0]] = (fields[1],) + tuple(parse_number(text, f"{path}:{line_number}")
                                                    for text in fields[2:])
    notes = [line for line in path.read_text().splitlines() if line.startswith("# ")]
    inputs = [line[len("# input "):].rsplit(" ", 1) for line in notes if line.startswith("# input ")]
    figures = [line[len("# run "):] for line in notes if line.startswith("# run ")]
    if not figures:
        raise BreakdownError(f"{path} has no run line, so its run did not finish")
    return registers, inputs, figures


def read_nets(path):
    """{(instance, pin): (pin capacitance, wire capacitance)} of every driver"""
    header = ["instance", "pin", "net", "pin_cap_f", "wire_cap_f", "density_per_s"]
    return {(fields[0], fields[1]): tuple(parse_number(text, f"{path}:{line_number}") for text in fields[3:5])
            for line_number, fields in read_columns(path, header)}


def signoff_figures(path):
    """Power figures of the sign-off report in mW, by group and kind"""
    try:
        figures = json.loads(need(path).read_text())["checks"]["power"]["figures"]
        found = {name[:-len("_power_mw")]: entry["value"] for name, entry in figures.items()
                 if name.endswith("_power_mw")}
        found["total"] = figures["power_mw"]["value"]
    except (KeyError, TypeError, json.JSONDecodeError) as error:
        raise BreakdownError(f"{path}: no power figures ({error})") from None
    for name in ["internal", "switching", "leakage"] + [key for key, title in GROUPS]:
        if name not in found:
            raise BreakdownError(f"{path}: no {name}_power_mw figure")
    return found


# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

def read_lefs(paths):
    """{macro: (class, {pin: [direction, use]})}"""
    macros = {}
    for path in paths:
        macro = pin = None
        for line in need(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if len(words) < 2:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
                macros[macro] = ["", {}]
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macros[macro][0] = words[1]
            elif words[0] == "PIN":
                pin = words[1]
                macros[macro][1][pin] = ["INOUT", "SIGNAL"]
            elif words[0] == "DIRECTION" and pin:
                macros[macro][1][pin][0] = words[1]
            elif words[0] == "USE" and pin:
                macros[macro][1][pin][1] = words[1]
            elif words[0] == "END" and words[1] == pin:
                pin = None
            elif words[0] == "END" and words[1] == macro:
                macro = None
    return macros


def read_def(path):
    """Components, ports and nets of a DEF, with the escapes taken out of the names"""
    components, ports, nets = {}, {}, {}
    section, statement = None, []
    with need(path).open() as handle:
        for line_number, line in enumerate(handle, 1):
            text = line.strip()
            if section is None:
                section = next((name for name in ("COMPONENTS", "PINS", "NETS") if text.startswith(name + " ")), None)
                continue
            if text.startswith("END " + section):
                section = None
                continue
            if not statement and not text.startswith("-"):
                if text:
                    raise BreakdownError(f"{path}:{line_number}: cannot read '{text[:60]}' in {section}")
                continue
            statement.append(text)
            if not text.endswith(";"):
                continue
            body = " ".join(statement).replace("\\", "")
            statement = []
            head = body.split(" + ")[0]
            words = head.split()
            if section == "COMPONENTS":
                components[words[1]] = words[2]
            elif section == "PINS":
                net = re.search(r"\+ NET (\S+)", body)
                direction = re.search(r"\+ DIRECTION (\w+)", body)
                ports[words[1]] = (net[1] if net else words[1], direction[1] if direction else "INOUT")
            else:
                use = re.search(r"\+ USE (\w+)", body)
                nets[words[1]] = (re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head), use[1] if use else "SIGNAL")
    if not components or not nets:
        raise BreakdownError(f"{path} holds no COMPONENTS or NETS section")
    return components, ports, nets


class Netlist:
    def __init__(self, components, ports, nets, lefs):
        self.master = components
        self.lefs = lefs
        self.ports = ports
        self.use = {net: use for net, (pins, use) in nets.items()}
        self.drivers = collections.defaultdict(list)
        self.sinks = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)
        self.inputs = collections.defaultdict(list)
        for master in set(components.values()):
            if master not in lefs:
                raise BreakdownError(f"no LEF given holds the master {master}")

        for net, (pins, use) in nets.items():
            for instance, pin in pins:
                if instance == "PIN":
                    direction = ports.get(pin, (net, "INOUT"))[1]
                    if direction != "OUTPUT":
                        self.drivers[net].append(("PIN", pin))
                    if direction != "INPUT":
                        self.sinks[net].append(("PIN", pin))
                    continue
                if instance not in components:
                    raise BreakdownError(f"the net {net} names {instance}, which is no component")
                direction, use = lefs[components[instance]][1].get(pin, ("INOUT", "SIGNAL"))
                if use in ("POWER", "GROUND"):
                    continue
                if direction != "INPUT":
                    self.drivers[net].append((instance, pin))
                    self.outputs[instance].append(net)
                if direction != "OUTPUT":
                    self.sinks[net].append((instance, pin))
                    self.inputs[instance].append(net)

    def is_block(self, instance):
        return self.lefs[self.master[instance]][0] == "BLOCK"

    def is_clock_gate(self, instance):
        return "GCLK" in self.lefs[self.master[instance]][1]


# ------------------------------------------------------------------------------
# Names and connectivity
# ------------------------------------------------------------------------------

def name_rows(level, names, registers):
    """Row and name label of every instance"""
    unit_of = {prefix: key for key, title, prefixes in UNITS[level] for prefix in prefixes}
    rows, labels = {}, {}
    for name in names:
        if "." in name:
            labels[name] = name.split(".", 1)[0]
            rows[name] = unit_of.get(labels[name], "other")
            continue
        for pattern, label, row in FLAT_NAMES:
            if re.search(pattern, name):
                rows[name], labels[name] = row, label
                break
        else:
            if name in registers:
                rows[name], labels[name] = "own_registers", re.sub(r"(\[\d+\])?\$.*$", "", name)
            else:
                rows[name], labels[name] = "other", name
        if rows[name] == "partitions" and level != "fbc_top":
            rows[name] = "other"
    return rows, labels


def clock_network(netlist, registers):
    """Cells from the clock ports to the clock pins, the pins they end at, and the clock ports"""
    starts = sorted(port for port, (net, direction) in netlist.ports.items()
                    if direction == "INPUT" and netlist.use.get(net) == "CLOCK")
    cells, ends = set(), collections.Counter()
    queue = [netlist.ports[port][0] for port in starts]
    seen = set(queue)
    while queue:
        for instance, pin in netlist.sinks[queue.pop()]:
            if instance == "PIN":
                ends["level ports"] += 1
            elif instance in registers:
                ends["register clock pins"] += 1
            elif netlist.is_block(instance) or not netlist.outputs[instance]:
                ends[f"{netlist.master[instance]} pins"] += 1
            elif instance not in cells:
                cells.add(instance)
                following = [net for net in netlist.outputs[instance] if net not in seen]
                seen.update(following)
                queue.extend(following)
    return cells, ends, starts


def marked_clock_drivers(netlist):
    return {instance for net, use in netlist.use.items() if use == "CLOCK"
            for instance, pin in netlist.drivers[net] if instance != "PIN"}


def used_spares(netlist, rows):
    """Spares whose outputs reach a cell other than an unused spare"""
    spares = {name for name, row in rows.items() if row == "spares" and netlist.inputs[name]}
    used = set()
    while True:
        found = {name for name in spares - used
                 if any(other != "PIN" and (other not in spares or other in used)
                        for net in netlist.outputs[name] for other, pin in netlist.sinks[net])}
        if not found:
            return used
        used |= found


def buffer_ends(netlist, instance, buffers):
    """Cells and ports at the ends of the buffer tree that holds the instance"""
    ends, seen, queue = set(), {instance}, [instance]
    while queue:
        cell = queue.pop()
        for net in netlist.outputs[cell] + netlist.inputs[cell]:
            for other, pin in netlist.drivers[net] + netlist.sinks[net]:
                if other in buffers:
                    if other not in seen:
                        seen.add(other)
                        queue.append(other)
                else:
                    ends.add(other if other != "PIN" else f"port {pin}")
    return ends


def attribute(netlist, rows, units, candidates, transparent):
    """Unit and rule of each candidate, by the first rule that finds a unit"""
    unit_of_prefix = {prefix: key for key, prefixes in units.items() for prefix in prefixes}
    order = list(units)

    def by_net_names(nets):
        return collections.Counter(unit_of_prefix[net.split(".", 1)[0]] for net in nets
                                   if net.split(".", 1)[0] in unit_of_prefix)

    def by_search(start, forward):
        votes, seen, frontier = collections.Counter(), {start}, [start]
        for _ in range(SEARCH_DEPTH):
            following = []
            for instance in frontier:
                for net in netlist.outputs[instance] if forward else netlist.inputs[instance]:
                    for other, pin in netlist.sinks[net] if forward else netlist.drivers[net]:
                        if other == "PIN" or other in seen:
                            continue
                        seen.add(other)
                        if other in transparent:
                            following.append(other)
                        elif rows[other] in units:
                            votes[rows[other]] += 1
            if votes or not following:
                break
            frontier = following
        return votes

    found = {}
    for instance in candidates:
        rules = [("net names", lambda: by_net_names(netlist.outputs[instance])),
                 ("loads", lambda: by_search(instance, True)),
                 ("input net names", lambda: by_net_names(netlist.inputs[instance])),
                 ("drivers", lambda: by_search(instance, False))]
        found[instance] = ("unattributed", "none")
        for rule, votes in rules:
            counted = votes()
            if counted:
                most = max(counted.values())
                found[instance] = (min((key for key, count in counted.items() if count == most), key=order.index),
                                   rule)
                break
    return found


# ------------------------------------------------------------------------------
# Document
# ------------------------------------------------------------------------------

def table(intro, headers, rows, aligns=None):
    """A reStructuredText simple table after the sentence that introduces it"""
    cells = [headers] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]
    aligns = aligns or ["<"] + [">"] * (len(headers) - 1)

    def line(row):
        return " ".join(f"{cell:{align}{width}}" for cell, align, width in zip(row, aligns, widths)).rstrip()

    rule = " ".join("=" * width for width in widths)
    return "\n".join([intro, "", rule, line(headers), rule] + [line(row) for row in cells[1:]] + [rule]) + "\n"


def section(index, title):
    heading = f"{index} {title}"
    return f"{heading}\n{'=' * len(heading)}\n"


def in_sentence(title):
    title = title.split(" (")[0]
    return title if title[:2].isupper() else title[0].lower() + title[1:]


# ------------------------------------------------------------------------------
# Breakdown
# ------------------------------------------------------------------------------

def check_inputs(args, power, tool, registers, components, netlist):
    for what, names in (("the DEF", set(components)), ("the clock pin run", set(tool))):
        if names != set(power):
            missing, extra = sorted(set(power) - names), sorted(names - set(power))
            raise BreakdownError(f"{args.table} and {what} name different instances "
                                 f"(only in the table: {missing[:3]}, only in {what}: {extra[:3]})")
    for name, (cell, *values) in power.items():
        if components[name] != cell:
            raise BreakdownError(f"{name} is {cell} in {args.table} and {components[name]} in {args.def_file}")
    for name in registers:
        if name not in power:
            raise BreakdownError(f"{args.registers} names {name}, which the table lacks")

    # The run loaded the sign-off inputs where switching and leakage agree
    # instance by instance. Internal power is compared by group, because the
    # two timers read the library's unconditioned tables differently.
    mismatched = [name for name, (cell, internal, switching, leakage) in power.items()
                  if not netlist.is_block(name)
                  and any(abs(ours - theirs) > 1e-12 + 1e-6 * abs(theirs)
                          for ours, theirs in zip(tool[name][2:], (switching, leakage)))]
    if mismatched:
        raise BreakdownError(f"the clock pin run reads other switching or leakage power than {args.table} at "
                             f"{len(mismatched)} instances ({', '.join(mismatched[:3])}), so it loaded other inputs")


def breakdown(args):
    level = args.level
    power = read_power_table(args.table)
    tool = read_power_table(args.tool_table)
    registers, run_inputs, run_figures = read_registers(args.registers)
    loads = read_nets(args.nets)
    figures = signoff_figures(args.signoff_report)
    lefs = read_lefs(args.lef)
    components, ports, nets = read_def(args.def_file)
    netlist = Netlist(components, ports, nets, lefs)
    check_inputs(args, power, tool, registers, components, netlist)

    # Level total
    own = Sum()
    for cell, internal, switching, leakage in power.values():
        own.add(internal, switching, leakage)
    partitions = sorted(name for name in power if netlist.is_block(name) and components[name] == "fbc_part")
    count = len(partitions)
    part = {"total_w": 0.0, "internal_w": 0.0, "switching_w": 0.0, "leakage_w": 0.0}
    if partitions:
        if not args.partition_summary:
            raise BreakdownError(f"{level} holds partitions, so it needs --partition-summary")
        part = json.loads(need(args.partition_summary).read_text())
    total = Sum()
    total.add(own.internal + count * part["internal_w"], own.switching + count * part["switching_w"],
              own.leakage + count * part["leakage_w"], own.cells)
    reconcile(f"{level} total against sign-off's power_mw", total.total, figures["total"] / 1e3)
    for value, name in ((own.internal, "internal"), (own.switching, "switching"), (own.leakage, "leakage")):
        reconcile(f"{level} {name} power of the table against sign-off's {name}_power_mw", value, figures[name] / 1e3)

    # Groups
    clock_cells, clock_ends, clock_ports = clock_network(netlist, registers)
    if not clock_ports:
        raise BreakdownError(f"{args.def_file} marks no input port's net USE CLOCK")
    marked = marked_clock_drivers(netlist)
    group_of = {}
    for name in power:
        if netlist.is_block(name):
            group_of[name] = "partitions" if name in partitions else "macro"
        elif name in clock_cells:
            group_of[name] = "clock"
        elif name in registers:
            group_of[name] = "sequential"
        else:
            group_of[name] = "combinational"
    groups = collections.defaultdict(Sum)
    tool_groups = collections.defaultdict(Sum)
    for name, (cell, internal, switching, leakage) in power.items():
        groups[group_of[name]].add(internal, switching, leakage)
        tool_groups[group_of[name]].add(*tool[name][1:])
    sequential = [name for name in power if group_of[name] == "sequential"]
    clock_pins_w = sum(registers[name][4] for name in sequential)
    register_run_w = sum(registers[name][1] for name in sequential)

    # Clock network by kind, its switching split by capacitance
    rows, labels = name_rows(level, power, registers)
    kinds = collections.defaultdict(lambda: [Sum(), 0.0, 0.0])
    for name in clock_cells:
        cell, internal, switching, leakage = power[name]
        if rows[name] == "clock_tree":
            kind = CLOCK_KINDS.get(labels[name], f"``{labels[name]}``")
        elif netlist.is_clock_gate(name):
            kind = f"Clock gates (``{labels[name]}``)"
        else:
            kind = f"``{labels[name]}`` ({cell})"
        entry = kinds[kind]
        entry[0].add(internal, switching, leakage)
        driven = [loads[(name, pin)] for pin in lefs[cell][1] if (name, pin) in loads]
        capacitance = sum(pin_cap + wire_cap for pin_cap, wire_cap in driven)
        if capacitance > 0:
            entry[1] += switching * sum(wire_cap for pin_cap, wire_cap in driven) / capacitance
            entry[2] += switching * sum(pin_cap for pin_cap, wire_cap in driven) / capacitance
    clock_wires_w = sum(entry[1] for entry in kinds.values())
    clock_pin_loads_w = sum(entry[2] for entry in kinds.values())

    # Units by name, then the cells without hierarchy by connectivity
    unit_prefixes = {key: prefixes for key, title, prefixes in UNITS[level]}
    unit_prefixes.update({"own_registers": [], "clock_tree": []})
    spares = used_spares(netlist, rows)
    for name in spares:
        rows[name] = "lost"
    buffers = {name for name, row in rows.items() if row in ("port_buffers", "repair_buffers")}
    if partitions:
        for name in sorted(buffers):
            if rows[name] == "repair_buffers" and buffer_ends(netlist, name, buffers) & set(partitions):
                rows[name] = "spine_buffers"
    lost = sorted(name for name, row in rows.items() if row == "lost")
    attributed = attribute(netlist, rows, unit_prefixes, lost, set(lost) | buffers)
    for name, (key, rule) in attributed.items():
        rows[name] = key

    units = collections.defaultdict(Sum)
    for name, (cell, internal, switching, leakage) in power.items():
        if rows[name] != "partitions":
            units[rows[name]].add(internal, switching, leakage)
    if partitions:
        units["partitions"].add(count * part["internal_w"], count * part["switching_w"], count * part["leakage_w"],
                                count)
    reconcile(f"{level} unit rows against the sign-off total", sum(unit.total for unit in units.values()),
              total.total)

    titles = {key: f"{title} ({', '.join(prefixes)})" for key, title, prefixes in UNITS[level]}
    titles.update({key: title for key, title in OTHER_ROWS if title})
    titles["own_registers"] = OWN_REGISTERS[level]
    order = [key for key, title, prefixes in UNITS[level]] + [key for key, title in OTHER_ROWS]
    specified = {key for key, title, prefixes in UNITS[level]}
    shown = [key for key in order if units[key].cells or key in specified]
    largest = sorted(((units[key].total, key) for key in shown), reverse=True)[:3]
    own_largest = sorted(((units[key].total, key) for key in shown if key != "partitions"), reverse=True)[:3]

    def share(watts):
        return f"{100.0 * watts / total.total:.1f}"

    text = []
    title = f"{level} power by group and by unit"
    text.append(f"{'=' * len(title)}\n{title}\n{'=' * len(title)}\n")
    text.append(
        f"The {level} layout of the sign-off run draws {figures['total']:.3f} mW in functional mode at the "
        f"typical corner (1.20 V, 25 C) with the activity of the gate-level workload test. Every figure below "
        f"comes from the sign-off run's instance table unless a table says otherwise, and every table adds up "
        f"to that total within {TOLERANCE_MW} mW."
        + (f" Each of the {count} partitions counts with the {part['total_w'] * 1e3:.3f} mW of its own table, "
           f"as in sign-off." if partitions else "") + "\n")

    # 1 Inputs
    text.append(section(1, "Inputs"))
    inputs = [("Sign-off instance table", args.table), ("Sign-off report", args.signoff_report),
              ("Layout", args.def_file), ("Clock pin run", args.registers)]
    if partitions:
        inputs.append(("Partition breakdown", args.partition_summary))
    text.append(table("The breakdown reads the following files.", ["Input", "File"], inputs, ["<", "<"]))
    text.append(table(
        f"The clock pin run (section 5) loaded the following files, those of the sign-off power run, and took "
        f"{'; '.join(run_figures)}.", ["File", "Bytes"], run_inputs, ["<", ">"]))

    # 2 Groups
    text.append(section(2, "Power by group"))
    body = []
    for key, name in GROUPS:
        group = groups[key]
        body.append((name, group.cells, mw(group.internal), mw(group.switching), mw(group.dynamic),
                     share(group.dynamic)))
        if key == "clock":
            body.append(("- clock wires", "", "", mw(clock_wires_w), mw(clock_wires_w), share(clock_wires_w)))
            body.append(("- pins on the clock nets", "", "", mw(clock_pin_loads_w), mw(clock_pin_loads_w),
                         share(clock_pin_loads_w)))
        if key == "sequential":
            body.append(("- clock pins, clock pin run", "", mw(clock_pins_w), "", mw(clock_pins_w),
                         share(clock_pins_w)))
    if partitions:
        dynamic = count * (part["internal_w"] + part["switching_w"])
        body.append((f"Partitions ({count} x fbc_part)", count, mw(count * part["internal_w"]),
                     mw(count * part["switching_w"]), mw(dynamic), share(dynamic)))
    body.append(("Leakage of every cell", own.cells, "", "", mw(total.leakage), share(total.leakage)))
    summed = sum(groups[key].dynamic for key, name in GROUPS) + total.leakage \
        + count * (part["internal_w"] + part["switching_w"])
    reconcile(f"{level} group rows against the sign-off total", summed, total.total)
    body.append(("Total", own.cells, mw(total.internal), mw(total.switching), mw(summed), "100.0"))
    text.append(table(
        "The following table gives the dynamic power of each group of cells. Leakage is a row of its own, so "
        "the groups hold internal and switching power only. A cell's switching power is that of the net it "
        "drives, its wires and the pins on it. Rows that begin with a dash are parts of the row above and are "
        "not added again.",
        ["Group", "Cells", "Internal (mW)", "Switching (mW)", "Dynamic (mW)", "Share (%)"], body))
    text.append(
        f"The clock network holds the {len(clock_cells)} cells on the paths from the clock ports "
        f"({', '.join(clock_ports)}) to the clock pins, found by following the layout's nets through every cell "
        f"that is neither a register nor a macro. The layout marks the nets of "
        + ("the same cells USE CLOCK." if clock_cells == marked else
           f"other cells USE CLOCK (only traced: {sorted(clock_cells - marked)[:5]}, only marked: "
           f"{sorted(marked - clock_cells)[:5]}).")
        + f" The network ends at {sum(clock_ends.values())} pins ("
        + ", ".join(f"{number} {kind}" for kind, number in sorted(clock_ends.items()))
        + "). Its switching power is that of the clock wires and of every pin on the clock nets, the network's "
        "own inputs included, and is split between the two by the parasitics and pin capacitances of each net. "
        "The clock pins of the sequential cells are those of section 5.\n")

    # 3 Sign-off's groups
    text.append(section(3, "Groups against the sign-off figures"))
    compare = []
    for key, name in GROUPS:
        ours = groups[key].total + (count * part["total_w"] if key == "macro" else 0.0)
        compare.append((name, f"{figures[key]:.3f}", mw(ours), signed(ours * 1e3 - figures[key])))
    differing = [row[0] for row in compare if abs(float(row[3])) > TOLERANCE_MW]
    text.append(table(
        "Sign-off states the power of four groups, each with the leakage of its cells. The following table sets "
        "them against this breakdown's groups with their leakage added back"
        + (" and the partitions counted as macros" if partitions else "") + ".",
        ["Sign-off figure", "Sign-off (mW)", "This breakdown (mW)", "Difference (mW)"], compare))
    text.append(
        "Sign-off puts a cell in its macro group when its LEF class is BLOCK, in its clock group when any "
        "output pin carries a clock of the functional mode, in its sequential group when all_registers "
        "names it, and in its combinational group otherwise, in that order of precedence. A clock gate is "
        "therefore a clock cell there as here, and a spare flop, whose clock pin is tied low, is a "
        "sequential cell. "
        + (f"Every figure agrees within {TOLERANCE_MW} mW, so the groups hold the same cells, and only the "
           f"leakage moves ({mw(own.leakage)} mW of the level's own cells)." if not differing else
           f"The figures of {', '.join(differing)} differ by more than {TOLERANCE_MW} mW, so the groups do not "
           f"hold the same cells there.") + "\n")

    # 4 Clock network and macros
    text.append(section(4, "Clock network and macros"))
    text.append(table(
        "The following table divides the clock network by the kind of cell, with the switching power of the "
        "nets each kind drives split between their wires and the pins on them.",
        ["Kind", "Cells", "Internal (mW)", "Switching (mW)", "Wires (mW)", "Pins (mW)", "Dynamic (mW)"],
        [(kind, entry.cells, mw(entry.internal), mw(entry.switching), mw(wires), mw(pins), mw(entry.dynamic))
         for kind, (entry, wires, pins) in sorted(kinds.items(), key=lambda item: -item[1][0].dynamic)]))
    text.append(table(
        "The following table gives each SRAM macro.",
        ["Instance", "Master", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)"],
        [(name, power[name][0], mw(power[name][1]), mw(power[name][2]), mw(power[name][3]),
          mw(sum(power[name][1:]))) for name in sorted(power) if group_of[name] == "macro"],
        ["<", "<", ">", ">", ">", ">"]))

    # 5 Clock pins
    text.append(section(5, "Clock pins of the registers"))
    text.append(
        "The clock pin run loads the sign-off power run's libraries, layout, parasitics, port loads and "
        "activity into the router's timer and computes the internal power of every register twice: as loaded, "
        "and again after the transition density of every other pin (D, SCD, SCE, RESET_B and the outputs) "
        "has been set to zero with its duty kept. What remains is the power of the clock pin's own tables. "
        "The library conditions those tables on the states of D, SCD, SCE, RESET_B and Q, and with the "
        "duties kept every condition weighs as much as in the full run. The energy of a clock edge that "
        "changes Q is not in the clock pin's tables but in the arcs from the clock to Q, which count at Q's "
        "transitions, so it falls to the data share. The method therefore measures the clock pin as the "
        "library divides the energy, not as the flop spends it.\n")
    text.append(
        "Each clock pin also has a table without a condition, whose values repeat those of some conditional "
        "tables. Sign-off's timer adds that table in full on top of the conditional ones, while the router's "
        "timer uses it only for the states that no condition covers. The router's timer therefore reads the "
        "registers' internal power lower than the sign-off table, by about one clock pin table at every edge "
        "whose state a condition covers, and the arcs from the clock to Q differ in the same way. The share "
        "below is in the router's reading, because the router cannot measure its counterpart in the sign-off "
        "reading.\n")
    seq = groups["sequential"]
    clock_share = f" ({100.0 * clock_pins_w / register_run_w:.1f}%)" if register_run_w else ""
    text.append(table(
        "The following table gives the sequential cells in both readings.",
        ["Figure", "Sign-off table (mW)", "Clock pin run (mW)"],
        [("Internal power", mw(seq.internal), mw(register_run_w)),
         ("- clock pins", "", mw(clock_pins_w) + clock_share),
         ("- data pins and outputs", "", mw(register_run_w - clock_pins_w)),
         ("Switching power of their outputs", mw(seq.switching), mw(tool_groups["sequential"].switching)),
         ("Leakage", mw(seq.leakage), mw(tool_groups["sequential"].leakage))]))

    # 6 Units
    text.append(section(6, "Power by unit"))
    unit_rows = [(titles[key], units[key].cells, mw(units[key].internal), mw(units[key].switching),
                  mw(units[key].leakage), mw(units[key].total), share(units[key].total)) for key in shown]
    unit_rows.append(("Total", sum(units[key].cells for key in shown), mw(total.internal), mw(total.switching),
                      mw(total.leakage), mw(total.total), "100.0"))
    text.append(table(
        "The following table gives each unit of the specification with the cells of its hierarchy and the "
        "cells without hierarchy that section 7 places in it, and then the cells that the layout flow added "
        "outside the units. The clock tree row holds the buffers of the tree builder and of the flow's clock "
        "steps, while clock gates and clock multiplexers stay in their units."
        + (" The partitions row counts each partition as one cell." if partitions else ""),
        ["Unit", "Cells", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)", "Share (%)"],
        unit_rows))
    named = [f"{in_sentence(titles[key])} ({watts * 1e3:.2f} mW, {share(watts)}%)" for watts, key in largest]
    paragraph = f"The three largest contributors are {named[0]}, {named[1]} and {named[2]}."
    if partitions:
        named = [f"{in_sentence(titles[key])} ({watts * 1e3:.2f} mW)" for watts, key in own_largest]
        paragraph += f" Of the top's own cells, the largest are {named[0]}, {named[1]} and {named[2]}."
    if units["spine_buffers"].cells:
        paragraph += (f" The spine buffers are the {units['spine_buffers'].cells} repair buffers whose buffer "
                      f"tree reaches a partition pin, the repeaters between the spine and the partitions. No flow "
                      f"step names them, so they are found by connectivity.")
    if spares:
        paragraph += (f" Of the spare cells, {len(spares)} are wired into the logic by the metal fixes and count "
                      f"with the unit that section 7 finds for them. The inputs of the others are tied, so they "
                      f"draw leakage only.")
    text.append(paragraph + "\n")

    # 7 Cells without hierarchy
    text.append(section(7, "Cells without hierarchy"))
    by_rule = collections.defaultdict(Sum)
    by_unit = collections.defaultdict(Sum)
    for name, (key, rule) in attributed.items():
        by_rule[rule].add(*power[name][1:])
        by_unit[key].add(*power[name][1:])
    lost_labels = ", ".join(f"``{label}``" for label in sorted({labels[name] for name in attributed}))
    text.append(table(
        f"Synthesis and the flow's repair and fix steps left {len(attributed)} logic cells without a "
        f"hierarchical name ({lost_labels}). Each is placed by the first rule of the following table that "
        f"finds a unit. The searches pass through other such cells and "
        f"through buffers, up to {SEARCH_DEPTH} cells deep, stop at the partitions and the level's ports, and "
        f"take the unit that holds most of the cells they reach.",
        ["Rule", "Cells", "Total (mW)"],
        [(description, by_rule[rule].cells, mw(by_rule[rule].total))
         for rule, description in METHODS if rule in by_rule]))
    text.append(table(
        "The following table gives where those cells went.", ["Unit", "Cells", "Total (mW)"],
        [(titles[key], by_unit[key].cells, mw(by_unit[key].total)) for key in order if key in by_unit]))

    # 8 Names
    text.append(section(8, "Names"))
    by_label = collections.defaultdict(lambda: [Sum(), collections.Counter()])
    for name, (cell, internal, switching, leakage) in power.items():
        by_label[labels[name]][0].add(internal, switching, leakage)
        by_label[labels[name]][1][rows[name]] += 1
    label_rows = []
    for label, (entry, counted) in sorted(by_label.items(), key=lambda item: (-item[1][0].total, item[0])):
        where = "; ".join(titles[key].split(" (")[0] for key, number in counted.most_common(2))
        if len(counted) > 2:
            where += f" and {len(counted) - 2} more (section 7)"
        label_rows.append((f"``{label}``", entry.cells, mw(entry.total), where))
    text.append(table(
        "The following table lists every first component of the level's instance names, with flat names "
        "grouped by their pattern, and the rows of section 6 that hold them.",
        ["Name", "Cells", "Total (mW)", "Rows"], label_rows, ["<", ">", ">", "<"]))

    # 9 Timers
    text.append(section(9, "The two timers"))
    text.append(table(
        "Switching and leakage power agree instance by instance between the sign-off table and the clock pin "
        "run, so both loaded the same design, parasitics and activity. The internal power differs by group as "
        "the following table gives, for the reason of section 5.",
        ["Group", "Sign-off table (mW)", "Clock pin run (mW)", "Difference (mW)"],
        [(name, mw(groups[key].internal), mw(tool_groups[key].internal),
          signed((tool_groups[key].internal - groups[key].internal) * 1e3)) for key, name in GROUPS]))
    if partitions:
        outputs_w = sum(tool[name][2] for name in partitions)
        text.append(
            f"The sign-off table gives the partitions no power at this level, and sign-off adds each partition's "
            f"own total instead, which charges every partition output with the port load of the partition's "
            f"constraints. The nets that the partitions drive here draw {mw(outputs_w)} mW of switching power in "
            f"the clock pin run with their real wires, and that power is in no sign-off figure.\n")

    # 10 Chip
    if partitions:
        text.append(section(10, "Chip by group"))
        chip = []
        for key, name in GROUPS:
            internal, switching, leakage = part["groups"][key]
            chip.append((name, mw(groups[key].dynamic), mw(count * (internal + switching)),
                         mw(groups[key].dynamic + count * (internal + switching))))
        chip.append(("Leakage of every cell", mw(own.leakage), mw(count * part["leakage_w"]), mw(total.leakage)))
        reconcile("chip group rows against the sign-off total", sum(float(row[3]) for row in chip) / 1e3,
                  total.total)
        chip.append(("Total", mw(own.total), mw(count * part["total_w"]), mw(total.total)))
        text.append(table(
            f"The following table adds the groups of the {count} partitions, from the partition's breakdown, to "
            f"the top's own.", ["Group", "Top (mW)", "Partitions (mW)", "Chip (mW)"], chip))

    summary = {
        "level": level, "table": str(args.table), "cells": own.cells, "total_w": total.total,
        "internal_w": total.internal, "switching_w": total.switching, "leakage_w": total.leakage,
        "groups": {key: [groups[key].internal, groups[key].switching, groups[key].leakage] for key, name in GROUPS},
        "clock_pins_w": clock_pins_w, "clock_pin_run_register_internal_w": register_run_w,
        "units": {titles[key]: units[key].total for key in shown},
    }
    return "\n".join(text), summary, [(titles[key], watts) for watts, key in largest]


def main():
    parser = argparse.ArgumentParser(description="Sign-off power of one level by group and by unit")
    parser.add_argument("table", type=Path, help="the sign-off run's instance table")
    parser.add_argument("--level", required=True, choices=sorted(UNITS))
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="the sign-off run's layout")
    parser.add_argument("--lef", type=Path, action="append", required=True)
    parser.add_argument("--signoff-report", type=Path, required=True)
    parser.add_argument("--registers", type=Path, required=True, help="registers.tsv of the clock pin run")
    parser.add_argument("--tool-table", type=Path, required=True, help="instances.tsv of the clock pin run")
    parser.add_argument("--nets", type=Path, required=True, help="nets.tsv of the clock pin run")
    parser.add_argument("--partition-summary", type=Path, help="the partition's --summary, for the top")
    parser.add_argument("--summary", type=Path)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    try:
        text, summary, largest = breakdown(args)
    except BreakdownError as error:
        print(f"power breakdown: {error}", file=sys.stderr)
        return 1

    args.out.write_text(text)
    if args.summary:
        args.summary.write_text(json.dumps(summary, indent=1) + "\n")
    print(f"power breakdown: {args.level} {summary['total_w'] * 1e3:.3f} mW, reconciled with sign-off, in {args.out}")
    for title, watts in largest:
        print(f"power breakdown: {args.level} {title}: {watts * 1e3:.3f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
