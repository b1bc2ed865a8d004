#!/usr/bin/env python3
# ==============================================================================
# regions.py
# Utilization by region and channel widths
# ==============================================================================

import re
import sys
from pathlib import Path

# The floorplan check measures both items on the placed design, so its log is
# read here and nothing is measured again.
UTILIZATION = re.compile(r"floorplan check: utilization\s+(pass|FAIL) (\S+) ([0-9.]+)% "
                         r"\(([0-9.]+) of ([0-9.]+) um2\), planned ([0-9.]+) \+- ([0-9.]+)%")
CHANNEL = re.compile(r"floorplan check: channel\s+(pass|FAIL) (\S+) to (\S+) ([-0-9.]+) um, at most ([0-9.]+)")
FINISHED = re.compile(r"floorplan check: (\S+), [0-9]+ fault\(s\) in (\S+)")

LEVELS = {"fbc_part": 0, "fbc_top": 2}


class ReportError(Exception):
    pass


def read_log(path, level, channels_expected):
    if not path.is_file():
        raise ReportError(f"{path} is missing")
    text = path.read_text()
    finished = FINISHED.search(text)
    if not finished or finished.group(1) != level:
        raise ReportError(f"{path}: the floorplan check of {level} did not finish")
    utilization = [match.groups() for match in UTILIZATION.finditer(text)]
    channels = [match.groups() for match in CHANNEL.finditer(text)]
    if len(utilization) != 1:
        raise ReportError(f"{path}: {len(utilization)} utilization lines, one expected")
    if len(channels) != channels_expected:
        raise ReportError(f"{path}: {len(channels)} channel lines, {channels_expected} expected")
    return finished.group(2), utilization[0], channels


def main():
    if len(sys.argv) != 2:
        print("usage: regions.py LOG_DIR")
        return 2
    root = Path(sys.argv[1])

    try:
        results = {level: read_log(root / f"{level}.log", level, count) for level, count in LEVELS.items()}
    except ReportError as error:
        print(f"regions: {error}")
        print("regions: FAIL, a floorplan check log is missing or cannot be read")
        return 1

    failed = False
    print("Level     Region  Utilization  Used (um2)  Region (um2)  Planned       Verdict")
    print("--------  ------  -----------  ----------  ------------  ------------  -------")
    for level, (design, utilization, channels) in results.items():
        verdict, region, measured, used, area, planned, tolerance = utilization
        failed = failed or verdict != "pass"
        print(f"{level:<8}  {region:<6}  {float(measured):10.1f}%  {float(used):10.0f}  {float(area):12.0f}  "
              f"{float(planned):.1f} +- {float(tolerance):.1f}%  {verdict}")
    print()
    print("Channel             Width (um)  Limit (um)  Verdict")
    print("------------------  ----------  ----------  -------")
    for level, (design, utilization, channels) in results.items():
        for verdict, west, east, width, limit in channels:
            failed = failed or verdict != "pass"
            print(f"{west + ' to ' + east:<18}  {float(width):10.2f}  {float(limit):10.1f}  {verdict}")
    print()
    for level, (design, utilization, channels) in results.items():
        print(f"regions: {level} read from {design}")
    print(f"regions: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
