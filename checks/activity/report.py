#!/usr/bin/env python3
# ==============================================================================
# report.py
# Activity tables of the workload run, with their count checks
# ==============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

RUN_LINE = re.compile(r"^run workload: ([0-9]+) cycles, ([0-9]+) resets, latency ([0-9]+)$")
FLOP = re.compile(r"^\s*(sg13g2_s?df[a-z0-9_]+)\s+\\?(\S+)")
UNIT_LINE = re.compile(r"^(\S+)\s+([0-9]+)\s+([0-9]+)\s+([0-9]+)\s+([0-9]+)\s+([0-9]+)\s+([0-9]+)$")
INDEXED = re.compile(r"^(.*)\[([0-9]+)\]$")

SRAM_KINDS = ["read", "write", "enable", "bist_read", "bist_write", "bist_enable", "idle", "unknown"]
PARTITIONS = ["u_part0", "u_part1", "u_part2", "u_part3"]


class ReportError(Exception):
    pass


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

def read_text(path):
    if not Path(path).is_file():
        raise ReportError(f"{path} is missing")
    return Path(path).read_text()


def read_groups(path):
    try:
        return json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise ReportError(f"{path}: {error}")


def read_counts(path):
    counts = {"clock": {}, "group": {}, "sram": {}}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split()
        where = f"{path}:{number}"
        try:
            if fields[0] == "clock" and len(fields) == 5:
                key = (fields[1], probe_owner(fields[2]), fields[3])
                value = int(fields[4])
            elif fields[0] == "group" and len(fields) == 9:
                key = (fields[1], probe_owner(fields[2]), int(fields[3]))
                value = dict(zip(["edges", "loads", "changes", "unknown", "violations"], map(int, fields[4:])))
            elif fields[0] == "sram" and len(fields) == 13:
                key = (fields[1], probe_owner(fields[2]), fields[3], fields[4])
                value = dict(zip(SRAM_KINDS, map(int, fields[5:])))
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise ReportError(f"{where}: unparsed line {line!r}")
        if key in counts[fields[0]]:
            raise ReportError(f"{where}: {fields[0]} {key} counted twice")
        counts[fields[0]][key] = value
    if not counts["group"]:
        raise ReportError(f"{path} holds no group")
    return counts


# The probe sits one level below the design instance it watches.
def probe_owner(path):
    if not path.endswith(".u_activity_probe"):
        raise ValueError
    return path[: -len(".u_activity_probe")]


def read_run(path):
    cycles = None
    passed = False
    for line in read_text(path).splitlines():
        match = RUN_LINE.match(line.strip())
        if match:
            cycles = int(match.group(1))
        if line.strip() == "BENCH PASS":
            passed = True
    if not passed:
        raise ReportError(f"{path}: the bench did not pass")
    if cycles is None:
        raise ReportError(f"{path}: no run line with the cycle count")
    return cycles


def read_record(path):
    record = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 6:
            raise ReportError(f"{path}:{number}: unparsed line {line!r}")
        record[fields[0]] = {"fate": fields[1], "instance": fields[2], "detail": fields[5]}
    return record


def read_units(path):
    units = {}
    lines = read_text(path).splitlines()
    if not lines or lines[0].split()[:3] != ["unit", "cells", "flops"]:
        raise ReportError(f"{path}: no unit table")
    for number, line in enumerate(lines[1:], 2):
        match = UNIT_LINE.match(line)
        if not match:
            raise ReportError(f"{path}:{number}: unparsed line {line!r}")
        units[match.group(1)] = int(match.group(3))
    return units


def read_flops(path):
    flops = {}
    for line in read_text(path).splitlines():
        match = FLOP.match(line)
        if match:
            flops[match.group(2)] = match.group(1)
    if not flops:
        raise ReportError(f"{path} holds no flip-flop")
    return flops


# Spare flip-flops whose clock pin an ECO took off its tie cell
def wired_spares(path):
    text = read_text(path)
    used = []
    for match in re.finditer(r"^\s*sg13g2_s?df[a-z0-9_]+\s+(spare_\S+)\s*\((.*?)\);", text, re.M | re.S):
        clock = re.search(r"\.CLK\(([^)]*)\)", match.group(2))
        if clock and not clock.group(1).strip().startswith("spare_"):
            used.append(match.group(1))
    return used


def read_seconds(path):
    text = read_text(path).strip()
    try:
        return float(text)
    except ValueError:
        raise ReportError(f"{path}: unparsed time {text!r}")


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def check_bits(level, groups, record, units, flops):
    mine = {}
    for group in groups["groups"]:
        for bit in group["bits"]:
            if bit in mine:
                raise ReportError(f"{level}: {bit} stands in two groups")
            mine[bit] = group
    unknown = sorted(set(mine) - set(record))
    if unknown:
        raise ReportError(f"{level}: {len(unknown)} register bits that synthesis does not record, such as {unknown[0]}")
    unprobed = sorted(bit for bit in set(record) - set(mine))
    kept_unprobed = [bit for bit in unprobed if record[bit]["fate"] != "removed"]
    if kept_unprobed:
        raise ReportError(f"{level}: {len(kept_unprobed)} kept register bits without a probe, such as {kept_unprobed[0]}")

    kept = {bit for bit, entry in record.items() if entry["fate"] == "kept"}
    other = {entry["fate"] for entry in record.values()} - {"kept", "removed"}
    if other:
        raise ReportError(f"{level}: register fates {sorted(other)} are not handled")
    instances = {record[bit]["instance"] for bit in kept}
    if instances != set(flops):
        extra = sorted(set(flops) - instances)
        missing = sorted(instances - set(flops))
        raise ReportError(f"{level}: the netlist's flip-flops and the kept registers differ "
                          f"({len(extra)} only in the netlist, {len(missing)} only in the record)")

    by_unit = {}
    for bit, group in mine.items():
        entry = by_unit.setdefault(group["unit"], {"bits": 0, "removed": 0})
        entry["bits"] += 1
        entry["removed"] += record[bit]["fate"] == "removed"
    for unit, flop_count in units.items():
        found = by_unit.get(unit, {"bits": 0, "removed": 0})
        if found["bits"] - found["removed"] != flop_count:
            raise ReportError(f"{level}: unit {unit} has {found['bits'] - found['removed']} probed flip-flops "
                              f"against {flop_count} in the synthesis unit report")
    for unit in by_unit:
        if unit not in units:
            raise ReportError(f"{level}: unit {unit} is missing from the synthesis unit report")

    kinds = []
    for bit, group in mine.items():
        entry = record[bit]
        if entry["fate"] != "kept":
            continue
        has_enable = "$_DFFE_" in entry["instance"]
        if has_enable != (group["enable"] != "1"):
            kinds.append((group["id"], bit, entry["instance"].rsplit("$", 1)[1]))
    return {"mine": mine, "unprobed": unprobed, "kept": len(kept), "by_unit": by_unit, "kinds": kinds}


def check_counts(level, groups, counts, owners, reference):
    for owner in owners:
        for group in groups["groups"]:
            key = (level, owner, group["id"])
            if key not in counts["group"]:
                raise ReportError(f"{level}: no count of group {group['id']} at {owner}")
            value = counts["group"][key]
            if value["edges"] not in reference.values():
                raise ReportError(f"{level}: group {group['id']} at {owner} saw {value['edges']} clock edges, "
                                  f"against reference clocks {reference}")
            if value["loads"] > value["edges"] or value["changes"] > value["edges"]:
                raise ReportError(f"{level}: group {group['id']} at {owner} counts more than its edges")
            if value["violations"]:
                raise ReportError(f"{level}: group {group['id']} at {owner} changed in {value['violations']} "
                                  f"cycles with its enable low")
    extra = {key for key in counts["group"] if key[0] == level and key[1] not in owners}
    if extra:
        raise ReportError(f"{level}: counts of an instance that was not asked for, {sorted(extra)[0][1]}")


def check_srams(level, groups, counts, owners, edges):
    phases = groups["phases"] + ["other", "all"]
    for owner in owners:
        for sram in groups["srams"]:
            total = {kind: 0 for kind in SRAM_KINDS}
            for phase in phases:
                key = (level, owner, sram["path"], phase)
                if key not in counts["sram"]:
                    raise ReportError(f"{level}: no count of {sram['path']} at {owner} in phase {phase}")
                if phase != "all":
                    for kind in SRAM_KINDS:
                        total[kind] += counts["sram"][key][kind]
            whole = counts["sram"][(level, owner, sram["path"], "all")]
            if total != whole:
                raise ReportError(f"{level}: the phases of {sram['path']} at {owner} do not add up to the run")
            if sum(whole.values()) != edges:
                raise ReportError(f"{level}: {sram['path']} at {owner} counts {sum(whole.values())} cycles "
                                  f"against {edges} clock edges")


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

def table(headers, rows):
    rows = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(str(header)), *(len(row[column]) for row in rows)) if rows else len(str(header))
              for column, header in enumerate(headers)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(header).ljust(width) for header, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def heading(text, mark):
    return f"{text}\n{mark * len(text)}"


def compact(bits, prefix):
    order = []
    indices = {}
    for bit in bits:
        local = bit[len(prefix):] if prefix and bit.startswith(prefix) else bit
        match = INDEXED.match(local)
        base, index = (match.group(1), int(match.group(2))) if match else (local, None)
        if base not in indices:
            order.append(base)
            indices[base] = []
        if index is not None:
            indices[base].append(index)
    parts = []
    for base in order:
        values = sorted(set(indices[base]), reverse=True)
        if not values:
            parts.append(base)
            continue
        runs = []
        start = previous = values[0]
        for value in values[1:] + [None]:
            if value is not None and value == previous - 1:
                previous = value
                continue
            runs.append(f"{base}[{start}]" if start == previous else f"{base}[{start}:{previous}]")
            if value is not None:
                start = previous = value
        parts.extend(runs)
    return ", ".join(parts)


def percent(part, whole):
    return "-" if whole == 0 else f"{100.0 * part / whole:.2f}"


def instance_name(group):
    return ".".join(group["path"]) if group["path"] else "(level)"


def clock_name(edges, reference):
    names = [name for name, value in reference.items() if value == edges]
    return names[0]


def group_rows(groups, counts, level, owner, bits_check, reference, with_clock):
    rows = []
    for group in groups["groups"]:
        value = counts["group"][(level, owner, group["id"])]
        prefix = "/".join(group["path"]) + "/" if group["path"] else ""
        removed = sum(1 for bit in group["bits"] if bit in bits_check["removed"])
        size = str(len(group["bits"])) + (f" ({removed} removed)" if removed else "")
        row = [group["id"], instance_name(group), compact(group["bits"], prefix), size]
        if with_clock:
            row.append(clock_name(value["edges"], reference))
        enable = "none" if group["enable"] == "1" else f"``{group['enable']}``"
        row += [value["loads"], percent(value["loads"], value["edges"]), percent(value["changes"], value["edges"]), enable]
        rows.append(row)
    return rows


def unit_rows(groups, counts, level, owner, bits_check, units):
    summary = {}
    for group in groups["groups"]:
        value = counts["group"][(level, owner, group["id"])]
        entry = summary.setdefault(group["unit"], {"groups": 0, "bits": 0, "enabled": 0, "loads": 0.0, "changes": 0.0})
        size = len(group["bits"])
        entry["groups"] += 1
        entry["bits"] += size
        entry["enabled"] += size if group["enable"] != "1" else 0
        entry["loads"] += size * value["loads"] / value["edges"]
        entry["changes"] += size * value["changes"] / value["edges"]
    rows = []
    total = {"groups": 0, "bits": 0, "enabled": 0, "loads": 0.0, "changes": 0.0, "flops": 0}
    for unit in sorted(summary, key=lambda name: (name != "(level)", name)):
        entry = summary[unit]
        flops = units.get(unit, 0)
        for key in ("groups", "bits", "enabled", "loads", "changes"):
            total[key] += entry[key]
        total["flops"] += flops
        rows.append([unit, entry["bits"], flops, entry["groups"], entry["enabled"],
                     f"{100.0 * entry['loads'] / entry['bits']:.2f}",
                     f"{100.0 * entry['changes'] / entry['bits']:.2f}", f"{entry['loads']:.1f}"])
    rows.append(["total", total["bits"], total["flops"], total["groups"], total["enabled"],
                 f"{100.0 * total['loads'] / total['bits']:.2f}",
                 f"{100.0 * total['changes'] / total['bits']:.2f}", f"{total['loads']:.1f}"])
    return rows


def sram_rows(groups, counts, level, owner):
    rows = []
    for sram in groups["srams"]:
        for phase in groups["phases"] + ["other", "all"]:
            value = counts["sram"][(level, owner, sram["path"], phase)]
            cycles = sum(value.values())
            if cycles == 0 and phase != "all":
                continue
            rate = lambda kind: "-" if cycles == 0 else f"{value[kind] / cycles:.4f}"
            rows.append([sram["path"], phase, cycles, value["read"], value["write"], rate("read"), rate("write"),
                         rate("enable"), rate("bist_read"), rate("bist_write"), percent(value["idle"], cycles),
                         value["unknown"]])
    return rows


def equal_partitions(level, groups, counts):
    differences = []
    for group in groups["groups"]:
        values = [counts["group"][(level, f"fbc_tb.dut.{name}", group["id"])] for name in PARTITIONS]
        for field in ("loads", "changes"):
            if len({value[field] for value in values}) > 1:
                differences.append((group["id"], field, [value[field] for value in values], values[0]["edges"]))
    sram_differences = []
    for sram in groups["srams"]:
        for phase in groups["phases"] + ["other", "all"]:
            values = [counts["sram"][(level, f"fbc_tb.dut.{name}", sram["path"], phase)] for name in PARTITIONS]
            if any(value != values[0] for value in values):
                sram_differences.append((sram["path"], phase))
    return differences, sram_differences


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Activity tables of the workload run")
    for level in ("part", "top"):
        parser.add_argument(f"--{level}-groups", required=True)
        parser.add_argument(f"--{level}-record", required=True)
        parser.add_argument(f"--{level}-units", required=True)
        parser.add_argument(f"--{level}-netlist", required=True)
        parser.add_argument(f"--{level}-final", required=True)
        parser.add_argument(f"--{level}-log", required=True, help="simulator log of the level's bench")
        parser.add_argument(f"--{level}-counts", required=True)
        parser.add_argument(f"--{level}-seconds", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    part = read_groups(args.part_groups)
    top = read_groups(args.top_groups)
    part_counts = read_counts(args.part_counts)
    top_counts = read_counts(args.top_counts)
    part_cycles = read_run(args.part_log)
    top_cycles = read_run(args.top_log)

    # Bits against the synthesized netlists
    checks = {}
    for name, groups, record_path, units_path, netlist_path in (
            ("fbc_part", part, args.part_record, args.part_units, args.part_netlist),
            ("fbc_top", top, args.top_record, args.top_units, args.top_netlist)):
        record = read_record(record_path)
        units = read_units(units_path)
        units.pop("total", None)
        flops = read_flops(netlist_path)
        check = check_bits(name, groups, record, units, flops)
        check["record"] = record
        check["units"] = units
        check["flops"] = flops
        check["removed"] = {bit for bit, entry in record.items() if entry["fate"] == "removed"}
        checks[name] = check

    # Counts of the runs
    part_owner = ["fbc_tb.dut.u_part0"]
    top_parts = [f"fbc_tb.dut.{name}" for name in PARTITIONS]
    part_reference = {"clk": part_counts["clock"].get(("fbc_part", part_owner[0], "clk"))}
    top_reference = {name: top_counts["clock"].get(("fbc_top", "fbc_tb.dut", name)) for name in ("core_clk", "reg_clk")}
    if None in part_reference.values() or None in top_reference.values():
        raise ReportError("a reference clock has no count")
    if part_reference["clk"] != part_cycles:
        raise ReportError(f"the partition bench ran {part_cycles} cycles, its probe counted {part_reference['clk']}")
    if top_reference["core_clk"] != top_cycles:
        raise ReportError(f"the top bench ran {top_cycles} cycles, its probe counted {top_reference['core_clk']}")
    # The partition's bench is the top's bench around it, so its run holds all
    # four partitions too, and must count exactly what the top bench counts.
    check_counts("fbc_part", part, part_counts, top_parts, part_reference)
    check_counts("fbc_part", part, top_counts, top_parts, {"clk": top_reference["core_clk"]})
    check_counts("fbc_top", top, top_counts, ["fbc_tb.dut"], top_reference)
    check_srams("fbc_part", part, part_counts, top_parts, part_reference["clk"])
    check_srams("fbc_part", part, top_counts, top_parts, top_reference["core_clk"])
    check_srams("fbc_top", top, top_counts, ["fbc_tb.dut"], top_reference["core_clk"])
    for kind in ("group", "sram"):
        for key, value in part_counts[kind].items():
            if top_counts[kind].get(key) != value:
                raise ReportError(f"{kind} {key[2:]} at {key[1]} counts {value} on the partition bench "
                                  f"and {top_counts[kind].get(key)} on the top bench")
    differences, sram_differences = equal_partitions("fbc_part", part, top_counts)

    # Final netlists
    finals = {}
    for name, path in (("fbc_part", args.part_final), ("fbc_top", args.top_final)):
        final = read_flops(path)
        spares = sorted(instance for instance in final if instance.startswith("spare_"))
        synthesized = set(checks[name]["flops"])
        missing = sorted(synthesized - set(final))
        extra = sorted(set(final) - synthesized - set(spares))
        if extra:
            raise ReportError(f"{path}: {len(extra)} flip-flops that are neither synthesized nor spare, such as {extra[0]}")
        used = wired_spares(path)
        if len(used) != len(missing):
            raise ReportError(f"{path}: {len(missing)} synthesized flip-flops are missing, "
                              f"against {len(used)} spare flip-flops wired in")
        finals[name] = {"count": len(final), "spares": spares, "missing": missing, "used": used,
                        "scan": sum(1 for cell in final.values() if cell.startswith("sg13g2_sdf"))}

    out = []
    title = "Register and SRAM activity of release 1.4 in the workload run"
    out += ["=" * len(title), title, "=" * len(title), ""]

    out += [heading("1 Runs", "="), ""]
    out.append("Both benches play ``+test=workload`` with the seed of the sign-off run. The following "
               "table gives their clock edges and wall times.")
    out.append("")
    out.append(table(["Bench", "Probes", "core_clk edges", "reg_clk edges", "Verdict", "Wall time (s)"], [
        ["partition", "fbc_part at u_part0", part_reference["clk"], "-", "BENCH PASS", f"{read_seconds(args.part_seconds):.1f}"],
        ["top", "fbc_top, fbc_part at u_part0 to u_part3", top_reference["core_clk"], top_reference["reg_clk"],
         "BENCH PASS", f"{read_seconds(args.top_seconds):.1f}"],
    ]))
    out.append("")

    out += [heading("2 Register bits against the netlists", "="), ""]
    out.append("The following table counts the register bits that the probes watch against the "
               "flip-flops of the synthesized and final netlists.")
    out.append("")
    rows = []
    for name in ("fbc_part", "fbc_top"):
        check = checks[name]
        probed = len(check["mine"])
        removed = len([bit for bit in check["mine"] if bit in check["removed"]])
        unprobed = len(check["unprobed"])
        final = finals[name]
        rows.append([name, probed, removed, unprobed, check["kept"], len(check["flops"]), final["count"],
                     final["scan"], len(final["spares"]), len(final["missing"])])
    out.append(table(["Level", "Probed bits", "Removed of them", "Assertion only", "Kept bits",
                      "Synthesized flops", "Final flops", "Scan flops", "Spare flops", "Without own cell"], rows))
    out.append("")
    for name in ("fbc_part", "fbc_top"):
        check = checks[name]
        removed = sorted(bit for bit in check["mine"] if bit in check["removed"])
        if removed:
            out.append(f"{name}: synthesis removes {len(removed)} probed bits that nothing reads "
                       f"({compact(removed, '')}).")
            out.append("")
        if check["unprobed"]:
            out.append(f"{name}: {len(check['unprobed'])} bits are read only by assertions, so neither the "
                       f"elaboration nor synthesis keeps them ({compact(check['unprobed'], '')}).")
            out.append("")
        final = finals[name]
        if final["missing"]:
            out.append(f"{name}: the final netlist has no cell named after {', '.join(final['missing'])}, "
                       f"and an ECO wired the spare flip-flop {', '.join(final['used'])} to a clock.")
            out.append("")

    out += [heading("3 Partition registers", "="), ""]
    out.append("The following table gives every register group of the partition on the partition "
               "bench (u_part0). Shares are taken over the edges of the group's clock. A load is an "
               "edge with the enable high outside reset, so a register without an enable shows the "
               "edges in which its reset is held as its only misses. A change is an edge after which "
               "at least one bit of the group differs, a reset's clear included.")
    out.append("")
    out.append(table(["Group", "Instance", "Registers", "Bits", "Loads", "Loads %", "Changes %", "Enable"],
                     group_rows(part, part_counts, "fbc_part", part_owner[0], checks["fbc_part"], part_reference, False)))
    out.append("")
    out.append("The following table sums the groups by unit. Flops are those of the synthesis unit report.")
    out.append("")
    out.append(table(["Unit", "Bits", "Flops", "Groups", "Bits with enable", "Loads %", "Changes %", "Bit loads a cycle"],
                     unit_rows(part, part_counts, "fbc_part", part_owner[0], checks["fbc_part"], checks["fbc_part"]["units"])))
    out.append("")
    if differences:
        out.append("On the top bench the four partitions differ in the following groups.")
        out.append("")
        out.append(table(["Group", "Count", "u_part0", "u_part1", "u_part2", "u_part3"],
                         [[group, field, *[percent(value, edges) for value in values]]
                          for group, field, values, edges in differences]))
    else:
        out.append("On the top bench all four partitions count the same loads and changes in every group.")
    out.append("")

    out += [heading("4 Top registers", "="), ""]
    out.append("The following table gives every register group of the top's own logic on the top bench.")
    out.append("")
    out.append(table(["Group", "Instance", "Registers", "Bits", "Clock", "Loads", "Loads %", "Changes %", "Enable"],
                     group_rows(top, top_counts, "fbc_top", "fbc_tb.dut", checks["fbc_top"], top_reference, True)))
    out.append("")
    out.append("The following table sums the groups by unit.")
    out.append("")
    out.append(table(["Unit", "Bits", "Flops", "Groups", "Bits with enable", "Loads %", "Changes %", "Bit loads a cycle"],
                     unit_rows(top, top_counts, "fbc_top", "fbc_tb.dut", checks["fbc_top"], checks["fbc_top"]["units"])))
    out.append("")

    out += [heading("5 SRAM accesses", "="), ""]
    out.append("The following table gives the accesses at the macro pins, with the rates per cycle of "
               "the macro clock. "
               "The partition's phase follows its active set (setup until a set is loaded), the top's "
               "follows the timer (setup until it runs).")
    out.append("")
    rows = [["u_part0." + row[0]] + row[1:] for row in sram_rows(part, part_counts, "fbc_part", part_owner[0])]
    rows += sram_rows(top, top_counts, "fbc_top", "fbc_tb.dut")
    out.append(table(["Macro", "Phase", "Cycles", "Reads", "Writes", "Reads a cycle", "Writes a cycle",
                      "Enable alone", "BIST reads", "BIST writes", "Idle %", "Unknown"], rows))
    out.append("")
    empty = [f"{phase} of {level}" for level, groups, counts, owner in
             (("fbc_part", part, part_counts, part_owner[0]), ("fbc_top", top, top_counts, "fbc_tb.dut"))
             for phase in groups["phases"]
             if all(sum(counts["sram"][(level, owner, sram["path"], phase)].values()) == 0 for sram in groups["srams"])]
    if empty:
        out.append("No cycle of the run falls in the phase " + ", ".join(empty) + ".")
        out.append("")
    if sram_differences:
        out.append("On the top bench the partitions' SRAMs differ in " +
                   ", ".join(f"{path} ({phase})" for path, phase in sram_differences) + ".")
    else:
        out.append("On the top bench the SRAMs of all four partitions count the same accesses.")
    out.append("")

    out += [heading("6 Enables against synthesis", "="), ""]
    kinds = checks["fbc_part"]["kinds"] + checks["fbc_top"]["kinds"]
    if kinds:
        out.append("The following bits load under an enable of the source that the release synthesis "
                   "maps differently (a register kind with ``E`` has an enable).")
        out.append("")
        rows = {}
        for group, bit, kind in kinds:
            rows.setdefault((group, kind), []).append(bit)
        out.append(table(["Group", "Synthesis kind", "Bits"],
                         [[group, kind, compact(bits, "")] for (group, kind), bits in sorted(rows.items())]))
    else:
        out.append("Every bit with an enable is a register with an enable in the release synthesis.")
    out.append("")

    unknown = [(level, owner, key[2], value["unknown"])
               for counts, level in ((part_counts, "fbc_part"), (top_counts, "fbc_top"))
               for key, value in counts["group"].items() if key[0] == level and value["unknown"]
               for owner in [key[1]]]
    if unknown:
        out.append("Enables unknown at some edges: " +
                   ", ".join(f"group {group} of {level} at {owner} ({count})" for level, owner, group, count in unknown) + ".")
        out.append("")

    Path(args.out).write_text("\n".join(out))
    print(f"report: {args.out}, {len(part['groups'])} partition and {len(top['groups'])} top groups, "
          f"{len(checks['fbc_part']['mine'])} and {len(checks['fbc_top']['mine'])} bits, "
          f"{len(differences)} partition differences")


if __name__ == "__main__":
    try:
        main()
    except ReportError as error:
        print(f"report: {error}", file=sys.stderr)
        sys.exit(1)
