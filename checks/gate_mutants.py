#!/usr/bin/env python3
# ==============================================================================
# gate_mutants.py
# Clock gate mutants against the locked testbench
# ==============================================================================
"""Hold each functional clock gate's enable or test enable and run the bench.

A gate inside a generate loop gets mutants of its own for each copy, while
its copies in the four partitions change together, since they are one
design. A run that outlives its time limit counts as caught, because the
bench's own watchdog ends a hung run as a failure, and is recorded as a
time-out. With --golden, a mutant that the bench misses runs the same runs
once more in a second build, where the --compare file checks the design's
ports against the given release's in every cycle.
"""

import argparse
import concurrent.futures
import difflib
import hashlib
import json
import os
import re
import shlex
import shutil
import signal
import subprocess
import sys
import time

KINDS = [
    ("enable_1", "enable", "1'b1"),
    ("enable_0", "enable", "1'b0"),
    ("test_enable_1", "test_enable", "1'b1"),
]
GATE_MODULE = "fbc_clock_gate"
GATE_PORTS = ["clk", "enable", "test_enable", "gated_clk"]
KEYWORDS = {"module", "endmodule", "begin", "end", "if", "else", "for", "case", "assign", "always_ff",
            "always_comb", "always", "initial", "generate", "endgenerate", "localparam", "parameter"}


def say(message):
    print(f"gate-mutants: {message}", flush=True)


# ------------------------------------------------------------------------------
# Source reading
# ------------------------------------------------------------------------------

def masked(text):
    """The text with comments and strings blanked, offsets kept."""
    out = list(text)
    index = 0
    length = len(text)
    while index < length:
        if text.startswith("//", index):
            end = text.find("\n", index)
            end = length if end < 0 else end
        elif text.startswith("/*", index):
            end = text.find("*/", index + 2)
            end = length if end < 0 else end + 2
        elif text[index] == '"':
            end = index + 1
            while end < length and text[end] != '"':
                end += 2 if text[end] == "\\" else 1
            end = min(end + 1, length)
        else:
            index += 1
            continue
        for position in range(index, end):
            if out[position] != "\n":
                out[position] = " "
        index = end
    return "".join(out)


def closing(text, start):
    """Offset just past the parenthesis that closes the one at start."""
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "(":
            depth += 1
        elif text[position] == ")":
            depth -= 1
            if depth == 0:
                return position + 1
    raise ValueError("unbalanced parentheses")


def opening(text, position):
    """Offset of the parenthesis that a ")" just before position closes, else position."""
    end = len(text[:position].rstrip())
    if end == 0 or text[end - 1] != ")":
        return position
    depth = 0
    for index in range(end - 1, -1, -1):
        if text[index] == ")":
            depth += 1
        elif text[index] == "(":
            depth -= 1
            if depth == 0:
                return index
    return position


def skip_space(text, position):
    while position < len(text) and text[position].isspace():
        position += 1
    return position


def split_top(text, start, end, separator=","):
    """Spans of text[start:end] split at separators outside brackets."""
    spans = []
    depth = 0
    first = start
    for position in range(start, end):
        character = text[position]
        if character in "([{":
            depth += 1
        elif character in ")]}":
            depth -= 1
        elif character == separator and depth == 0:
            spans.append((first, position))
            first = position + 1
    spans.append((first, end))
    return spans


def read_modules(path):
    text = open(path).read()
    mask = masked(text)
    modules = []
    for match in re.finditer(r"\bmodule\s+([A-Za-z_]\w*)", mask):
        end = re.compile(r"\bendmodule\b").search(mask, match.end())
        if not end:
            sys.exit(f"gate-mutants: {path}: module {match.group(1)} has no endmodule")
        # Header: package imports, parameters and ports up to its semicolon
        position = skip_space(mask, match.end())
        while position < end.start() and mask[position] != ";":
            if re.match(r"import\b", mask[position:]):
                position = mask.index(";", position) + 1
            elif mask[position] == "(":
                position = closing(mask, position)
            else:
                position += 1
            position = skip_space(mask, position)
        modules.append({"name": match.group(1), "path": path, "start": match.start(),
                        "body": position + 1, "end": end.start()})
    return text, mask, modules


def named_blocks(mask, start, end):
    """Named begin-end blocks of a module body: (start, end, label, genvar of a loop)."""
    blocks = []
    stack = []
    for match in re.finditer(r"\b(begin|end)\b", mask[:end]):
        if match.start() < start:
            continue
        if match.group(1) == "begin":
            label = re.match(r"\s*:\s*([A-Za-z_]\w*)", mask[match.end():])
            header = opening(mask, match.start())
            genvar = None
            if re.search(r"\bfor\s*$", mask[:header]):
                variable = re.match(r"\(\s*(?:genvar\s+)?([A-Za-z_]\w*)\s*=", mask[header:])
                genvar = variable.group(1) if variable else None
            stack.append((match.start(), label.group(1) if label else None, genvar))
        elif stack:
            opened, label, genvar = stack.pop()
            if label:
                blocks.append((opened, match.end(), label, genvar))
    return blocks


def scope(blocks, position):
    return [(label, genvar) for start, end, label, genvar in sorted(blocks) if start < position < end]


def instances(mask, module, names):
    """Instances of the named modules in one module: (type, name, start, open, close)."""
    found = []
    pattern = re.compile(r"\b(" + "|".join(sorted(names, key=len, reverse=True)) + r")\b")
    for match in pattern.finditer(mask, module["body"], module["end"]):
        before = mask[:match.start()].rstrip()
        if before.endswith("::") or re.search(r"\b(module|endmodule)\s*:?$", before):
            continue
        position = skip_space(mask, match.end())
        if mask.startswith("#", position):
            position = skip_space(mask, position + 1)
            if not mask.startswith("(", position):
                continue
            position = skip_space(mask, closing(mask, position))
        while True:
            name = re.match(r"[A-Za-z_]\w*", mask[position:])
            if not name or name.group(0) in KEYWORDS:
                break
            position = skip_space(mask, position + name.end())
            if mask.startswith("[", position):
                position = skip_space(mask, mask.index("]", position) + 1)
            if not mask.startswith("(", position):
                break
            close = closing(mask, position)
            found.append((match.group(1), name.group(0), match.start(), position, close))
            position = skip_space(mask, close)
            if not mask.startswith(",", position):
                break
            position = skip_space(mask, position + 1)
    return found


def connections(mask, open_at, close_at):
    """Port name to the span of its expression, or None where unconnected."""
    spans = [span for span in split_top(mask, open_at + 1, close_at - 1) if mask[span[0]:span[1]].strip()]
    ports = {}
    for number, (start, end) in enumerate(spans):
        position = skip_space(mask, start)
        if mask.startswith(".*", position):
            return None
        named = re.match(r"\.\s*([A-Za-z_]\w*)\s*", mask[position:end])
        if named:
            inner = position + named.end()
            if inner < end and mask[inner] == "(":
                expression_end = closing(mask, inner)
                if mask[inner + 1:expression_end - 1].strip():
                    ports[named.group(1)] = ("named", inner + 1, expression_end - 1)
                else:
                    ports[named.group(1)] = None
            else:
                ports[named.group(1)] = ("implicit", position, position + named.end(), named.group(1))
        elif number < len(GATE_PORTS):
            end = len(mask[:end].rstrip())
            ports[GATE_PORTS[number]] = ("named", position, end)
    return ports


def fold(paths):
    """Copies of one gate in the design's instances as one name, merged by a *."""
    split = [path.split(".") for path in sorted(set(paths))]
    if len(split) == 1 or len({len(names) for names in split}) > 1:
        return ",".join(".".join(names) for names in split)
    merged = []
    for names in zip(*split):
        if len(set(names)) == 1:
            merged.append(names[0])
        else:
            merged.append(os.path.commonprefix(names) + "*")
    return ".".join(merged)


# ------------------------------------------------------------------------------
# Gates and the mutated copy
# ------------------------------------------------------------------------------

def find_gates(rtl, skipped):
    sources = {}
    modules = {}
    for name in sorted(os.listdir(rtl)):
        if not name.endswith((".sv", ".v")):
            continue
        path = os.path.join(rtl, name)
        text, mask, found = read_modules(path)
        sources[path] = (text, mask)
        for module in found:
            modules[module["name"]] = module

    gates = []
    for module in sorted(modules.values(), key=lambda module: (module["path"], module["start"])):
        if os.path.basename(module["path"]) in skipped:
            continue
        text, mask = sources[module["path"]]
        blocks = named_blocks(mask, module["body"], module["end"])
        for kind, name, start, open_at, close_at in instances(mask, module, modules.keys()):
            if kind != GATE_MODULE:
                continue
            where = scope(blocks, start)
            local = ".".join([label + ("[*]" if genvar else "") for label, genvar in where] + [name])
            gates.append({"module": module["name"], "name": name, "path": module["path"], "start": start,
                          "line": text.count("\n", 0, start) + 1, "local": f"{module['name']}.{local}",
                          "loops": [genvar for label, genvar in where if genvar],
                          "ports": connections(mask, open_at, close_at)})
    for number, gate in enumerate(gates, 1):
        gate["number"] = number
    return sources, modules, gates


def mutate(rtl, out_rtl, sources, modules, gates):
    """Writes the mutated copy; returns the gates left without mutants, with the reason."""
    if os.path.isdir(out_rtl):
        shutil.rmtree(out_rtl)
    shutil.copytree(rtl, out_rtl)

    missing = []
    edits = {}
    holders = []
    for gate in gates:
        text, mask = sources[gate["path"]]
        ports = gate["ports"]
        if ports is None:
            missing.append((gate, "its ports are connected by .*"))
            continue
        absent = [port for _, port, _ in KINDS if ports.get(port) is None]
        if absent:
            missing.append((gate, f"{', '.join(sorted(set(absent)))} unconnected"))
            continue
        before = mask[:gate["start"]].rstrip()
        if not re.search(r"(;|\bbegin(\s*:\s*\w+)?|\bend\w*(\s*:\s*\w+)?|\bgenerate)$", before):
            missing.append((gate, "it is the single statement of an if, else or loop without begin"))
            continue

        # Copy key: the loop variables, three digits each
        loops = gate["loops"]
        key = " + ".join(f"{genvar} * {1000 ** (len(loops) - 1 - index)}"
                         for index, genvar in enumerate(loops)) or "0"
        copy = f" && gate_copy == {key}" if loops else ""
        for port in ("enable", "test_enable"):
            connection = ports[port]
            picks = [(3 * (gate["number"] - 1) + index + 1, value)
                     for index, (_, name, value) in enumerate(KINDS) if name == port]
            selection = "".join(f"gate_mutant == {number}{copy} ? {value} : " for number, value in picks)
            if connection[0] == "implicit":
                start, end = connection[1], connection[2]
                replacement = f".{port} ({selection}({connection[3]}))"
            else:
                start, end = connection[1], connection[2]
                replacement = f"{selection}({text[start:end].strip()})"
            edits.setdefault(gate["path"], []).append((start, end, replacement))

        line_start = text.rfind("\n", 0, gate["start"]) + 1
        indent = re.match(r"[ \t]*", text[line_start:]).group(0)
        listing = (f'{indent}initial if ($test$plusargs("gate_mutant_list")) '
                   f'$display("GATE MUTANT %0d %0d %m.{gate["name"]}", {gate["number"]}, {key});\n')
        edits[gate["path"]].append((line_start, line_start, listing))
        if gate["module"] not in holders:
            holders.append(gate["module"])

    for name in holders:
        module = modules[name]
        lines = [
            "",
            "  // Gate mutants, chosen by plusargs",
            "  int gate_mutant;",
            "  int gate_copy;",
            "",
            "  initial begin",
            '    if (!$value$plusargs("gate_mutant=%d", gate_mutant)) gate_mutant = 0;',
            '    if (!$value$plusargs("gate_copy=%d", gate_copy)) gate_copy = 0;',
            "  end",
            "",
            '  initial if ($test$plusargs("gate_mutant_list")) #1 $finish;',
        ]
        edits.setdefault(module["path"], []).append((module["body"], module["body"], "\n".join(lines) + "\n"))

    difference = []
    for path, changes in edits.items():
        text, _ = sources[path]
        mutated = text
        for start, end, replacement in sorted(changes, key=lambda change: (change[0], change[1]), reverse=True):
            mutated = mutated[:start] + replacement + mutated[end:]
        target = os.path.join(out_rtl, os.path.basename(path))
        open(target, "w").write(mutated)
        difference += difflib.unified_diff(text.splitlines(True), mutated.splitlines(True),
                                           fromfile=path, tofile=target)
    return missing, "".join(difference)


def design_prefix(design):
    """Hierarchical name of the design's top in the bench, with its dot."""
    bench_top = design["bench"]["top"]
    for path in design["bench"]["files"]:
        text, mask, found = read_modules(path)
        for module in found:
            if module["name"] != bench_top:
                continue
            for kind, name, start, open_at, close_at in instances(mask, module, [design["top"]]):
                return f"{bench_top}.{name}."
    return f"{bench_top}."


def golden_copy(golden, out_golden, design):
    """Release RTL with its modules and packages renamed golden_*, in the design's order."""
    names = set()
    texts = {}
    for name in sorted(os.listdir(golden)):
        if name.endswith((".sv", ".v")):
            texts[name] = open(os.path.join(golden, name)).read()
            names |= set(re.findall(r"^\s*(?:module|package)\s+([A-Za-z_]\w*)", texts[name], re.M))
    pattern = re.compile(r"\b(" + "|".join(sorted(names, key=len, reverse=True)) + r")\b")
    if os.path.isdir(out_golden):
        shutil.rmtree(out_golden)
    os.makedirs(out_golden)
    files = []
    for path in design["files"]:
        name = os.path.basename(path)
        if name not in texts:
            sys.exit(f"gate-mutants: {golden} has no {name}")
        target = os.path.join(out_golden, "golden_" + name)
        open(target, "w").write(pattern.sub(lambda match: "golden_" + match.group(1), texts[name]))
        files.append(target)
    return files


# ------------------------------------------------------------------------------
# Build and runs
# ------------------------------------------------------------------------------

def template(variable, fields):
    value = os.environ.get(variable, "").strip()
    if not value:
        sys.exit(f"gate-mutants: {variable} is not set; the make include of the tools gives it")
    for name, field in fields.items():
        value = value.replace(f"%{name}%", field)
    left = re.search(r"%[A-Z]+%", value)
    if left:
        sys.exit(f"gate-mutants: {variable} leaves {left.group(0)} unfilled")
    return shlex.split(value)


def build(design, rtl, out_rtl, models, build_dir, extra=()):
    """One build of the bench over the mutated copy; skipped when nothing changed."""
    rtl_real = os.path.realpath(rtl)
    files = list(models)
    for path in design["files"]:
        if os.path.realpath(os.path.dirname(path)) == rtl_real:
            files.append(os.path.join(out_rtl, os.path.basename(path)))
        else:
            files.append(path)
    files += design["bench"]["files"] + list(extra)
    folders = [out_rtl] + sorted({os.path.dirname(path) for path in design["bench"]["files"]})
    folders += design.get("inc", []) + design["bench"].get("inc", [])

    os.makedirs(build_dir, exist_ok=True)
    file_list = os.path.join(build_dir, "files.f")
    with open(file_list, "w") as channel:
        for folder in folders:
            channel.write(f"+incdir+{os.path.abspath(folder)}\n")
        for path in files:
            if not os.path.isfile(path):
                sys.exit(f"gate-mutants: missing source {path}")
            channel.write(os.path.abspath(path) + "\n")

    top = design["bench"]["top"]
    command = template("GATE_MUTANT_BUILD", {"DIR": os.path.abspath(build_dir), "TOP": top, "FILES": file_list})
    digest = hashlib.sha256(" ".join(command).encode())
    for path in files:
        digest.update(open(path, "rb").read())
    stamp = os.path.join(build_dir, "stamp")
    if os.path.isfile(stamp) and open(stamp).read() == digest.hexdigest():
        say(f"build of {build_dir} is up to date")
        return 0.0
    if os.path.isfile(stamp):
        os.remove(stamp)

    log = os.path.join(build_dir, "build.log")
    start = time.time()
    with open(log, "w") as channel:
        channel.write(shlex.join(command) + "\n\n")
        channel.flush()
        status = subprocess.run(command, stdout=channel, stderr=subprocess.STDOUT).returncode
    seconds = time.time() - start
    if status != 0:
        print(open(log).read()[-3000:])
        sys.exit(f"gate-mutants: build failed, exit status {status} ({log})")
    open(stamp, "w").write(digest.hexdigest())
    say(f"build of {build_dir} took {seconds:.1f} s")
    return seconds


def run_name(plusargs):
    names = re.findall(r"\+(?:test|then|next)=(\S+)", plusargs)
    return ",".join(names) if names else plusargs.strip().lstrip("+").replace(" ", ",")


def judge(log):
    lines = open(log, errors="replace").read().splitlines()
    verdicts = [line.strip() for line in lines if line.startswith("BENCH ")]
    if not verdicts or verdicts[-1] != "BENCH PASS":
        return False
    for line in lines:
        if line.startswith("BENCH FAIL") or "%Error" in line or "%Fatal" in line or "Assertion failed" in line:
            return False
    return True


def bench_run(command, log, seconds):
    """One run: pass, fail or timeout, and its seconds."""
    start = time.time()
    with open(log, "w") as channel:
        channel.write(shlex.join(command) + "\n\n")
        channel.flush()
        process = subprocess.Popen(command, stdout=channel, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            status = process.wait(timeout=seconds)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return "timeout", time.time() - start
    elapsed = time.time() - start
    if status == 0 and judge(log):
        return "pass", elapsed
    return "fail", elapsed


# ------------------------------------------------------------------------------
# Explained survivors
# ------------------------------------------------------------------------------

def read_survivors(path):
    listed = {}
    if not path:
        return listed
    if not os.path.isfile(path):
        sys.exit(f"gate-mutants: {path} is missing")
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        words = line.split(None, 2)
        if len(words) < 3:
            sys.exit(f"gate-mutants: {path}:{number}: give the instance, the kind and the reason")
        instance, kind, reason = words
        if kind not in [name for name, _, _ in KINDS]:
            sys.exit(f"gate-mutants: {path}:{number}: no mutant kind {kind}")
        if (instance, kind) in listed:
            sys.exit(f"gate-mutants: {path}:{number}: {instance} {kind} is listed twice")
        listed[(instance, kind)] = reason
    return listed


# ------------------------------------------------------------------------------
# Campaign
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Clock gate mutants against the bench")
    parser.add_argument("--design", required=True, help="design description with its bench")
    parser.add_argument("--rtl", required=True, help="folder of the RTL whose gates are mutated")
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--models", default="", help="simulation models, separated by spaces")
    parser.add_argument("--survivors", help="explained survivors: instance, kind and reason a line")
    parser.add_argument("--except", dest="skipped", action="append", default=[],
                        help="RTL file whose gates are not functional")
    parser.add_argument("--jobs", type=int, default=3, help="mutants run side by side")
    parser.add_argument("--seconds", type=float, help="time limit of one run (default: the bench's)")
    parser.add_argument("--mutants", help="numbers of the mutants to run, separated by commas")
    parser.add_argument("--golden", help="RTL of the release whose ports the survivors are compared with")
    parser.add_argument("--compare", help="bench file bound into the design that compares its ports with golden_*")
    arguments = parser.parse_args()
    if bool(arguments.golden) != bool(arguments.compare):
        sys.exit("gate-mutants: give --golden and --compare together")

    begin = time.time()
    design = json.load(open(arguments.design))
    limit = arguments.seconds or float(design["bench"].get("seconds", 60))
    clocks = design.get("clocks", [])
    period = [f"+period_ns={clocks[0]['period_ns']:g}"] if clocks else []
    listed = read_survivors(arguments.survivors)
    os.makedirs(arguments.out, exist_ok=True)
    logs = os.path.join(arguments.out, "logs")
    if os.path.isdir(logs):
        shutil.rmtree(logs)
    os.makedirs(logs)

    # The bench's data is copied, so that sources made again during the
    # campaign cannot reach its runs.
    runs = list(design["bench"]["plusargs"])
    for index, folder in enumerate(design["bench"].get("data", [])):
        copy = os.path.join(arguments.out, "data", f"{index}.{os.path.basename(os.path.normpath(folder))}")
        if os.path.isdir(copy):
            shutil.rmtree(copy)
        shutil.copytree(folder, copy)
        runs = [plusargs.replace(folder, copy) for plusargs in runs]

    # Gates and the mutated copy
    sources, modules, gates = find_gates(arguments.rtl, set(arguments.skipped))
    out_rtl = os.path.join(arguments.out, "rtl")
    missing, difference = mutate(arguments.rtl, out_rtl, sources, modules, gates)
    open(os.path.join(arguments.out, "mutation.diff"), "w").write(difference)

    # One build of the bench, and one with the port comparison bound in
    build_dir = os.path.join(arguments.out, "build")
    build_seconds = build(design, arguments.rtl, out_rtl, arguments.models.split(), build_dir)
    command = template("GATE_MUTANT_RUN", {"DIR": os.path.abspath(build_dir), "TOP": design["bench"]["top"]})
    commands = {"bench": command}
    if arguments.golden:
        golden = golden_copy(arguments.golden, os.path.join(arguments.out, "golden"), design)
        compare_dir = os.path.join(arguments.out, "build_compare")
        build_seconds += build(design, arguments.rtl, out_rtl, arguments.models.split(), compare_dir,
                               golden + [arguments.compare])
        commands["compare"] = template("GATE_MUTANT_RUN", {"DIR": os.path.abspath(compare_dir),
                                                           "TOP": design["bench"]["top"]})

    # Elaborated copies of each gate
    copies = {}
    if gates:
        log = os.path.join(logs, "list.log")
        bench_run(command + shlex.split(runs[0]) + period + ["+gate_mutant_list"], log, limit)
        prefix = design_prefix(design)
        for line in open(log, errors="replace"):
            match = re.match(r"GATE MUTANT (\d+) (\d+) (\S+)$", line.strip())
            if match:
                path = match.group(3)
                path = path[len(prefix):] if path.startswith(prefix) else path
                copies.setdefault((int(match.group(1)), int(match.group(2))), []).append(path)
    by_number = {gate["number"]: gate for gate in gates}
    mutated = {number for number, _ in copies}
    skipped = {gate["number"] for gate, _ in missing}
    missing += [(gate, "no copy of it was elaborated") for gate in gates
                if gate["number"] not in mutated | skipped]

    mutants = []
    for (number, key), paths in sorted(copies.items()):
        gate = by_number[number]
        for index, (kind, _, _) in enumerate(KINDS):
            mutants.append({"number": len(mutants) + 1, "instance": fold(paths), "module": gate["module"],
                            "kind": kind, "plusargs": f"+gate_mutant={3 * (number - 1) + index + 1} +gate_copy={key}",
                            "source": f"{os.path.basename(gate['path'])}:{gate['line']}"})
    say(f"{len(gates)} functional gates in {arguments.rtl}, {len(copies)} in the design, {len(mutants)} mutants")
    for gate, reason in missing:
        say(f"FAIL {gate['local']} ({os.path.basename(gate['path'])}:{gate['line']}) has no mutant: {reason}")
    if arguments.mutants:
        chosen = {int(number) for number in arguments.mutants.split(",")}
        mutants = [mutant for mutant in mutants if mutant["number"] in chosen]

    def one_run(bench, index, plusargs, mutant):
        name = run_name(plusargs)
        tag = f"m{mutant['number']}" if mutant else "base"
        where = "" if bench == "bench" else f".{bench}"
        log = os.path.join(logs, f"{tag}{where}.{index + 1:02d}.{name}.log")
        extra = shlex.split(mutant["plusargs"]) if mutant else []
        verdict, seconds = bench_run(commands[bench] + shlex.split(plusargs) + period + extra, log, limit)
        return name, verdict, seconds, log

    # Runs without mutants
    start = time.time()
    items = [(bench, index, plusargs) for bench in commands for index, plusargs in enumerate(runs)]
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        base = list(pool.map(lambda item: (item[0],) + one_run(*item, None), items))
    base_seconds = time.time() - start
    for bench, name, verdict, seconds, log in base:
        say(f"no mutant, {bench}: {name} {verdict} in {seconds:.1f} s")
    base_failed = [entry for entry in base if entry[2] != "pass"]

    # Mutants, each stopped at its first failing run: the bench's runs, then
    # for a survivor the same runs with the ports compared
    def campaign(mutant):
        total = 0.0
        for bench in commands:
            for index, plusargs in enumerate(runs):
                name, verdict, seconds, log = one_run(bench, index, plusargs, mutant)
                total += seconds
                if verdict == "fail":
                    lines = open(log, errors="replace").read().splitlines()
                    hung = any(line.startswith("ERROR") and "watchdog:" in line for line in lines)
                    return dict(mutant, verdict="caught", bench=bench, run=name, seconds=total,
                                note="watchdog" if hung else "-")
                if verdict == "timeout":
                    return dict(mutant, verdict="timeout", bench=bench, run=name, seconds=total,
                                note=f"over {limit:g} s")
        return dict(mutant, verdict="survivor", bench="-", run="-", seconds=total, note="-")

    results = []
    start = time.time()
    if not base_failed:
        with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
            for count, result in enumerate(pool.map(campaign, mutants), 1):
                results.append(result)
                where = f" {'in' if result['verdict'] == 'timeout' else 'by'} {result['run']}"
                if result["bench"] == "compare":
                    where += " with the ports compared"
                say(f"{count}/{len(mutants)} mutant {result['number']} {result['instance']} {result['kind']}: "
                    f"{result['verdict']}{where if result['run'] != '-' else ''} ({result['seconds']:.1f} s)")
    mutant_seconds = time.time() - start

    # Survivors against the list
    found = {(result["instance"], result["kind"]): result for result in results}
    unlisted = [result for result in results if result["verdict"] == "survivor"
                and (result["instance"], result["kind"]) not in listed]
    stale = []
    if not base_failed and not arguments.mutants:
        for key, reason in listed.items():
            result = found.get(key)
            if result is None:
                stale.append((key, "names no mutant"))
            elif result["verdict"] != "survivor":
                preposition = "in" if result["verdict"] == "timeout" else "by"
                stale.append((key, f"is {result['verdict']} {preposition} {result['run']}"))

    # Table
    table = os.path.join(arguments.out, "mutants.tsv")
    with open(table, "w") as channel:
        channel.write("mutant\tinstance\tmodule\tkind\tverdict\tbench\trun\tseconds\tnote\tplusargs\tsource\n")
        for result in results:
            channel.write(f"{result['number']}\t{result['instance']}\t{result['module']}\t{result['kind']}\t"
                          f"{result['verdict']}\t{result['bench']}\t{result['run']}\t{result['seconds']:.1f}\t"
                          f"{result['note']}\t{result['plusargs']}\t{result['source']}\n")

    # Report
    failed = bool(base_failed or missing or unlisted or stale or not gates)
    lines = [
        "Clock gate mutants",
        "",
        f"Design        {arguments.design} (top {design['top']}, bench {design['bench']['top']})",
        f"RTL           {arguments.rtl}, gates in {', '.join(arguments.skipped) or 'no file'} left out",
        f"Gates         {len(gates)} in the RTL, {len(copies)} in the design, {len(missing)} without mutants",
        f"Runs          {len(runs)} a mutant at most, {limit:g} s limit a run, {arguments.jobs} mutants side by side",
        f"Compared with {arguments.golden or 'nothing'}{f' by {arguments.compare}' if arguments.compare else ''}",
        f"Build         {build_seconds:.1f} s",
        f"No mutant     {len(base) - len(base_failed)} of {len(base)} runs pass, {base_seconds:.1f} s",
        f"Mutants       {len(results)} run, {mutant_seconds:.1f} s",
        f"Total         {time.time() - begin:.1f} s",
        "",
        f"{'Kind':<15} {'Mutants':>8} {'Caught':>8} {'Timeout':>8} {'Compared':>9} {'Survived':>9} {'Listed':>7}",
    ]
    for kind, _, _ in KINDS:
        chosen = [result for result in results if result["kind"] == kind]
        caught = sum(result["verdict"] == "caught" and result["bench"] == "bench" for result in chosen)
        timeout = sum(result["verdict"] == "timeout" and result["bench"] == "bench" for result in chosen)
        compared = sum(result["bench"] == "compare" for result in chosen)
        survived = [result for result in chosen if result["verdict"] == "survivor"]
        explained = sum((result["instance"], kind) in listed for result in survived)
        lines.append(f"{kind:<15} {len(chosen):>8} {caught:>8} {timeout:>8} {compared:>9} {len(survived):>9} "
                     f"{explained:>7}")
    catchers = {}
    for result in results:
        if result["verdict"] != "survivor":
            key = (result["bench"], result["run"])
            catchers[key] = catchers.get(key, 0) + 1
    if catchers:
        lines += ["", "Mutants caught or timed out by each run:", f"  {'Run':<28} {'Bench':>6} {'Compared':>9}"]
        for plusargs in runs:
            name = run_name(plusargs)
            lines.append(f"  {name:<28} {catchers.get(('bench', name), 0):>6} {catchers.get(('compare', name), 0):>9}")
    missed = [result for result in results if result["bench"] == "compare"]
    if missed:
        lines += ["", "Missed by the bench, caught with the ports compared:"]
        for result in missed:
            lines.append(f"  {result['number']:>4} {result['instance']} {result['kind']} in {result['run']}")
    timeouts = [result for result in results if result["verdict"] == "timeout"]
    if timeouts:
        lines += ["", "Time-outs, counted as caught:"]
        for result in timeouts:
            lines.append(f"  {result['number']:>4} {result['instance']} {result['kind']} in {result['run']}")
    survivors = [result for result in results if result["verdict"] == "survivor"]
    if survivors:
        lines += ["", "Survivors:"]
        for result in survivors:
            reason = listed.get((result["instance"], result["kind"]), "NOT LISTED")
            lines.append(f"  {result['number']:>4} {result['instance']} {result['kind']}: {reason}")
    problems = []
    if not gates:
        problems.append(f"no functional clock gate in {arguments.rtl}")
    for bench, name, verdict, seconds, log in base_failed:
        problems.append(f"run {name} of the {bench} without a mutant: {verdict} ({log})")
    for gate, reason in missing:
        problems.append(f"gate {gate['local']} has no mutant: {reason}")
    for result in unlisted:
        problems.append(f"survivor {result['instance']} {result['kind']} is not in {arguments.survivors or 'a list'}")
    for (instance, kind), state in stale:
        problems.append(f"listed survivor {instance} {kind} {state}")
    if problems:
        lines += ["", "Failures:"] + [f"  {problem}" for problem in problems]
    lines += ["", f"Verdict: {'FAIL' if failed else 'PASS'}"]
    report = os.path.join(arguments.out, "report.txt")
    open(report, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))
    say(f"report {report}, table {table}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
