#!/usr/bin/env python3
# ==============================================================================
# ir_table.py
# Static drop of both levels from both solvers, as a table
# ==============================================================================

import argparse
import csv
import json
import re
import sys
import tomllib

SUPPLY_V = 1.2
POWER_SCALE = 1.25
TOTAL_PCT = 2.0
RAILS = ("VDD", "VSS")
WORKLOADS = (("func", "functional"), ("shift", "scan shift, 50%"))


def fail(message):
    print(f"ir table: {message}")
    sys.exit(1)


# ------------------------------------------------------------------------------
# Own solver
# ------------------------------------------------------------------------------

def read_part(path):
    try:
        fields = open(path).read().split()
    except OSError:
        fail(f"{path} is missing")
    try:
        power, vdd, vss, share = (float(field) for field in fields)
    except ValueError:
        fail(f"cannot parse {path}")
    return {"VDD": vdd * 1e3, "VSS": vss * 1e3}


def read_top(path):
    try:
        handle = open(path, newline="")
    except OSError:
        fail(f"{path} is missing")
    with handle:
        rows = {}
        for row in csv.DictReader(handle, delimiter="\t"):
            try:
                rows[row["rail"]] = {key: float(value) for key, value in row.items() if key != "rail"}
            except (KeyError, TypeError, ValueError):
                fail(f"cannot parse {path}")
    for rail in RAILS:
        if rail not in rows:
            fail(f"{path} has no row of {rail}")
    return rows


# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

def read_signoff(path):
    try:
        report = json.load(open(path))
    except OSError:
        fail(f"{path} is missing")
    except json.JSONDecodeError:
        fail(f"{path} is no JSON report")
    check = report.get("checks", {}).get("ir")
    if not check or check.get("status") in (None, "not run"):
        fail(f"{path} has no ir check")
    drops = {}
    for item in check.get("items", []):
        found = re.match(r"drop/(\S+)$", item.get("name", ""))
        value = re.search(r"([0-9.]+) mV", item.get("text", ""))
        if found and value:
            drops[found.group(1)] = float(value.group(1))
    for rail in RAILS:
        if rail not in drops:
            fail(f"{path} gives no drop of {rail}")
    return drops, check["status"]


def limit_pct(path):
    try:
        limits = tomllib.load(open(path, "rb"))
    except (OSError, tomllib.TOMLDecodeError):
        fail(f"cannot read {path}")
    try:
        return float(limits["limits"]["ir_drop_pct"])
    except (KeyError, TypeError, ValueError):
        fail(f"{path} has no ir_drop_pct")


# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

def mv(value):
    return f"{value:.2f}"


def pct(value):
    return f"{100.0 * value / 1e3 / SUPPLY_V:.3f}%"


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Static drop table of both levels and both solvers")
    parser.add_argument("--own", default="build/own_checks/ir", help="output folder of the own drop check")
    parser.add_argument("--part-report", default="build/signoff/fbc_part/report.json")
    parser.add_argument("--top-report", default="build/signoff/fbc_top/report.json")
    args = parser.parse_args()

    part_share = limit_pct("signoff/fbc_part.limits.toml")
    top_share = limit_pct("signoff/fbc_top.limits.toml")
    signoff_part, part_status = read_signoff(args.part_report)
    signoff_top, top_status = read_signoff(args.top_report)

    rows = []
    failed = False
    for workload, label in WORKLOADS:
        own_part = read_part(f"{args.own}/fbc_part_{workload}.tsv")
        own_top = read_top(f"{args.own}/fbc_top_{workload}.tsv")
        for rail in RAILS:
            # Sign-off solves the functional workload only.
            solved = workload == "func"
            levels = (
                ("fbc_part", own_part[rail], signoff_part[rail] if solved else None, part_share),
                ("fbc_top", own_top[rail]["top_mv"], signoff_top[rail] if solved else None, top_share),
            )
            for level, own, signoff, share in levels:
                budget = share / 100.0 * SUPPLY_V * 1e3
                verdict = "pass" if own <= budget and (signoff is None or signoff <= budget) else "FAIL"
                failed |= verdict == "FAIL"
                rows.append([level, label, rail, f"{share:.1f}% at 1x", mv(own), pct(own * POWER_SCALE),
                             mv(signoff) if solved else "not solved",
                             pct(signoff * POWER_SCALE) if solved else "not solved", verdict])
            own_total = own_top[rail]["sum_mv"]
            signoff_total = signoff_top[rail] + signoff_part[rail] if solved else None
            budget = TOTAL_PCT / 100.0 * SUPPLY_V * 1e3 / POWER_SCALE
            verdict = "pass" if own_total <= budget and (signoff_total is None or signoff_total <= budget) else "FAIL"
            failed |= verdict == "FAIL"
            rows.append(["in all", label, rail, f"{TOTAL_PCT:.1f}% at 1.25x", mv(own_total),
                         pct(own_total * POWER_SCALE), mv(signoff_total) if solved else "not solved",
                         pct(signoff_total * POWER_SCALE) if solved else "not solved", verdict])

    header = ["Level", "Workload", "Rail", "Limit", "Own 1x (mV)", "Own 1.25x", "Sign-off 1x (mV)",
              "Sign-off 1.25x", "Verdict"]
    print(rst_table(header, rows))
    print()
    print(f"Own solver: {args.own}. Sign-off: {args.part_report} (ir {part_status}), "
          f"{args.top_report} (ir {top_status}).")
    print("In all, the own solver adds the partition's drop to the top's at the partition's pins; "
          "sign-off's figure adds both levels' worst drops.")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
