#!/usr/bin/env python3
# ==============================================================================
# eco_cones.py
# Fan-in cones of a functional ECO, against the released netlist
# ==============================================================================
"""Finds the logic that a resynthesized netlist adds to the released one.

Registers, ports and macros are matched by name. Both netlists are then
simulated on the same random patterns at those points, and a net of the new
netlist whose values equal those of a released net stands for it, so that
logic which synthesis rebuilt is not copied again. Nets that are nearly
constant on the patterns are never matched. What stays unmatched in the
fan-in cones of the new and the changed registers is the patch, and the
equivalence proof of the patched layout against the new RTL decides whether
the match was right. The released netlist is the one written from the
released database, so that every boundary net is given by a driver that the
layout script finds there.

Usage: eco_cones.py OLD_NETLIST NEW_NETLIST CHANGED_LIST LIBERTY... OUT_PATCH OUT_REPORT
"""

import random
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^sg13g2_(s?dfrbp|dllr|dlhq|dllrq|dfrbpq|sdfrbpq|dlygate)")


# ------------------------------------------------------------------------------
# Liberty pins and functions
# ------------------------------------------------------------------------------

class Library:
    def __init__(self, paths):
        self.directions = defaultdict(dict)
        self.functions = defaultdict(dict)
        self.sequential = set()
        for path in paths:
            cell = None
            pin = None
            with open(path) as file:
                for line in file:
                    match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                    if match:
                        cell = match.group(1)
                        pin = None
                        continue
                    match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w\[\]$]+)\"?\s*\)", line)
                    if match and cell:
                        pin = match.group(2)
                        continue
                    match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                    if match and cell and pin:
                        self.directions[cell][pin] = match.group(1)
                    match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                    if match and cell and pin:
                        self.functions[cell][pin] = match.group(1)
                    if re.match(r"\s*(ff|latch|clock_gating_integrated_cell)\b", line) and cell:
                        self.sequential.add(cell)
        self.compiled = {}

    def direction(self, cell, pin):
        return self.directions[cell].get(pin.split("[")[0])

    def evaluate(self, cell, pin, values, mask):
        key = (cell, pin)
        if key not in self.compiled:
            text = self.functions[cell][pin]
            expression = ""
            for token in re.findall(r"[A-Za-z_]\w*|[01]|[!*+^()]", text):
                if token == "!":
                    expression += "~"
                elif token == "*":
                    expression += "&"
                elif token == "+":
                    expression += "|"
                elif token in "^()":
                    expression += token
                elif token == "0":
                    expression += "0"
                elif token == "1":
                    expression += "mask"
                else:
                    expression += f"v[{token!r}]"
            self.compiled[key] = eval(f"lambda v, mask: ({expression}) & mask")
        return self.compiled[key](values, mask)


# ------------------------------------------------------------------------------
# Flat netlist
# ------------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\S")


class Netlist:
    def __init__(self, path):
        self.cells = {}          # instance -> master
        self.pins = {}           # instance -> {pin: net}
        self.ports = set()
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        body = text[text.index(";") + 1:]
        for statement in self.statements(body):
            words = statement.split(None, 1)
            if not words:
                continue
            if words[0] in ("input", "output", "inout"):
                self.add_ports(words[1])
            elif words[0] in ("wire", "endmodule", "reg"):
                continue
            elif words[0] == "assign":
                raise SystemExit(f"eco_cones: {path}: assign statements are not read: {statement[:80]}")
            else:
                self.add_instance(statement, path)

    @staticmethod
    def statements(body):
        statement = []
        for line in body.splitlines():
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            if line == "endmodule":
                continue
            statement.append(line)
            if line.endswith(";"):
                yield " ".join(statement)[:-1]
                statement = []

    def add_ports(self, text):
        match = re.match(r"\s*\[(\d+):(\d+)\]\s*(.+)", text)
        if match:
            high, low = int(match.group(1)), int(match.group(2))
            for name in match.group(3).split(","):
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports.add(f"{name.strip()}[{bit}]")
        else:
            for name in text.split(","):
                self.ports.add(name.strip())

    def add_instance(self, statement, path):
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise SystemExit(f"eco_cones: {path}: unread statement: {statement[:80]}")
        master, name, connections = match.groups()
        name = name.lstrip("\\")
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(([^()]*)\)", connections):
            value = value.strip()
            if value.startswith("{"):
                # A bus pin by concatenation, most significant bit first
                nets = [net.lstrip("\\") for net in TOKEN.findall(value[1:-1]) if net != ","]
                for bit, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{bit}]"] = net
            elif value:
                pins[pin] = value.lstrip("\\")
        self.cells[name] = master
        self.pins[name] = pins


def register_key(name):
    return name.split("$", 1)[0]


# ------------------------------------------------------------------------------
# Random patterns
# ------------------------------------------------------------------------------

# Blocks of patterns with their share of ones, so that wide decodes fire too
BLOCK = 512
BIASES = [("and", 1), ("and", 1), ("and", 2), ("or", 2), ("and", 3), ("or", 3), ("and", 5), ("or", 5)]
PATTERNS = BLOCK * len(BIASES)
MASK = (1 << PATTERNS) - 1
# A net needs this many ones and zeros on the patterns to be matched.
RICH = 64


def boundary_value(key):
    generator = random.Random(key)
    value = 0
    for index, (kind, depth) in enumerate(BIASES):
        bits = generator.getrandbits(BLOCK)
        for _ in range(depth - 1):
            more = generator.getrandbits(BLOCK)
            bits = bits & more if kind == "and" else bits | more
        value |= bits << (index * BLOCK)
    return value


def rich(value):
    ones = bin(value).count("1")
    return ones >= RICH and PATTERNS - ones >= RICH


# ------------------------------------------------------------------------------
# Cones
# ------------------------------------------------------------------------------

def main():
    old_path, new_path, changed_path = sys.argv[1:4]
    lib_paths = sys.argv[4:-2]
    patch_path, report_path = sys.argv[-2], sys.argv[-1]

    library = Library(lib_paths)
    old = Netlist(old_path)
    new = Netlist(new_path)
    listed = [line.split()[0] for line in open(changed_path)
              if line.strip() and not line.startswith("#")]

    def pins_of(netlist, inst, direction):
        master = netlist.cells[inst]
        if master not in library.directions:
            if not netlist.pins[inst]:
                return {}
            raise SystemExit(f"eco_cones: no Liberty for {master}")
        return {pin: net for pin, net in netlist.pins[inst].items()
                if library.direction(master, pin) == direction}

    def outputs(netlist, inst):
        return pins_of(netlist, inst, "output")

    def inputs(netlist, inst):
        return pins_of(netlist, inst, "input")

    def is_boundary(netlist, inst):
        master = netlist.cells[inst]
        return master in library.sequential or not master.startswith("sg13g2_")

    def drivers(netlist):
        table = {}
        for inst in netlist.cells:
            for pin, net in outputs(netlist, inst).items():
                table[net] = (inst, pin)
        return table

    old_driver = drivers(old)
    new_driver = drivers(new)
    old_registers = {register_key(inst): inst for inst in old.cells if is_boundary(old, inst)}
    new_registers = {register_key(inst): inst for inst in new.cells if is_boundary(new, inst)}
    new_regs = sorted(inst for key, inst in new_registers.items() if key not in old_registers)
    gone = sorted(set(old_registers) - set(new_registers))
    for key in listed:
        if key not in old_registers or key not in new_registers:
            raise SystemExit(f"eco_cones: listed register {key} is not in both netlists")

    # Values of every net on the patterns
    def simulate(netlist, driver, registers):
        values = {}
        for port in netlist.ports:
            values[port] = boundary_value("port " + port)
        for inst in netlist.cells:
            if not is_boundary(netlist, inst):
                continue
            key = register_key(inst) if inst in registers.values() else inst
            for pin, net in outputs(netlist, inst).items():
                values[net] = boundary_value(f"{key} {pin}")
        def value(net):
            stack = [net]
            while stack:
                top = stack[-1]
                if top in values:
                    stack.pop()
                    continue
                if top not in driver:
                    raise SystemExit(f"eco_cones: net {top} has no driver")
                inst, pin = driver[top]
                ins = inputs(netlist, inst)
                missing = [n for n in ins.values() if n not in values]
                if missing:
                    stack.extend(missing)
                    continue
                pin_values = {p: values[n] for p, n in ins.items()}
                for out_pin, out_net in outputs(netlist, inst).items():
                    values[out_net] = library.evaluate(netlist.cells[inst], out_pin, pin_values, MASK)
                stack.pop()
            return values[net]
        for net in list(driver):
            value(net)
        return values

    old_values = simulate(old, old_driver, old_registers)
    new_values = simulate(new, new_driver, new_registers)

    # Registers whose inputs differ on the patterns are the changed ones, and
    # must be exactly those listed.
    changed_regs = []
    quiet = []
    for key in sorted(set(old_registers) & set(new_registers)):
        old_inst, inst = old_registers[key], new_registers[key]
        if not new.cells[inst].startswith("sg13g2_"):
            continue
        old_in = inputs(old, old_inst)
        differs = [pin for pin, net in inputs(new, inst).items()
                   if new_values.get(net) != old_values.get(old_in.get(pin))]
        if differs:
            changed_regs.append(inst)
            if key not in listed:
                raise SystemExit(f"eco_cones: {key} changes on pins {differs} but is not listed as changed")
        elif key in listed:
            # A change that the patterns do not reach, such as a read of
            # one address
            changed_regs.append(inst)
            quiet.append(key)

    # Released gates that feed only the replaced inputs are swept, and their
    # nets are not reused.
    old_sinks = defaultdict(list)
    for inst in old.cells:
        for pin, net in inputs(old, inst).items():
            old_sinks[net].append((inst, pin))
    cut = set()
    for inst in changed_regs:
        old_inst = old_registers[register_key(inst)]
        cut.add((old_inst, "D"))
    swept = set()
    frontier = {old_driver[net][0] for (inst, pin) in cut
                for net in [inputs(old, inst)[pin]] if net in old_driver}
    while frontier:
        inst = frontier.pop()
        if inst in swept or is_boundary(old, inst):
            continue
        outs = outputs(old, inst).values()
        if any(net in old.ports for net in outs):
            continue
        sinks = [sink for net in outs for sink in old_sinks[net]]
        if all(sink in cut or sink[0] in swept for sink in sinks):
            swept.add(inst)
            for net in inputs(old, inst).values():
                if net in old_driver:
                    frontier.add(old_driver[net][0])

    # Released nets by value, driven by a gate that stays, buffers aside
    by_value = {}
    for net in sorted(old_values):
        if net in old_driver:
            inst = old_driver[net][0]
            if inst in swept or old.cells[inst].startswith("sg13g2_buf_"):
                continue
        elif net not in old.ports:
            continue
        by_value.setdefault(old_values[net], net)

    def match(net, by_name_only):
        value = new_values[net]
        if net in new.ports:
            return net
        inst = new_driver[net][0]
        if inst in new_regs:
            return None
        if is_boundary(new, inst):
            key = register_key(inst) if inst in new_registers.values() else inst
            old_inst = old_registers.get(key)
            pin = new_driver[net][1]
            return outputs(old, old_inst)[pin]
        if rich(value) and not by_name_only:
            return by_value.get(value)
        return None

    # Cones back to matched nets, registers, ports and macros. The new
    # registers' cones stop at released nets of equal value. The changed
    # registers' replaced inputs differ from the released logic only on rare
    # patterns, so their cones stop only at registers, ports, macros and the
    # nets already matched.
    cone = set()
    boundary = {}
    seen = set()

    def walk(starts, by_name_only):
        stack = list(starts)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            matched = match(net, by_name_only)
            if matched is not None:
                boundary[net] = matched
                continue
            inst = new_driver[net][0]
            if inst in new_regs:
                continue
            if is_boundary(new, inst):
                raise SystemExit(f"eco_cones: register {inst} is neither matched nor new")
            cone.add(inst)
            stack.extend(inputs(new, inst).values())

    walk([net for inst in new_regs for net in inputs(new, inst).values()], False)
    replaced = []
    for inst in changed_regs:
        old_inst = old_registers[register_key(inst)]
        net = inputs(new, inst)["D"]
        replaced.append((old_inst, "D", net))
        seen.discard(net) if net not in boundary else None
    walk([net for _, _, net in replaced], True)

    def old_reference(old_net):
        if old_net in old.ports:
            return ("port", old_net)
        return old_driver[old_net]

    # --------------------------------------------------------------------------
    # Patch and report
    # --------------------------------------------------------------------------

    def unit(inst):
        return inst.split(".", 1)[0] if "." in inst else "(level)"

    internal = set()
    with open(patch_path, "w") as out:
        out.write("# ECO patch, generated by flow/fbc_top/eco_cones.py from\n")
        out.write(f"# {old_path} and {new_path}\n")
        for inst in new_regs:
            out.write(f"register new {inst} {new.cells[inst]}\n")
        for inst in sorted(changed_regs):
            out.write(f"register changed {old_registers[register_key(inst)]} {new.cells[inst]}\n")
        for inst in sorted(cone):
            out.write(f"cell {inst} {new.cells[inst]}\n")
        for inst in sorted(swept):
            out.write(f"sweep {inst} {old.cells[inst]}\n")

        def connect(inst, pin, net):
            if net in boundary:
                driver = old_reference(boundary[net])
                out.write(f"pin {inst} {pin} old {driver[0]} {driver[1]}\n")
            else:
                internal.add(net)
                out.write(f"pin {inst} {pin} new {net}\n")

        for inst in sorted(cone) + new_regs:
            for pin, net in sorted(new.pins[inst].items()):
                connect(inst, pin, net)
        for old_inst, pin, net in replaced:
            connect(old_inst, pin, net)

    by_unit = defaultdict(lambda: [0, 0, 0, 0])
    for inst in cone:
        by_unit[unit(inst)][0] += 1
    for inst in new_regs:
        by_unit[unit(inst)][1] += 1
    for inst in changed_regs:
        by_unit[unit(inst)][2] += 1
    for inst in swept:
        by_unit[unit(inst)][3] += 1
    rich_count = sum(1 for net in new_values if rich(new_values[net]))
    with open(report_path, "w") as out:
        out.write(f"Patterns:          {PATTERNS}, nets matched with at least {RICH} ones and zeros\n")
        out.write(f"New netlist:       {len(new.cells)} cells, {len(new_registers)} registers and macros\n")
        out.write(f"Released netlist:  {len(old.cells)} cells, {len(old_registers)} registers and macros\n")
        out.write(f"Registers gone:    {len(gone)}\n")
        out.write(f"Boundary nets:     {len(boundary)}\n")
        out.write(f"Patch nets:        {len(internal)}\n")
        out.write(f"Changed registers that the patterns do not reach: {' '.join(quiet) or 'none'}\n\n")
        out.write(f"{'Unit':<16} {'Gates copied':>12} {'New flops':>10} {'Changed flops':>14} {'Swept':>6}\n")
        for name in sorted(by_unit):
            row = by_unit[name]
            out.write(f"{name:<16} {row[0]:>12} {row[1]:>10} {row[2]:>14} {row[3]:>6}\n")
        total = [sum(row[i] for row in by_unit.values()) for i in range(4)]
        out.write(f"{'total':<16} {total[0]:>12} {total[1]:>10} {total[2]:>14} {total[3]:>6}\n\n")
        for inst in sorted(changed_regs):
            out.write(f"changed register {inst}\n")
        for inst in new_regs:
            out.write(f"new register {inst}\n")
    print(open(report_path).read(), end="")


if __name__ == "__main__":
    main()
