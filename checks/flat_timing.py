#!/usr/bin/env python3
# ==============================================================================
# flat_timing.py
# Flat slack and port-register spread against the top on views
# ==============================================================================

import sys
from pathlib import Path

MODES = ["func", "shift", "capture", "mbist"]
CORNERS = ["slow", "typ", "fast"]
CHECKS = ["setup", "hold"]
FIGURES = ["wns", "tns", "failing", "near", "endpoints",
           "in_wns", "in_tns", "in_near", "in_paths", "out_wns", "out_tns", "out_near", "out_paths"]
PORT_NUMBERS = ["reference_mean", "sinks", "sinks_mean", "top_sinks", "top_mean",
                "rx_hold_reference", "rx_setup_reference", "tx_hold_reference", "tx_setup_reference",
                "tx_other_startpoints", "rx_registers", "rx_min", "rx_max", "rx_mean",
                "tx_registers", "tx_min", "tx_max", "tx_mean"]
PORT_NAMES = ["clock", "rx_hold_pin", "rx_setup_pin", "tx_hold_pin", "tx_setup_pin",
              "rx_hold_clock", "rx_setup_clock", "tx_hold_clock", "tx_setup_clock"]
SPREAD_LIMIT = 0.3

# The helper's mean and the session's own over the same registers agree to
# rounding, and so do the two views' means of the top's own registers.
SAME_MEAN = 1e-6
SAME_TOP_MEAN = 0.001
SAME_ARRIVAL = 1e-5


class ReportError(Exception):
    pass


def read_values(path):
    if not path.is_file():
        raise ReportError(f"{path} is missing")
    values = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 2:
            raise ReportError(f"{path}: cannot parse '{line}'")
        values[fields[0]] = fields[1]
    return values


def numbers(path, values, keys):
    for key in keys:
        if key not in values:
            raise ReportError(f"{path}: no {key}")
        if values[key] == "none":
            raise ReportError(f"{path}: no timed path for {key}")
        try:
            values[key] = float(values[key])
        except ValueError:
            raise ReportError(f"{path}: cannot parse {key} '{values[key]}'")
    return values


def read_session(folder):
    """Slack of one session: {"setup": {"wns": ...}, "hold": {...}}."""
    path = folder / "slack.tsv"
    values = read_values(path)
    keys = [f"{check}_{figure}" for check in CHECKS for figure in FIGURES]
    numbers(path, values, keys)
    return {check: {figure: values[f"{check}_{figure}"] for figure in FIGURES + ["worst_path"]
                    if f"{check}_{figure}" in values}
            for check in CHECKS}


def read_ports(folder):
    """Port budgets' reference and the port registers' clock arrival of one session."""
    path = folder / "ports.tsv"
    values = read_values(path)
    for key in PORT_NAMES:
        if key not in values:
            raise ReportError(f"{path}: no {key}")
    numbers(path, values, PORT_NUMBERS)

    # The session counts the helper's registers, and both port directions
    # count from the one register that the helper chose.
    if abs(values["sinks_mean"] - values["reference_mean"]) > SAME_MEAN:
        raise ReportError(f"{path}: the session's mean {values['sinks_mean']:.6f} ns is not the helper's "
                          f"{values['reference_mean']:.6f} ns")
    clocks = {values[f"{side}_{check}_clock"] for side in ["rx", "tx"] for check in CHECKS}
    pins = {values[f"{side}_{check}_pin"] for side in ["rx", "tx"] for check in CHECKS}
    if clocks != {values["clock"]} or len(pins) != 1:
        raise ReportError(f"{path}: RX and TX ports count from different references, {sorted(clocks | pins)}")
    if abs(values["rx_hold_reference"] - values["tx_setup_reference"]) > SAME_ARRIVAL or \
            abs(values["rx_setup_reference"] - values["tx_hold_reference"]) > SAME_ARRIVAL:
        raise ReportError(f"{path}: RX and TX ports see different arrivals at {pins.pop()}")
    if values["tx_other_startpoints"] > 0:
        raise ReportError(f"{path}: {int(values['tx_other_startpoints'])} TX port paths start at no register")
    values["reference_pin"] = pins.pop()
    values["reference_early"] = values["rx_hold_reference"]
    values["reference_late"] = values["rx_setup_reference"]
    return values


def spread(ports, side, reference):
    return max(abs(ports[f"{side}_min"] - reference), abs(ports[f"{side}_max"] - reference))


def main():
    if len(sys.argv) != 2:
        print("usage: flat_timing.py TIMING_DIR")
        return 2
    root = Path(sys.argv[1])

    rows = []
    port_rows = []
    try:
        for mode in MODES:
            for corner in CORNERS:
                flat = read_session(root / f"flat-{mode}-{corner}")
                views = read_session(root / f"views-{mode}-{corner}")
                for check in CHECKS:
                    rows.append((mode, corner, check, flat[check], views[check]))

                # The flat session gives the registers and the mean over all
                # flops, the views session the top's own mean.
                flat_ports = read_ports(root / f"flat-{mode}-{corner}")
                views_ports = read_ports(root / f"views-{mode}-{corner}")
                if abs(views_ports["reference_mean"] - flat_ports["top_mean"]) > SAME_TOP_MEAN:
                    raise ReportError(f"{mode} {corner}: the views reference {views_ports['reference_mean']:.3f} ns "
                                      f"is not the flat mean of the top's own flops {flat_ports['top_mean']:.3f} ns")
                port_rows.append((mode, corner, flat_ports, views_ports["reference_mean"]))
    except ReportError as error:
        print(f"flat timing: {error}")
        print("flat timing: FAIL, a session did not run or its report cannot be read")
        return 1

    spreads = []
    for mode, corner, ports, top_mean in port_rows:
        for side in ["rx", "tx"]:
            for name, reference in [("flat", ports["reference_mean"]), ("top", top_mean)]:
                spreads.append((spread(ports, side, reference), mode, corner, side.upper(), name))

    print("Mode     Corner Check  WNS flat TNS flat Failing WNS views  Into flat Into views  Out flat Out views")
    print("-------- ------ ------ -------- -------- ------- ---------  --------- ----------  -------- ---------")
    for mode, corner, check, flat, views in rows:
        print(f"{mode:<8} {corner:<6} {check:<6} {flat['wns']:+8.3f} {flat['tns']:8.3f} {int(flat['failing']):7d} "
              f"{views['wns']:+9.3f}  {flat['in_wns']:+9.3f} {views['in_wns']:+10.3f}  "
              f"{flat['out_wns']:+8.3f} {views['out_wns']:+9.3f}")
    print()

    print("Mode     Corner Clock    Flat mean Top mean RX min RX max TX min TX max  RX flat RX top  TX flat TX top")
    print("-------- ------ -------- --------- -------- ------ ------ ------ ------  ------- ------  ------- ------")
    for mode, corner, ports, top_mean in port_rows:
        flat_mean = ports["reference_mean"]
        print(f"{mode:<8} {corner:<6} {ports['clock']:<8} {flat_mean:9.3f} {top_mean:8.3f} "
              f"{ports['rx_min']:6.3f} {ports['rx_max']:6.3f} {ports['tx_min']:6.3f} {ports['tx_max']:6.3f}  "
              f"{spread(ports, 'rx', flat_mean):7.3f} {spread(ports, 'rx', top_mean):6.3f}  "
              f"{spread(ports, 'tx', flat_mean):7.3f} {spread(ports, 'tx', top_mean):6.3f}")
    print()

    for mode, corner, check, flat, views in rows:
        if flat["wns"] < 0:
            print(f"flat timing: {mode} {corner} {check} worst path {flat.get('worst_path', '?')}")
    for value, mode, corner, side, name in spreads:
        if value > SPREAD_LIMIT:
            print(f"flat timing: {mode} {corner} {side} port registers {value:.3f} ns from the {name} mean")

    worst = {}
    for mode, corner, check, flat, views in rows:
        if check not in worst or flat["wns"] < worst[check][0]:
            worst[check] = (flat["wns"], f"{mode} {corner}")
    widest = max(spreads, key=lambda entry: entry[0])
    failed = any(flat["wns"] < 0 for mode, corner, check, flat, views in rows) or widest[0] > SPREAD_LIMIT
    summary = ", ".join(f"worst {check} {value:+.3f} ns ({where})" for check, (value, where) in worst.items())
    print(f"flat timing: {'FAIL' if failed else 'PASS'}, {summary}, port registers at most {widest[0]:.3f} ns "
          f"from the mean ({widest[1]} {widest[2]} {widest[3]}, {widest[4]} mean), limit {SPREAD_LIMIT}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
