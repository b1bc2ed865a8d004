#!/usr/bin/env python3
# ==============================================================================
# power_gating.py
# Clock gating estimate of each register group
# ==============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

VOLTAGE = 1.2
FREQUENCY = {"clk": 125e6, "core_clk": 125e6, "reg_clk": 20e6}
GATE_CELL = "sg13g2_slgcp_1"
LOAD_LIMIT = 0.5
MIN_BITS = 4
GROUP_FLOPS = 32


class InputError(Exception):
    pass


def read_lines(path):
    if not path.is_file():
        raise InputError(f"{path} is missing")
    return path.read_text().splitlines()


# ------------------------------------------------------------------------------
# Library
# ------------------------------------------------------------------------------

def clock_pin(lib_text, cell):
    """CLK capacitance (pF) and mean internal energy of a clock cycle (pJ)."""
    start = lib_text.find(f"cell ({cell})")
    if start < 0:
        raise InputError(f"{cell} is not in the library")
    end = lib_text.find("\n  cell (", start + 1)
    body = lib_text[start:end]
    pin = body.find("pin (CLK)")
    if pin < 0:
        raise InputError(f"{cell} has no CLK pin")
    capacitance = re.search(r"capacitance : ([0-9.e-]+);", body[pin:])
    if not capacitance:
        raise InputError(f"{cell}: no CLK capacitance")
    energies = []
    for group in re.finditer(r"internal_power \(\) \{(.*?)\n      \}", body[pin:], re.S):
        text = group.group(1)
        if "when" in text:
            continue
        values = re.findall(r"(rise|fall)_power \(\S+\) \{.*?values \( \\\s*\"([^\"]+)\"", text, re.S)
        if len(values) != 2:
            raise InputError(f"{cell}: CLK power table not read")
        energies.append(sum(float(row.split(",")[1]) for _, row in values))
        break
    if not energies:
        raise InputError(f"{cell}: CLK has no table without a condition")
    return float(capacitance.group(1)), energies[0]


# ------------------------------------------------------------------------------
# Groups, flops and counts
# ------------------------------------------------------------------------------

def read_record(path):
    """Register bit of the source -> flop instance."""
    flops = {}
    for number, line in enumerate(read_lines(path), 1):
        if line.startswith("#") or line.startswith("source\t") or not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 6:
            raise InputError(f"{path}:{number}: unparsed line")
        if fields[1] == "kept":
            flops[fields[0]] = fields[2]
    return flops


def read_clock_pins(path):
    """Flop instance -> (cell, clock pin power in W)."""
    pins = {}
    for number, line in enumerate(read_lines(path), 1):
        if line.startswith("#") or line.startswith("instance\t"):
            continue
        fields = line.split("\t")
        if len(fields) != 6:
            raise InputError(f"{path}:{number}: unparsed line")
        pins[fields[0]] = (fields[1], float(fields[5]))
    return pins


def read_counts(path, probe):
    edges = {}
    loads = {}
    for number, line in enumerate(read_lines(path), 1):
        fields = line.split()
        if len(fields) >= 3 and fields[2] != probe:
            continue
        if fields[:1] == ["clock"] and len(fields) == 5:
            edges[fields[3]] = int(fields[4])
        elif fields[:1] == ["group"] and len(fields) == 9:
            loads[int(fields[3])] = (int(fields[4]), int(fields[5]))
        elif fields[:1] not in (["clock"], ["group"], ["sram"], ["phase"]):
            raise InputError(f"{path}:{number}: unparsed line")
    if not loads:
        raise InputError(f"{path}: no group of {probe}")
    return edges, loads


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--groups", type=Path, required=True)
    parser.add_argument("--record", type=Path, required=True)
    parser.add_argument("--clock-pins", type=Path, required=True)
    parser.add_argument("--counts", type=Path, required=True)
    parser.add_argument("--probe", required=True)
    parser.add_argument("--lib", type=Path, required=True)
    parser.add_argument("--clocks", default="clk,core_clk",
                        help="clocks of the core domain, the only ones gated")
    parser.add_argument("--moved", action="append", default=[],
                        help="SYNTHESIZED=FINAL, a flop that a metal fix made from a spare")
    args = parser.parse_args()

    try:
        if not args.groups.is_file():
            raise InputError(f"{args.groups} is missing")
        groups = json.loads(args.groups.read_text())["groups"]
        record = read_record(args.record)
        moved = dict(item.split("=", 1) for item in args.moved)
        record = {bit: moved.get(flop, flop) for bit, flop in record.items()}
        clock_pins = read_clock_pins(args.clock_pins)
        _, loads = read_counts(args.counts, args.probe)
        lib_text = "\n".join(read_lines(args.lib))
        gate_capacitance, gate_energy = clock_pin(lib_text, GATE_CELL)

        rows = []
        capacitance_of = {}
        for group in groups:
            if group["id"] not in loads:
                raise InputError(f"group {group['id']} has no count")
            edges, loaded = loads[group["id"]]
            share = loaded / edges
            frequency = FREQUENCY[group["clock"]]
            internal = 0.0
            pin_switching = 0.0
            flops = 0
            for bit in group["bits"]:
                flop = record.get(bit)
                if flop is None:
                    continue
                if flop not in clock_pins:
                    raise InputError(f"{flop} ({bit}) is not in {args.clock_pins}")
                cell, power = clock_pins[flop]
                if cell not in capacitance_of:
                    capacitance_of[cell] = clock_pin(lib_text, cell)[0]
                internal += power
                pin_switching += capacitance_of[cell] * 1e-12 * VOLTAGE ** 2 * frequency
                flops += 1
            # One gate for each 32 flops of a large group
            gates = max(1, -(-flops // GROUP_FLOPS))
            gate = (gate_energy * 1e-12 + gate_capacitance * 1e-12 * VOLTAGE ** 2) * frequency
            saving = (internal + pin_switching) * (1 - share) - gate * gates
            rows.append((group, flops, share, internal, pin_switching, gate, saving))

        clocks = args.clocks.split(",")
        candidates = [row for row in rows if row[2] < LOAD_LIMIT and row[1] >= MIN_BITS and row[6] > 0
                      and row[0]["clock"] in clocks]
        others = [row for row in rows if row[2] < LOAD_LIMIT and row[1] >= MIN_BITS and row[0]["clock"] not in clocks]
        candidates.sort(key=lambda row: -row[6])
        print(f"{args.level}: clock gate {GATE_CELL}, {gate_energy:.4f} pJ and {gate_capacitance * 1e3:.2f} fF "
              f"on its clock pin, {gate * 1e6:.2f} uW a gate at 125 MHz")
        header = ("Unit", "Group", "Flops", "Loads (%)", "Clock pins (uW)", "Pin load (uW)", "Saving (uW)")
        widths = [max(len(header[0]), *(len(row[0]["unit"]) for row in candidates)), 5, 5, 9, 15, 13, 11]
        rule = " ".join("=" * width for width in widths)
        print(rule)
        print(" ".join(text.ljust(width) for text, width in zip(header, widths)))
        print(rule)
        total = [0, 0.0, 0.0, 0.0]
        for group, flops, share, internal, pin_switching, gate, saving in candidates:
            print(" ".join([group["unit"].ljust(widths[0]), str(group["id"]).rjust(5), str(flops).rjust(5),
                            f"{share * 100:9.2f}", f"{internal * 1e6:15.1f}", f"{pin_switching * 1e6:13.1f}",
                            f"{saving * 1e6:11.1f}"]))
            total[0] += flops
            total[1] += internal
            total[2] += pin_switching
            total[3] += saving
        print(" ".join(["Total".ljust(widths[0]), str(len(candidates)).rjust(5), str(total[0]).rjust(5), " " * 9,
                        f"{total[1] * 1e6:15.1f}", f"{total[2] * 1e6:13.1f}", f"{total[3] * 1e6:11.1f}"]))
        print(rule)
        all_flops = sum(row[1] for row in rows)
        print(f"{args.level}: {len(candidates)} groups of {len(rows)} load in under {LOAD_LIMIT:.0%} of their "
              f"edges, {total[0]} of {all_flops} flops, saving {total[3] * 1e3:.3f} mW")
        for group, flops, share, *_ in others:
            print(f"{args.level}: group {group['id']} of {group['unit']} ({flops} flops, {share:.2%}) is on "
                  f"{group['clock']}, outside the core clock domain, and is not gated")
    except (InputError, KeyError, ValueError, json.JSONDecodeError) as error:
        print(f"power gating: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
