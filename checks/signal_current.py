#!/usr/bin/env python3
# ==============================================================================
# signal_current.py
# Clock and signal nets against the kit's limits
# ==============================================================================

import argparse
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from current_density import LAYERS, ROUTING, CheckError, read_limits  # noqa: E402

ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
MODES = ("func", "shift")


def read_activity(path):
    """Transitions per second of every net of the functional workload."""
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    rates = {}
    lines = path.read_text().splitlines()
    for number, line in enumerate(lines):
        # The values are followed by the loop that applies them to pins.
        if line.startswith("foreach {objects setter}"):
            break
        match = ACTIVITY.match(line)
        if not match:
            raise CheckError(f"{path}: cannot parse '{line}'")
        rates[match.group(1).replace("\\", "")] = float(match.group(2))
    else:
        raise CheckError(f"{path} ends without the loop that applies its values")
    if not rates:
        raise CheckError(f"{path} holds no activity")
    return rates


def read_nets(path):
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    nets = {}
    lines = path.read_text().splitlines()
    if not lines or lines[0] != "net\tcapacitance_pf\tclock_period_ns\tdriver\tconductors":
        raise CheckError(f"{path} has no net table header")
    for line in lines[1:]:
        fields = line.split("\t")
        try:
            name, capacitance, period, driver, conductors = fields
            capacitance = float(capacitance)
            period = float(period) if period else None
            parts = []
            for conductor in conductors.split(","):
                layer, size, x, y = conductor.split()
                parts.append((layer, float(size), float(x), float(y)))
        except ValueError:
            raise CheckError(f"{path}: cannot parse '{line}'")
        if not parts or any(part[0] not in LAYERS for part in parts):
            raise CheckError(f"{path}: net {name} has no conductor of a known layer")
        nets[name] = (capacitance, period, driver, parts)
    if not nets:
        raise CheckError(f"{path} holds no net")
    return nets


def main():
    parser = argparse.ArgumentParser(description="Clock and signal nets against the kit's limits")
    parser.add_argument("--tech-lef", type=Path,
                        default=Path(os.environ.get("PDK_ROOT", "/nonexistent")) /
                        "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef")
    parser.add_argument("--supply", type=float, default=1.2)
    parser.add_argument("--power-scale", type=float, default=1.25)
    parser.add_argument("--busiest", type=int, default=50)
    parser.add_argument("--worst", type=int, default=10)
    parser.add_argument("--tsv", type=Path, help="every judged net, for the run records")
    parser.add_argument("runs", nargs="+", help="LEVEL:DIR:ACTIVITY, DIR holding LEVEL_func.tsv and LEVEL_shift.tsv")
    args = parser.parse_args()

    try:
        limits = read_limits(args.tech_lef)
    except CheckError as error:
        print(f"signal current: {error}")
        print("signal current: FAIL, no limits")
        return 1

    failed = False
    records = []
    for run in args.runs:
        try:
            level, folder, activity = run.split(":", 2)
            by_mode = {mode: read_nets(Path(folder) / f"{level}_{mode}.tsv") for mode in MODES}
            rates = read_activity(Path(activity))
        except (ValueError, CheckError) as error:
            print(f"signal current: {error}")
            print(f"signal current: {run} FAIL, cannot be judged")
            failed = True
            continue

        # Clock nets switch twice a period of the fastest clock that they
        # carry in any mode, other nets at the functional workload's rate.
        judged = []
        missing = []
        nets = by_mode["func"]
        if set(nets) != set(by_mode["shift"]):
            print(f"signal current: {level} has other nets in shift mode than in functional mode")
            failed = True
            continue
        for name, (capacitance, period, driver, parts) in nets.items():
            periods = [by_mode[mode][name][1] for mode in MODES if by_mode[mode][name][1]]
            if periods:
                kind = "clock"
                rate = 2.0 / (min(periods) * 1e-9)
            elif driver.replace("\\", "").replace("/", ".") in rates:
                kind = "data"
                rate = rates[driver.replace("\\", "").replace("/", ".")]
            else:
                missing.append(name)
                continue
            amps = capacitance * 1e-12 * args.supply * rate * args.power_scale
            worst = None
            for layer, size, x, y in parts:
                size = int(size) if layer not in ROUTING else size
                percent = 100.0 * amps * 1e3 / (limits[layer] * size)
                if worst is None or percent > worst[0]:
                    worst = (percent, layer, size, x, y)
            judged.append((kind, name, driver, capacitance, rate, amps) + worst)

        clocks = [net for net in judged if net[0] == "clock"]
        data = [net for net in judged if net[0] == "data"]
        busiest = sorted(data, key=lambda net: -net[5])[:args.busiest]
        print()
        print(f"signal current: {level}, {len(nets)} nets, {len(clocks)} clock nets and {len(data)} other nets "
              f"judged; {len(missing)} nets without a clock or activity")
        if missing:
            print(f"signal current: without a clock or activity: {', '.join(sorted(missing)[:10])}")
        if busiest:
            print(f"signal current: the {len(busiest)} busiest other nets carry {busiest[-1][5] * 1e3:.4f} to "
                  f"{busiest[0][5] * 1e3:.4f} mA, at most {max(net[6] for net in busiest):.2f}% of the limit")
        print("Kind   Net                                 Load (pF)  Edges (M/s)  Current (mA)  Narrowest      "
              "Limit (%)  x (um)     y (um)")
        print("-----  ----------------------------------  ---------  -----------  ------------  -------------  "
              "---------  ---------  ---------")
        level_worst = 0.0
        for group in (clocks, data):
            for kind, name, driver, capacitance, rate, amps, percent, layer, size, x, y in \
                    sorted(group, key=lambda net: -net[6])[:args.worst]:
                narrowest = f"{layer} {size} cut{'s' if size != 1 else ''}" if layer not in ROUTING \
                    else f"{layer} {size:.2f}"
                print(f"{kind:<5}  {name[:34]:<34}  {capacitance:9.4f}  {rate / 1e6:11.2f}  {amps * 1e3:12.4f}  "
                      f"{narrowest:<13}  {percent:9.2f}  {x:9.2f}  {y:9.2f}")
            for net in group:
                level_worst = max(level_worst, net[6])
                records.append((level,) + net)
        # Every net must be judged, or the table says nothing of it.
        if missing:
            verdict = "FAIL"
        else:
            verdict = "pass" if level_worst <= 100.0 else "FAIL"
        failed = failed or verdict != "pass"
        print(f"signal current: {level}: worst {level_worst:.2f}% of the limit, {verdict}")

    if args.tsv:
        with args.tsv.open("w") as handle:
            handle.write("level\tkind\tnet\tdriver\tload_pf\trate_per_s\tcurrent_ma\tpercent\tlayer\tsize\tx\ty\n")
            for level, kind, name, driver, capacitance, rate, amps, percent, layer, size, x, y in records:
                handle.write(f"{level}\t{kind}\t{name}\t{driver}\t{capacitance:.5f}\t{rate:.4g}\t{amps * 1e3:.5f}\t"
                             f"{percent:.3f}\t{layer}\t{size}\t{x:.2f}\t{y:.2f}\n")
    print()
    print(f"signal current: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
