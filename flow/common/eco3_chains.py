#!/usr/bin/env python3
# ==============================================================================
# eco3_chains.py
# Scan chain list with the fix's spare flops
# ==============================================================================

"""A spare flop joins a chain where the fix plan gives an existing flop's
SCD pin the net of the spare's Q: the spare stands just ahead of that flop."""

import argparse
import sys


def unescape(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("plan")
    parser.add_argument("chains")
    parser.add_argument("out")
    args = parser.parse_args()

    rows = [line.rstrip("\n").split("\t") for line in open(args.plan)
            if line.strip() and not line.startswith("#") and not line.startswith("instance\t")]
    spare_q = {net: inst for inst, pin, net in rows if inst.startswith("spare_") and pin == "Q"}
    ahead = {inst: spare_q[net] for inst, pin, net in rows
             if pin == "SCD" and not inst.startswith("spare_") and net in spare_q}

    lines = open(args.chains).read().splitlines()
    out = []
    header = None
    added = 0
    for line in lines:
        if line.startswith("chain "):
            header = len(out)
        elif line.startswith("  ") and unescape(line.strip()) in ahead:
            spare = ahead.pop(unescape(line.strip()))
            out.append("  " + spare)
            words = out[header].split()
            words[3] = str(int(words[3]) + 1)
            out[header] = " ".join(words)
            added += 1
            print(f"eco3_chains: {spare} ahead of {line.strip()} in {words[1]} to {words[2]}, now {words[3]} flops")
        out.append(line)
    if ahead:
        sys.exit(f"eco3_chains: not on any chain: {', '.join(sorted(ahead))}")
    open(args.out, "w").write("\n".join(out) + "\n")
    print(f"eco3_chains: {added} spare flops joined the chains")


if __name__ == "__main__":
    main()
