#!/usr/bin/env python3
# ==============================================================================
# eco3_table.py
# Spares, distances and slack of the fix
# ==============================================================================

"""'pins' lists the pins whose slack the record gives: every pin of each used
spare and each existing pin or net that the fix plan names. 'table' prints
the spares with their cluster, place, farthest connection against their
reach, and slack, and the existing pins with slack before and after."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

OUTPUTS = {"Y", "X", "Q", "L_LO", "L_HI"}


def read_plan(path):
    rows = []
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#") or line.startswith("instance\t"):
            continue
        fields = line.split("\t")
        if len(fields) != 3:
            sys.exit(f"eco3_table: plan line not read: {line!r}")
        rows.append(fields)
    return rows


def read_netlist(path):
    """Master and pin to net of every instance, and the driver of each net."""
    text = Path(path).read_text()
    instances = {}
    drivers = {}
    loads = {}
    for match in re.finditer(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", text, re.S | re.M):
        name = match.group(2).strip().lstrip("\\")
        pins = {pin: re.sub(r"\s+", "", net).lstrip("\\")
                for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)", match.group(3))}
        instances[name] = (match.group(1), pins)
        for pin, net in pins.items():
            if not net:
                continue
            if pin in OUTPUTS:
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    if not instances:
        sys.exit(f"eco3_table: no instance in {path}")
    return instances, drivers, loads


def read_places(path):
    places = {}
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if match:
                places[match.group(1).replace("\\", "")] = (int(match.group(3)) / 1000, int(match.group(4)) / 1000)
    return places


def read_slack(path):
    table = {}
    for line in Path(path).read_text().splitlines()[1:]:
        pin, setup, hold = line.split("\t")
        table[pin] = (setup, hold)
    return table


def reach_table():
    script = Path(__file__).resolve().parent.parent / "flow" / "common" / "spare_reach.py"
    result = subprocess.run([sys.executable, str(script), "--table"], capture_output=True, text=True)
    reach = {}
    for line in result.stdout.splitlines():
        master, value = line.split("\t")
        reach[master] = float(value)
    if not reach:
        sys.exit(f"eco3_table: no reach from spare_reach.py ({result.stderr.strip()})")
    return reach


def fix_pins(rows, instances, drivers):
    spares = sorted({inst for inst, pin, net in rows if inst.startswith("spare_")})
    pins = []
    for spare in spares:
        pins += [f"{spare}/{pin}" for pin in instances[spare][1]]
    for inst, pin, net in rows:
        if inst != "-" and not inst.startswith("spare_") and net != "-":
            pins.append(f"{inst}/{pin}")
    for inst, pin, net in rows:
        if net != "-" and not net.startswith("eco3_") and net in drivers and not drivers[net][0].startswith("spare_"):
            pins.append("/".join(drivers[net]))
    return spares, list(dict.fromkeys(pins))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("command", choices=["pins", "table"])
    parser.add_argument("--plan", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--out")
    parser.add_argument("--before-slow")
    parser.add_argument("--before-fast")
    parser.add_argument("--after-slow")
    parser.add_argument("--after-fast")
    args = parser.parse_args()

    rows = read_plan(args.plan)
    instances, drivers, loads = read_netlist(args.netlist)
    spares, pins = fix_pins(rows, instances, drivers)
    if args.command == "pins":
        Path(args.out).write_text("\n".join(pins) + "\n")
        print(f"eco3_table: {len(pins)} pins of {len(spares)} spares and the existing cells of the plan")
        return

    places = read_places(args.def_file)
    reach = reach_table()
    slow, fast = read_slack(args.after_slow), read_slack(args.after_fast)
    slow0, fast0 = read_slack(args.before_slow), read_slack(args.before_fast)

    # A connection is the wire from a net's driver to one of its loads. Each
    # is judged at the reach of the spare that drives it, or of the spare
    # that it loads where an existing cell drives it.
    print("Spare cell                 Cluster Master            x (um)    y (um) Farthest  Reach  Setup  Hold")
    worst_share = 0.0
    for spare in spares:
        master, pins_of = instances[spare]
        x, y = places[spare]
        farthest = 0.0
        for pin, net in pins_of.items():
            if pin in OUTPUTS:
                others = [(other, reach[master]) for other, _ in loads.get(net, [])]
            elif net in drivers:
                driver = drivers[net][0]
                others = [(driver, reach.get(instances[driver][0], reach[master]) if driver.startswith("spare_")
                           else reach[master])]
            else:
                others = []
            for other, limit in others:
                if other != spare and other in places and not net.startswith("spare_"):
                    ox, oy = places[other]
                    distance = abs(ox - x) + abs(oy - y)
                    farthest = max(farthest, distance)
                    worst_share = max(worst_share, distance / limit)
        output = next(pin for pin in pins_of if pin in OUTPUTS)
        setup = slow.get(f"{spare}/{output}", ("-", "-"))[0]
        hold = fast.get(f"{spare}/{output}", ("-", "-"))[1]
        print(f"{spare:26} {spare.split('_')[1]:7} {master:17} {x:8.2f} {y:9.2f} {farthest:8.1f} {reach[master]:6.0f} "
              f"{setup:>6} {hold:>5}")
    print(f"Longest connection: {100 * worst_share:.0f}% of its reach")
    print()
    print("Existing pin                                   Setup before  after  Hold before  after")
    for pin in pins:
        if pin.split("/")[0].startswith("spare_"):
            continue
        before_setup, before_hold = slow0.get(pin, ("-", "-"))[0], fast0.get(pin, ("-", "-"))[1]
        after_setup, after_hold = slow.get(pin, ("-", "-"))[0], fast.get(pin, ("-", "-"))[1]
        print(f"{pin:46} {before_setup:>12} {after_setup:>6} {before_hold:>11} {after_hold:>6}")


if __name__ == "__main__":
    main()
