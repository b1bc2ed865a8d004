#!/usr/bin/env python3
# ==============================================================================
# enables.py
# Load enable of every register bit, and the probes that count them
# ==============================================================================

import argparse
import json
import re
import sys

from elaborated import ElaboratedError, MADE_UP, constant, escape, read_design, render, width

SRAM_CELL = re.compile(r"^RM_IHPSG13_")
SRAM_PINS = ["A_CLK", "A_MEN", "A_WEN", "A_REN", "A_BIST_EN", "A_BIST_MEN", "A_BIST_WEN", "A_BIST_REN"]
SPLIT = re.compile(r"^(.*)\[([0-9]+):([0-9]+)\]$")

TRUE = ("true",)
FALSE = ("false",)


class EnableError(Exception):
    pass


# ------------------------------------------------------------------------------
# Enables as Boolean terms
# ------------------------------------------------------------------------------

def negate(term):
    if term == TRUE:
        return FALSE
    if term == FALSE:
        return TRUE
    if term[0] == "not":
        return term[1]
    return ("not", term)


def both(a, b):
    if FALSE in (a, b):
        return FALSE
    if a == TRUE:
        return b
    if b == TRUE or a == b:
        return a
    return ("and", a, b)


def either(a, b):
    if TRUE in (a, b):
        return TRUE
    if a == FALSE:
        return b
    if b == FALSE or a == b:
        return a
    return ("or", a, b)


def choose(condition, a, b):
    if a == b:
        return a
    if a == TRUE and b == FALSE:
        return condition
    if a == FALSE and b == TRUE:
        return negate(condition)
    if a == TRUE:
        return either(condition, b)
    if a == FALSE:
        return both(negate(condition), b)
    if b == TRUE:
        return either(negate(condition), a)
    if b == FALSE:
        return both(condition, a)
    return ("mux", condition, a, b)


def show(term, name):
    kind = term[0]
    if kind == "true":
        return "1"
    if kind == "false":
        return "0"
    if kind == "cond":
        return render(term[1], name)
    if kind == "not":
        inner = show(term[1], name)
        return "!" + (inner if inner.startswith("(") or " " not in inner.strip() else f"({inner})")
    if kind == "and":
        return f"({show(term[1], name)} && {show(term[2], name)})"
    if kind == "or":
        return f"({show(term[1], name)} || {show(term[2], name)})"
    if kind == "mux":
        return f"({show(term[1], name)} ? {show(term[2], name)} : {show(term[3], name)})"
    raise EnableError(f"unknown term {kind}")


# ------------------------------------------------------------------------------
# Next state of each register
# ------------------------------------------------------------------------------

def execute(statement, state, operator):
    kind = statement[0]
    if kind == "block":
        for item in statement[1]:
            execute(item, state, operator)
    elif kind == "assign":
        if statement[1] != operator:
            raise EnableError(f"assignment {statement[1]} where {operator} was expected")
        if statement[2][0] != "id":
            raise EnableError(f"assignment to part of {render(statement[2])}")
        state[statement[2][1]] = statement[3]
    elif kind == "if":
        then, otherwise = dict(state), dict(state)
        execute(statement[2], then, operator)
        execute(statement[3], otherwise, operator)
        for name in set(then) | set(otherwise):
            a = then.get(name, ("self", name))
            b = otherwise.get(name, ("self", name))
            state[name] = a if a == b else ("tern", statement[1], a, b)
    elif kind == "case":
        chain = ("block", [])
        for labels, body in reversed(statement[2]):
            if labels is None:
                chain = body
                continue
            condition = None
            for label in labels:
                test = ("bin", "==", statement[1], label)
                condition = test if condition is None else ("bin", "||", condition, test)
            chain = ("if", condition, body, chain)
        execute(chain, state, operator)
    else:
        raise EnableError(f"unknown statement {kind}")


def reset_split(events, body, module):
    clocks = [signal for edge, signal in events if edge == "posedge"]
    if len(events) == 1:
        if events[0][0] != "posedge":
            raise EnableError(f"{module.name}: a register on a falling edge")
        return events[0][1], None, body
    if len(events) != 2:
        raise EnableError(f"{module.name}: {len(events)} events in one block")
    if body[0] == "block" and len(body[1]) == 1:
        body = body[1][0]
    if body[0] != "if":
        raise EnableError(f"{module.name}: an asynchronous control without its test")
    test = body[1]
    for edge, signal in events:
        if edge == "negedge" and test == ("un", "!", ("id", signal)):
            clock = [s for e, s in events if s != signal]
            return clock[0], {"signal": signal, "active": 0}, body[3]
        if edge == "posedge" and test == ("id", signal) and len(clocks) == 2:
            clock = [s for e, s in events if s != signal]
            return clock[0], {"signal": signal, "active": 1}, body[3]
    raise EnableError(f"{module.name}: no reset test for the events {events}")


# ------------------------------------------------------------------------------
# Enable of each bit
# ------------------------------------------------------------------------------

def bit_offset(decl, index):
    return index - decl["lsb"] if decl["msb"] >= decl["lsb"] else decl["lsb"] - index


# Whether the node gives bits offset to offset+count-1 of the register their
# own value, which is a hold.
def holds(node, register, decl, offset, count, total):
    kind = node[0]
    if kind == "self" or (kind == "id" and node[1] == register):
        return offset == 0 and count == total
    if kind == "part" and node[1] == ("id", register):
        msb, lsb = constant(node[2]), constant(node[3])
        if msb is None or lsb is None or abs(msb - lsb) + 1 != count:
            return False
        low = min(msb, lsb) if decl["msb"] >= decl["lsb"] else max(msb, lsb)
        return bit_offset(decl, low) == offset
    if kind == "sel" and node[1] == ("id", register):
        index = constant(node[2])
        return count == 1 and index is not None and bit_offset(decl, index) == offset
    return False


def refers_to(node, register):
    kind = node[0]
    if kind == "self":
        return True
    if kind == "id":
        return node[1] == register
    if kind in ("part", "sel"):
        return node[1] == ("id", register)
    if kind == "tern":
        return refers_to(node[2], register) or refers_to(node[3], register)
    if kind == "cat":
        return any(refers_to(part, register) for part in node[1])
    return False


def driver(module, name):
    if name in module.assigns:
        return module.assigns[name]
    if name in module.combs:
        state = {}
        execute(module.combs[name], state, "=")
        return state.get(name)
    return None


def enables(node, register, module, offset, count, depth=0):
    decl = module.decls[register]
    total = abs(decl["msb"] - decl["lsb"]) + 1
    if holds(node, register, decl, offset, count, total):
        return [FALSE] * count
    kind = node[0]

    # Elaboration can move a hold into a wire that another reader shares
    # (word_hold <= word_in, with word_in = issued_qq ? ram_dout_q : word_hold).
    # The wire is opened where it holds the register itself.
    if kind == "id" and depth < 8:
        value = driver(module, node[1])
        if value is not None and refers_to(value, register):
            return enables(value, register, module, offset, count, depth + 1)
    if kind == "tern":
        condition = ("cond", node[1])
        a = enables(node[2], register, module, offset, count, depth)
        b = enables(node[3], register, module, offset, count, depth)
        return [choose(condition, x, y) for x, y in zip(a, b)]
    if kind == "cat" and refers_to(node, register):
        widths = [width(part, module) for part in node[1]]
        if widths.count(None) == 1:
            widths[widths.index(None)] = count - sum(w for w in widths if w is not None)
        if None in widths or sum(widths) != count:
            raise EnableError(f"{module.name}: parts of {register} of unknown width")
        result = []
        position = offset
        for part, part_width in zip(reversed(node[1]), reversed(widths)):
            result += enables(part, register, module, position, part_width, depth)
            position += part_width
        return result
    return [TRUE] * count


# ------------------------------------------------------------------------------
# Names in the probe and in the RTL
# ------------------------------------------------------------------------------

def probe_name(path, name):
    return escape("d." + ".".join(path + [name]))


def rtl_reference(path, name):
    match = SPLIT.match(name)
    base = match.group(1) if match else name
    return ".".join(path + [base])


def record_name(path, name, decl, offset):
    match = SPLIT.match(name)
    if match:
        low = min(int(match.group(2)), int(match.group(3)))
        bit = f"{match.group(1)}[{low + offset}]"
    elif decl["vector"]:
        index = decl["lsb"] + offset if decl["msb"] >= decl["lsb"] else decl["lsb"] - offset
        bit = f"{name}[{index}]"
    else:
        bit = name
    return "/".join(path + [bit])


def declaration(decl, name, kind="wire"):
    signed = " signed" if decl["signed"] else ""
    ranged = f" [{decl['msb']}:{decl['lsb']}]" if decl["vector"] else ""
    return f"{kind}{signed}{ranged} {name};"


# Ports and copied logic of one level's probe
class Probe:
    def __init__(self, modules):
        self.modules = modules
        self.ports = {}
        self.splits = {}
        self.locals = {}
        self.local_order = []
        self.visiting = set()

    # A register that elaboration writes in parts (bank[31:0]) is a slice of
    # the whole source vector, which the probe takes flat.
    def port(self, path, name, decl):
        local = probe_name(path, name)
        match = SPLIT.match(name)
        if match:
            base = probe_name(path, match.group(1))
            high = max(int(match.group(2)), int(match.group(3)))
            known = self.splits.get(base, (rtl_reference(path, name), 0))
            self.splits[base] = (known[0], max(known[1], high))
            if local not in self.locals:
                self.locals[local] = (f"wire [{decl['msb']}:{decl['lsb']}] {local};\n"
                                      f"  assign {local} = {base}[{match.group(2)}:{match.group(3)}];")
                self.local_order.append(local)
        elif local not in self.ports:
            self.ports[local] = (declaration(decl, local, "input"), rtl_reference(path, name))
        return local

    # Made-up names have no counterpart in the source, so their logic is
    # copied into the probe from the named signals that feed it.
    def resolve(self, path, module, name):
        local = probe_name(path, name)
        if local in self.ports or local in self.locals:
            return local
        decl = module.decls.get(name)
        if decl is None:
            raise EnableError(f"{module.name}: {name} is not declared")
        if not MADE_UP.search(name):
            return self.port(path, name, decl)
        if local in self.visiting:
            raise EnableError(f"{module.name}: {name} depends on itself")
        self.visiting.add(local)
        value = driver(module, name)
        if value is None:
            source = self.instance_output(path, module, name)
            self.visiting.discard(local)
            if source is None:
                raise EnableError(f"{module.name}: nothing drives {name}")
            self.ports[local] = (declaration(decl, local, "input"), source)
            return local
        if refers_to(value, name):
            raise EnableError(f"{module.name}: {name} holds a value where no branch sets it")
        text = render(value, lambda other: self.resolve(path, module, other))
        self.locals[local] = f"{declaration(decl, local)}\n  assign {local} = {text};"
        self.local_order.append(local)
        self.visiting.discard(local)
        return local

    def instance_output(self, path, module, name):
        for instance in module.instances:
            for pin, node in instance["pins"].items():
                if node == ("id", name):
                    inner = self.modules.get(instance["cell"])
                    if inner is not None and "output" not in inner.decls.get(pin, {}).get("kinds", []):
                        continue
                    return ".".join(path + [instance["name"], pin])
        return None


# RTL spelling of a signal, with the logic of made-up names written out
def display_name(module, name, depth=0):
    if not MADE_UP.search(name):
        return name
    if depth > 12:
        raise EnableError(f"{module.name}: {name} nests too deep to print")
    value = driver(module, name)
    if value is None:
        return name
    return render(value, lambda other: display_name(module, other, depth + 1))


# ------------------------------------------------------------------------------
# Levels
# ------------------------------------------------------------------------------

def walk(modules, name, path, found):
    found["instances"].append((path, modules[name]))
    for instance in modules[name].instances:
        cell = instance["cell"]
        if cell in modules:
            walk(modules, cell, path + [instance["name"]], found)
        elif SRAM_CELL.match(cell):
            found["srams"].append((path + [instance["name"]], cell))


def level_groups(modules, level, probe):
    found = {"instances": [], "srams": []}
    walk(modules, level, [], found)
    groups = {}
    order = []
    for path, module in found["instances"]:
        assigned = {}
        for events, body, _ in module.sequential:
            clock, reset, functional = reset_split(events, body, module)
            state = {}
            execute(functional, state, "<=")
            for register, value in state.items():
                if register in assigned:
                    raise EnableError(f"{module.name}: {register} is assigned in two blocks")
                assigned[register] = True
                decl = module.decls.get(register)
                if decl is None:
                    raise EnableError(f"{module.name}: register {register} is not declared")
                count = abs(decl["msb"] - decl["lsb"]) + 1
                bits = enables(value, register, module, 0, count)
                for offset, term in enumerate(bits):
                    if term == FALSE:
                        raise EnableError(f"{module.name}: {register} bit {offset} never loads")
                    enable = show(term, lambda name: probe.resolve(path, module, name))
                    key = (tuple(path), clock, json.dumps(reset, sort_keys=True), enable)
                    if key not in groups:
                        groups[key] = {
                            "path": path,
                            "unit": path[0] if path else "(level)",
                            "module": module.name,
                            "clock": clock,
                            "clock_probe": probe.resolve(path, module, clock),
                            "reset": None if reset is None else dict(reset, probe=probe.resolve(path, module, reset["signal"])),
                            "enable": "1" if term == TRUE else show(term, lambda name: display_name(module, name)),
                            "enable_probe": enable,
                            "bits": [],
                            "values": [],
                            "registers": {},
                        }
                        order.append(key)
                    group = groups[key]
                    local = probe.port(path, register, decl)
                    index = decl["lsb"] + offset if decl["msb"] >= decl["lsb"] else decl["lsb"] - offset
                    group["values"].append(f"{local}[{index}]" if decl["vector"] else local)
                    group["bits"].append(record_name(path, register, decl, offset))
                    group["registers"][register] = group["registers"].get(register, 0) + 1
    result = [groups[key] for key in order]
    for number, group in enumerate(result):
        group["id"] = number
    return result, found["srams"]


# ------------------------------------------------------------------------------
# Probe text
# ------------------------------------------------------------------------------

def probe_text(level, groups, srams, probe, phases, clocks, module):
    for path, cell in srams:
        for pin in SRAM_PINS:
            local = escape("d." + ".".join(path + [pin]))
            probe.ports[local] = (f"input {local};", ".".join(path + [pin]))
    for name in clocks:
        probe.resolve([], module, name)
    phase_ports = []
    for name, expression in phases:
        local = escape("phase." + name)
        probe.ports[local] = (f"input {local};", expression)
        phase_ports.append(local)

    lines = [f"// Activity probe of {level}, written by checks/activity/enables.py", "",
             f"module act_probe_{level} ("]
    declarations = [probe.ports[name][0] for name in probe.ports]
    declarations += [f"input [{high}:0] {base};" for base, (_, high) in sorted(probe.splits.items())]
    lines.append(",\n".join("  " + text.rstrip(";") for text in declarations))
    lines.append(");")
    lines.append("")
    lines.append("  // Logic that the source keeps under made-up names")
    for local in probe.local_order:
        lines.append("  " + probe.locals[local])
    lines.append("")
    lines.append("  // Output file")
    lines.append("  string out_path;")
    lines.append("  initial begin")
    lines.append('    if (!$value$plusargs("activity_out=%s", out_path)) $fatal(1, "activity probe: +activity_out= is missing");')
    lines.append("  end")
    lines.append("")

    lines.append("  // Reset events")
    resets = {}
    for group in groups:
        if group["reset"] is not None:
            key = (group["reset"]["probe"], group["reset"]["active"])
            resets.setdefault(key, len(resets))
    for (local, active), number in resets.items():
        edge = "negedge" if active == 0 else "posedge"
        lines.append(f"  longint reset{number}_events = 0;")
        lines.append(f"  always @({edge} {local}) reset{number}_events++;")
    lines.append("")

    # Counts of a group: edges, loads, changes, edges with the enable
    # unknown, changes after an edge with the enable low.
    lines.append("  // Register groups")
    by_clock = {}
    for group in groups:
        number = group["id"]
        values = ", ".join(reversed(group["values"]))
        bits = len(group["values"])
        lines.append(f"  wire g{number}_en = |({group['enable_probe']});")
        lines.append(f"  wire [{bits - 1}:0] g{number}_q = {{{values}}};")
        lines.append(f"  logic [{bits - 1}:0] g{number}_last;")
        lines.append(f"  logic g{number}_last_en;")
        lines.append(f"  bit g{number}_started = 0;")
        lines.append(f"  bit g{number}_last_reset = 0;")
        lines.append(f"  longint g{number}_reset_events = 0;")
        lines.append(f"  longint g{number}_counts[5] = '{{0, 0, 0, 0, 0}};")
        by_clock.setdefault(group["clock_probe"], []).append(group)
    lines.append("")

    # Each edge takes the values that the registers hold before it: the
    # design's registers load in the nonblocking region of the same step.
    for clock, members in by_clock.items():
        lines.append(f"  always @(posedge {clock}) begin")
        for group in members:
            number = group["id"]
            reset = group["reset"]
            if reset is None:
                in_reset = "1'b0"
                events = "0"
            else:
                number_reset = resets[(reset["probe"], reset["active"])]
                in_reset = f"({reset['probe']} === 1'b{reset['active']})"
                events = f"reset{number_reset}_events"
            lines.append(f"    g{number}_counts[0]++;")
            lines.append(f"    if (!{in_reset} && g{number}_en === 1'b1) g{number}_counts[1]++;")
            lines.append(f"    if (g{number}_en !== 1'b0 && g{number}_en !== 1'b1) g{number}_counts[3]++;")
            lines.append(f"    if (g{number}_started && g{number}_q !== g{number}_last) begin")
            lines.append(f"      g{number}_counts[2]++;")
            lines.append(f"      if (g{number}_last_en === 1'b0 && !g{number}_last_reset && !{in_reset}"
                         f" && g{number}_reset_events == {events}) g{number}_counts[4]++;")
            lines.append("    end")
            lines.append(f"    g{number}_last = g{number}_q;")
            lines.append(f"    g{number}_last_en = g{number}_en;")
            lines.append(f"    g{number}_last_reset = {in_reset};")
            lines.append(f"    g{number}_reset_events = {events};")
            lines.append(f"    g{number}_started = 1;")
        lines.append("  end")
        lines.append("")

    lines.append("  // Reference clocks")
    for number, name in enumerate(clocks):
        local = probe_name([], name)
        lines.append(f"  longint clock{number}_edges = 0;")
        lines.append(f"  always @(posedge {local}) clock{number}_edges++;")
    lines.append("")

    # Counts by phase, the last phase being every cycle. Kinds: functional
    # read, write, enable alone; BIST read, write, enable alone; idle; unknown.
    lines.append("  // SRAM accesses at the macro pins")
    phase_count = len(phases) + 2
    for number, (path, cell) in enumerate(srams):
        pin = {name: escape("d." + ".".join(path + [name])) for name in SRAM_PINS}
        lines.append(f"  longint m{number}_counts[{phase_count}][8];")
        lines.append(f"  initial foreach (m{number}_counts[p, k]) m{number}_counts[p][k] = 0;")
        lines.append(f"  always @(posedge {pin['A_CLK']}) begin")
        lines.append("    automatic int phase;")
        lines.append("    automatic int kind;")
        lines.append(f"    automatic logic bist = {pin['A_BIST_EN']};")
        lines.append(f"    automatic logic men = bist ? {pin['A_BIST_MEN']} : {pin['A_MEN']};")
        lines.append(f"    automatic logic wen = bist ? {pin['A_BIST_WEN']} : {pin['A_WEN']};")
        lines.append(f"    automatic logic ren = bist ? {pin['A_BIST_REN']} : {pin['A_REN']};")
        lines.append(f"    phase = {len(phases)};")
        for index, local in reversed(list(enumerate(phase_ports))):
            lines.append(f"    if ({local} === 1'b1) phase = {index};")
        lines.append("    if ($isunknown({bist, men, wen, ren})) kind = 7;")
        lines.append("    else if (!men) kind = 6;")
        lines.append("    else if (wen) kind = bist ? 4 : 1;")
        lines.append("    else if (ren) kind = bist ? 3 : 0;")
        lines.append("    else kind = bist ? 5 : 2;")
        lines.append(f"    m{number}_counts[phase][kind]++;")
        lines.append(f"    m{number}_counts[{phase_count - 1}][kind]++;")
        lines.append("  end")
    lines.append("")

    lines.append("  final begin")
    lines.append("    automatic int out = $fopen(out_path, \"a\");")
    lines.append('    if (out == 0) $fatal(1, "activity probe: cannot open %s", out_path);')
    for number, name in enumerate(clocks):
        lines.append(f'    $fdisplay(out, "clock {level} %m {name} %0d", clock{number}_edges);')
    for group in groups:
        number = group["id"]
        lines.append(f'    $fdisplay(out, "group {level} %m {number} %0d %0d %0d %0d %0d", '
                     f"g{number}_counts[0], g{number}_counts[1], g{number}_counts[2], "
                     f"g{number}_counts[3], g{number}_counts[4]);")
    names = [name for name, _ in phases] + ["other", "all"]
    for number, (path, cell) in enumerate(srams):
        for index, name in enumerate(names):
            counts = ", ".join(f"m{number}_counts[{index}][{kind}]" for kind in range(8))
            lines.append(f'    $fdisplay(out, "sram {level} %m {".".join(path)} {name} '
                         f'%0d %0d %0d %0d %0d %0d %0d %0d", {counts});')
    lines.append("    $fclose(out);")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    lines.append("")

    connections = [f"  .{name}({probe.ports[name][1]})" for name in probe.ports]
    connections += [f"  .{base}({reference})" for base, (reference, _) in sorted(probe.splits.items())]
    lines.append(f"bind {level} act_probe_{level} u_activity_probe (")
    lines.append(",\n".join(connections))
    lines.append(");")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Load enables of the registers of one level")
    parser.add_argument("--level", required=True)
    parser.add_argument("--elaborated", required=True)
    parser.add_argument("--clock", action="append", default=[], help="reference clock port")
    parser.add_argument("--phase", action="append", default=[], help="NAME=EXPRESSION in the level's scope")
    parser.add_argument("--probe", required=True, help="SystemVerilog probe and bind to write")
    parser.add_argument("--groups", required=True, help="JSON of the groups to write")
    args = parser.parse_args()

    phases = []
    for text in args.phase:
        if "=" not in text:
            raise EnableError(f"phase {text!r} has no expression")
        name, expression = text.split("=", 1)
        phases.append((name, expression))

    modules = read_design(args.elaborated)
    if args.level not in modules:
        raise EnableError(f"{args.elaborated} holds no module {args.level}")
    probe = Probe(modules)
    groups, srams = level_groups(modules, args.level, probe)
    text = probe_text(args.level, groups, srams, probe, phases, args.clock, modules[args.level])

    with open(args.probe, "w") as handle:
        handle.write(text)
    summary = {
        "level": args.level,
        "clocks": args.clock,
        "phases": [name for name, _ in phases],
        "srams": [{"path": ".".join(path), "cell": cell} for path, cell in srams],
        "groups": [{key: group[key] for key in ("id", "unit", "path", "module", "clock", "reset", "enable", "bits", "registers")}
                   for group in groups],
    }
    with open(args.groups, "w") as handle:
        json.dump(summary, handle, indent=1)
    bits = sum(len(group["bits"]) for group in groups)
    print(f"enables: {args.level}, {len(groups)} groups, {bits} register bits, {len(srams)} SRAMs")


if __name__ == "__main__":
    try:
        main()
    except (EnableError, ElaboratedError, OSError) as error:
        print(f"enables: {error}", file=sys.stderr)
        sys.exit(1)
