#!/usr/bin/env python3
# ==============================================================================
# sram_clock_check.py
# SRAM clock pins on ungated branches of the clock
# ==============================================================================
"""Trace every SRAM clock pin of a DEF back to its clock port.

The trace may pass buffers, inverters and the clock gates that --test-gates
names (the stagger group gates of the test clock controller). It fails on any
other clock gate, on any other cell, on a pin without a net and on a net
without a driver.
"""

import argparse
import fnmatch
import re
import sys

# Clock path cells: input and output pin of each kind
PATH_CELLS = [
    ("sg13g2_buf_*", "A", "X", "buffer"),
    ("sg13g2_inv_*", "A", "Y", "inverter"),
    ("sg13g2_*lgcp_*", "CLK", "GCLK", "gate"),
]


def read_def(path):
    text = open(path).read()
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit(f"sram-clock-check: {path} has no COMPONENTS section")
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M):
        components[match.group(1).replace("\\", "")] = match.group(2)
    nets = {}
    pin_net = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        sys.exit(f"sram-clock-check: {path} has no NETS section")
    for statement in section.group(1).split(";"):
        head = re.match(r"\s*-\s+(\S+)", statement)
        if not head:
            continue
        name = head.group(1).replace("\\", "")
        connections = statement.split("+")[0]
        pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)]
        nets[name] = pins
        for inst, pin in pins:
            pin_net[(inst, pin)] = name
    return components, nets, pin_net


def path_cell(master):
    for pattern, input_pin, output_pin, kind in PATH_CELLS:
        if fnmatch.fnmatch(master, pattern):
            return input_pin, output_pin, kind
    return None


def driver(net, pins, components):
    for inst, pin in pins:
        if inst == "PIN":
            return ("PIN", pin)
        cell = path_cell(components.get(inst, ""))
        if cell and pin == cell[1]:
            return (inst, pin)
    # Any other cell's output: the first pin that is not an input of a path cell
    for inst, pin in pins:
        cell = path_cell(components.get(inst, ""))
        if cell is None and not fnmatch.fnmatch(components.get(inst, ""), "RM_IHPSG13_*"):
            return (inst, pin)
    return None


def trace(inst, pin, components, nets, pin_net, test_gates):
    steps = []
    net = pin_net.get((inst, pin))
    if net is None:
        return False, f"{inst}/{pin} has no net", steps
    for _ in range(200):
        source = driver(net, nets[net], components)
        if source is None:
            return False, f"net {net} has no driver", steps
        if source[0] == "PIN":
            steps.append(f"port {source[1]}")
            return True, "", steps
        master = components[source[0]]
        cell = path_cell(master)
        if cell is None:
            return False, f"net {net} is driven by {source[0]} ({master}), not a clock path cell", steps
        input_pin, output_pin, kind = cell
        if kind == "gate" and not any(fnmatch.fnmatch(source[0], pattern) for pattern in test_gates):
            return False, f"reached through the functional clock gate {source[0]} ({master})", steps
        steps.append(f"{source[0]} ({master})")
        net = pin_net.get((source[0], input_pin))
        if net is None:
            return False, f"{source[0]}/{input_pin} has no net", steps
    return False, "no port within 200 cells", steps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--macro", default="RM_IHPSG13_*", help="masters of the SRAMs")
    parser.add_argument("--pins", default="A_CLK,A_BIST_CLK")
    parser.add_argument("--test-gates", default="", help="instance patterns of the gates the trace may pass")
    args = parser.parse_args()

    components, nets, pin_net = read_def(args.def_file)
    test_gates = [pattern for pattern in args.test_gates.split(",") if pattern]
    macros = sorted(name for name, master in components.items() if fnmatch.fnmatch(master, args.macro))
    if not macros:
        print(f"sram-clock-check: FAIL, no {args.macro} in {args.def_file}")
        return 1

    failed = 0
    for macro in macros:
        for pin in args.pins.split(","):
            passed, reason, steps = trace(macro, pin, components, nets, pin_net, test_gates)
            path = " <- ".join(steps)
            if passed:
                print(f"sram-clock-check: {macro}/{pin}: {len(steps) - 1} cells to the port: {path}")
            else:
                print(f"sram-clock-check: {macro}/{pin}: FAIL, {reason}; traced {path or 'nothing'}")
                failed += 1
    count = len(macros) * len(args.pins.split(","))
    if failed:
        print(f"sram-clock-check: FAIL, {failed} of {count} SRAM clock pins")
        return 1
    print(f"sram-clock-check: PASS, {count} SRAM clock pins reach the clock port through buffers and test gates alone")
    return 0


if __name__ == "__main__":
    sys.exit(main())
