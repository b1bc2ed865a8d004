#!/usr/bin/env python3
# ==============================================================================
# eco_cut.py
# Netlist proof of an ECO outside its fix
# ==============================================================================

import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

INSTANCE = re.compile(r"^ (\w+) (\\\S+ |\S+) \((.*?)\);\n", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
SPARE = "spare_"
TIE = "1'b0"

# The proof runs under its own budget of an hour, so this only catches a
# checker that hangs.
TIMEOUT = 2 * 3600

# Exit codes as the proof's: equal, different, no proof
EQUAL, DIFFERENT, NO_PROOF = 0, 1, 2


def stop(message):
    print(f"eco cut: {message}")
    print("eco cut: no proof")
    sys.exit(NO_PROOF)


def net_name(text):
    return text.strip().lstrip("\\")


# ------------------------------------------------------------------------------
# Cell library
# ------------------------------------------------------------------------------

def read_liberty(path):
    if not path.exists():
        stop(f"{path} is missing")
    cells = {}
    cell = pin = None
    for line in path.read_text().splitlines():
        match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            cell = cells.setdefault(match.group(1), {"pins": {}, "register": False})
            pin = None
            continue
        if cell is None:
            continue
        if re.match(r"\s*(ff|latch|ff_bank|latch_bank)\s*\(", line):
            cell["register"] = True
        match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
        if match and pin:
            cell["pins"][pin] = match.group(1)
            pin = None
    if not cells:
        stop(f"{path} holds no cell")
    return cells


# ------------------------------------------------------------------------------
# Netlists and plan
# ------------------------------------------------------------------------------

class Netlist:
    def __init__(self, path):
        if not path.exists():
            stop(f"{path} is missing")
        self.path = path
        self.text = path.read_text()
        if len(re.findall(r"^module ", self.text, re.M)) != 1:
            stop(f"{path} does not hold exactly one module")
        self.cells = {}
        for match in INSTANCE.finditer(self.text):
            pins = {pin: net for pin, net in PIN.findall(match.group(3))}
            self.cells[net_name(match.group(2))] = (match.group(1), pins, match)
        if not self.cells:
            stop(f"{path} holds no instance")

    def cut(self, pins, library, out):
        # Inputs are tied low. An output is left open and the net it drove is
        # tied low, so that no reader of that net sees a floating input.
        edits = []
        assigns = []
        for instance in sorted({instance for instance, pin in pins}):
            master, connections, match = self.cells[instance]
            body = match.group(3)
            for pin in sorted(pin for name, pin in pins if name == instance):
                output = library[master]["pins"][pin] == "output"
                tied = "" if output else TIE
                if pin in connections:
                    if output and connections[pin].strip():
                        assigns.append(f" assign {connections[pin]} = {TIE};\n")
                    body = re.sub(rf"\.{pin}\([^()]*\)", f".{pin}({tied})", body, count=1)
                elif not output:
                    body = body + (",\n    " if body.strip() else "") + f".{pin}({TIE})"
            edits.append((match.start(3), match.end(3), body))
        text = self.text
        for start, end, body in sorted(edits, reverse=True):
            text = text[:start] + body + text[end:]
        end = text.rfind("endmodule")
        out.write_text(text[:end] + "".join(assigns) + text[end:])
        return len(assigns)


def read_plan(path):
    if not path.exists():
        stop(f"{path} is missing")
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#") or line.startswith("instance\t"):
            continue
        fields = line.split("\t")
        if len(fields) != 3 or not all(field.strip() for field in fields):
            stop(f"{path}:{number}: unparsed line {line!r}")
        rows.append(tuple(fields))
    if not rows:
        stop(f"{path} holds no row")
    return rows


# ------------------------------------------------------------------------------
# Fix boundary
# ------------------------------------------------------------------------------

def boundary(rows, golden, candidate, library, plan_path):
    pins = []
    kept = []
    for instance, pin, net in rows:
        if instance == "-":
            continue
        if instance not in candidate.cells:
            stop(f"{plan_path}: {instance} is not in {candidate.path}")
        master, connections, match = candidate.cells[instance]
        if master not in library:
            stop(f"no Liberty cell {master} of {instance}")
        if pin not in library[master]["pins"]:
            stop(f"{plan_path}: {master} has no pin {pin} ({instance})")

        # The candidate must carry the plan, or the boundary would be wrong.
        found = net_name(connections.get(pin, ""))
        if found != ("" if net == "-" else net):
            stop(f"{candidate.path}: {instance} {pin} is on {found or 'no net'}, the plan gives {net}")

        if instance.startswith(SPARE):
            if library[master]["register"]:
                pins += [(instance, name) for name in library[master]["pins"]]
        elif library[master]["register"]:
            pins.append((instance, pin))
        else:
            kept.append((instance, pin, master))
    pins = sorted(set(pins))

    # The same pins are cut in both copies.
    for instance in sorted({instance for instance, pin in pins}):
        if instance not in golden.cells:
            stop(f"{instance} of the fix boundary is not in {golden.path}")
        if golden.cells[instance][0] != candidate.cells[instance][0]:
            stop(f"{instance} is {golden.cells[instance][0]} in {golden.path} "
                 f"and {candidate.cells[instance][0]} in {candidate.path}")
    return pins, kept


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Proof of an ECO netlist against its start outside the fix")
    parser.add_argument("level", choices=["fbc_part", "fbc_top"])
    parser.add_argument("plan", help="fix plan, rows of instance, pin and net")
    parser.add_argument("golden", help="netlist before the ECO")
    parser.add_argument("candidate", help="netlist after the ECO")
    parser.add_argument("work_dir")
    parser.add_argument("--prove", required=True, help="netlist proof command, given LEVEL GOLDEN CANDIDATE WORK_DIR")
    parser.add_argument("--part", help="partition netlist whose ports box the partitions of the top")
    options = parser.parse_args()

    sys.excepthook = lambda kind, value, trace: stop(f"crashed ({kind.__name__}: {value})")
    if options.level == "fbc_top" and not options.part:
        stop("the top needs --part")
    if options.part and not Path(options.part).exists():
        stop(f"{options.part} is missing")

    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
    library = read_liberty(kit / "sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
    rows = read_plan(Path(options.plan))
    golden = Netlist(Path(options.golden))
    candidate = Netlist(Path(options.candidate))
    if golden.path.resolve() == candidate.path.resolve():
        stop("the golden and the candidate are the same file")

    pins, kept = boundary(rows, golden, candidate, library, options.plan)
    if not pins:
        stop(f"{options.plan} reconnects no register pin")

    # Cut copies
    print(f"eco cut: {options.level}, {len(pins)} pins of the fix boundary from {options.plan}, tied to {TIE}:")
    for instance, pin in pins:
        before = net_name(golden.cells[instance][1].get(pin, "")) or "open"
        after = net_name(candidate.cells[instance][1].get(pin, "")) or "open"
        role = "spare register" if instance.startswith(SPARE) else "register"
        print(f"eco cut:   {instance:<40} {pin:<8} {role:<15} {before} -> {after}")
    for instance, pin, master in kept:
        print(f"eco cut: kept in the proof, not a register pin: {instance} {pin} ({master})")

    work = Path(options.work_dir)
    work.mkdir(parents=True, exist_ok=True)
    golden_cut = work / "golden_cut.v"
    candidate_cut = work / "candidate_cut.v"
    ties = golden.cut(pins, library, golden_cut), candidate.cut(pins, library, candidate_cut)
    print(f"eco cut: wrote {golden_cut} and {candidate_cut}, nets of cut outputs tied low: "
          f"{ties[0]} and {ties[1]}")

    # Proof
    command = f"{options.prove} {options.level} " + " ".join(
        shlex.quote(str(path)) for path in (golden_cut, candidate_cut, work / "proof"))
    environment = dict(os.environ)
    if options.part:
        environment["EQUIV_PART_NETLIST"] = options.part
    print(f"eco cut: {command}")
    start = time.monotonic()
    try:
        result = subprocess.run(command, shell=True, env=environment, capture_output=True, text=True,
                                timeout=TIMEOUT)
    except subprocess.TimeoutExpired:
        stop(f"the proof ran out of its {TIMEOUT} s")
    seconds = time.monotonic() - start
    sys.stdout.write(result.stdout + result.stderr)

    # An exit code alone is not taken as a verdict, since a command that
    # cannot start exits 1 as well.
    verdicts = re.findall(rf"^equiv_netlists: {options.level}, (equal|different) ", result.stdout, re.M)
    if result.returncode == EQUAL and verdicts == ["equal"]:
        print(f"eco cut: {options.level}, equal outside the fix ({seconds:.0f} s)")
        return EQUAL
    if result.returncode == DIFFERENT and verdicts == ["different"]:
        print(f"eco cut: {options.level}, different outside the fix ({seconds:.0f} s)")
        return DIFFERENT
    print(f"eco cut: {options.level}, no proof (exit {result.returncode}, {seconds:.0f} s)")
    return NO_PROOF


if __name__ == "__main__":
    sys.exit(main())
