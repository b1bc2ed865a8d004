#!/usr/bin/env python3
# ==============================================================================
# flat_timing.py
# Flat slack against the top timed on views
# ==============================================================================

import sys
from pathlib import Path

MODES = ["func", "shift", "capture", "mbist"]
CORNERS = {"slow": "setup", "fast": "hold"}
NUMBERS = ["wns", "tns", "failing", "in_wns", "in_tns", "in_paths", "out_wns", "out_tns", "out_paths"]


class ReportError(Exception):
    pass


def read_session(folder):
    path = folder / "slack.tsv"
    if not path.is_file():
        raise ReportError(f"{path} is missing")
    values = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 2:
            raise ReportError(f"{path}: cannot parse '{line}'")
        values[fields[0]] = fields[1]
    for key in NUMBERS:
        if key not in values:
            raise ReportError(f"{path}: no {key}")
        if values[key] == "none":
            raise ReportError(f"{path}: no timed path for {key}")
        try:
            values[key] = float(values[key])
        except ValueError:
            raise ReportError(f"{path}: cannot parse {key} '{values[key]}'")
    return values


def main():
    if len(sys.argv) != 2:
        print("usage: flat_timing.py TIMING_DIR")
        return 2
    root = Path(sys.argv[1])

    rows = []
    worst = {}
    try:
        for mode in MODES:
            for corner, check in CORNERS.items():
                flat = read_session(root / f"flat-{mode}-{corner}")
                views = read_session(root / f"views-{mode}-{corner}")
                rows.append((mode, corner, check, flat, views))
                if check not in worst or flat["wns"] < worst[check][0]:
                    worst[check] = (flat["wns"], f"{mode} {corner}")
    except ReportError as error:
        print(f"flat timing: {error}")
        print("flat timing: FAIL, a session did not run or its report cannot be read")
        return 1

    print("Mode     Corner Check  WNS flat TNS flat Failing WNS views  Into flat Into views  Out flat Out views")
    print("-------- ------ ------ -------- -------- ------- ---------  --------- ----------  -------- ---------")
    for mode, corner, check, flat, views in rows:
        print(f"{mode:<8} {corner:<6} {check:<6} {flat['wns']:+8.3f} {flat['tns']:8.3f} {int(flat['failing']):7d} "
              f"{views['wns']:+9.3f}  {flat['in_wns']:+9.3f} {views['in_wns']:+10.3f}  "
              f"{flat['out_wns']:+8.3f} {views['out_wns']:+9.3f}")
    print()
    for mode, corner, check, flat, views in rows:
        if flat["wns"] < 0:
            print(f"flat timing: {mode} {corner} {check} worst path {flat.get('worst_path', '?')}")

    failed = any(flat["wns"] < 0 for mode, corner, check, flat, views in rows)
    summary = ", ".join(f"worst {check} {value:+.3f} ns ({where})" for check, (value, where) in worst.items())
    print(f"flat timing: {'FAIL' if failed else 'PASS'}, {summary}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
