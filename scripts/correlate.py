#!/usr/bin/env python3
"""Estimated against extracted parasitics on one routed database.

Reads what scripts/correlate.tcl wrote for both sides (paths, slew pins, the
estimate's SPEF), the extracted SPEF and the routed length by layer of every
net (scripts/net_layers.py). Prints the correlation tables, fits wire
resistance and capacitance per layer to the extracted nets, and writes the
fit as set_layer_rc commands.

Usage: correlate.py FOLDER EXTRACTED_SPEF NET_LAYERS [--rc-out FILE]
"""

import argparse
import json
import re
import sys
from pathlib import Path

import numpy

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]


def fail(text):
    print(f"CORRELATE FAIL: {text}")
    sys.exit(1)


def read_spef(path):
    """Total capacitance (fF) and summed resistance (ohm) of each net."""
    names = {}
    nets = {}
    units = {"C": None, "R": None}
    scale = {"PF": 1e3, "FF": 1.0, "OHM": 1.0, "KOHM": 1e3}
    section = None
    net = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT") or line.startswith("*R_UNIT"):
                _, value, unit = line.split()
                units[line[1]] = float(value) * scale[unit.upper()]
            elif line.startswith("*D_NET"):
                _, name, cap = line.split()
                net = names.get(name, name)
                nets[net] = [float(cap) * units["C"], 0.0]
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif line.startswith("*END"):
                section = None
                net = None
            elif section == "res" and net is not None:
                fields = line.split()
                if len(fields) == 4:
                    nets[net][1] += float(fields[3]) * units["R"]
            elif line.startswith("*") and net is None and re.match(r"^\*\d+ ", line):
                key, name = line.split(None, 1)
                names[key] = name.strip().replace("\\", "")
    if units["C"] is None or units["R"] is None or not nets:
        fail(f"{path}: no units or no nets")
    return {name.replace("\\", ""): value for name, value in nets.items()}


def read_layers(path):
    nets = {}
    with open(path) as text:
        for line in text:
            fields = line.split()
            lengths = dict(field.split("=") for field in fields[2:])
            lengths["via"] = lengths.pop("vias")
            nets[fields[0].replace("\\", "")] = (fields[1], {key: float(value) for key, value in lengths.items()})
    if not nets:
        fail(f"{path}: no nets")
    return nets


def fit(rows, values, columns):
    """Least squares without an intercept, each coefficient kept positive."""
    matrix = numpy.array(rows)
    target = numpy.array(values)
    active = list(range(len(columns)))
    while True:
        solution, *_ = numpy.linalg.lstsq(matrix[:, active], target, rcond=None)
        if (solution > 0).all() or len(active) == 1:
            break
        active = [column for column, value in zip(active, solution) if value > 0]
    result = dict.fromkeys(columns, None)
    for column, value in zip(active, solution):
        result[columns[column]] = float(value)
    return result


def spread(values):
    values = numpy.array(values)
    return (f"{len(values):5d} mean {values.mean():+8.2f} sd {values.std():7.2f} "
            f"p5 {numpy.percentile(values, 5):+8.2f} p95 {numpy.percentile(values, 95):+8.2f} "
            f"min {values.min():+8.2f} max {values.max():+8.2f}")


def path_points(check):
    start = check["startpoint"]
    points = check["source_path"]
    for index, point in enumerate(points):
        if point["pin"] == start or point["pin"].startswith(start + "/"):
            return points[index:]
    fail(f"path to {check['endpoint']}: startpoint {start} not among its points")


def compare_paths(folder, name):
    extracted = json.load(open(folder / f"{name}.json"))["checks"]
    estimated = []
    missing = []
    for report in json.load(open(folder / f"{name}_estimate.json")):
        if "error" in report:
            missing.append(f"{report['endpoint']}: {report['error']}")
            estimated.append(None)
            continue
        checks = report.get("checks", [])
        if len(checks) != 1:
            fail(f"{name}: an estimate report holds {len(checks)} paths, not one")
        estimated.append(checks[0])
    if len(estimated) != len(extracted):
        fail(f"{name}: {len(extracted)} extracted paths, {len(estimated)} estimated")
    if len(missing) > len(extracted) // 10:
        fail(f"{name}: {len(missing)} of {len(extracted)} paths could not be timed on the estimate")
    for line in missing:
        print(f"  {name} path not timed on the estimate, {line}")
    slack, slew, net_delay = [], [], {"signal": [], "launch": [], "capture": []}
    other = []
    for ext, est in zip(extracted, estimated):
        if est is None:
            continue
        if ext["endpoint"] != est["endpoint"]:
            fail(f"{name}: endpoints differ, {ext['endpoint']} and {est['endpoint']}")
        ext_points, est_points = path_points(ext), path_points(est)
        if [p["pin"] for p in ext_points] != [p["pin"] for p in est_points]:
            other.append(ext["endpoint"])
            continue
        slack.append((est["slack"] - ext["slack"]) * 1e12)
        for index, (a, b) in enumerate(zip(ext_points, est_points)):
            slew.append((b["slew"] - a["slew"]) * 1e12)
            if index and "capacitance" not in a:
                delay_ext = a["arrival"] - ext_points[index - 1]["arrival"]
                delay_est = b["arrival"] - est_points[index - 1]["arrival"]
                net_delay["signal"].append((delay_est - delay_ext) * 1e12)
        net_delay["launch"].append((est_points[0]["arrival"] - ext_points[0]["arrival"]) * 1e12)
        if ext.get("target_clock_path") and est.get("target_clock_path"):
            capture = est["target_clock_path"][-1]["arrival"] - ext["target_clock_path"][-1]["arrival"]
            net_delay["capture"].append(capture * 1e12)
    if other:
        print(f"  {name}: {len(other)} paths run through other pins in the estimate and are left out of the comparison")
    if len(other) > len(extracted) // 10:
        fail(f"{name}: {len(other)} of {len(extracted)} paths differ between the two sides")
    return extracted, slack, slew, net_delay


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("extracted_spef", type=Path)
    parser.add_argument("net_layers", type=Path)
    parser.add_argument("--rc-out", type=Path)
    args = parser.parse_args()
    folder = args.folder

    for needed in ("setup.json", "setup_estimate.json", "hold.json", "hold_estimate.json",
                   "slew_extracted.txt", "slew_estimate.txt", "estimate_slow.spef"):
        if not (folder / needed).is_file():
            fail(f"{folder / needed} is missing")

    extracted = read_spef(args.extracted_spef)
    estimated = read_spef(folder / "estimate_slow.spef")
    layers = read_layers(args.net_layers)

    print("Nets: estimate over extraction, wire capacitance and resistance")
    for kind in ("SIGNAL", "CLOCK"):
        cap_ratio, res_ratio = [], []
        for net, (net_kind, lengths) in layers.items():
            if net_kind != kind or net not in extracted or net not in estimated:
                continue
            if sum(lengths.values()) < 5.0:
                continue
            cap_ext, res_ext = extracted[net]
            cap_est, res_est = estimated[net]
            if cap_ext > 0:
                cap_ratio.append(cap_est / cap_ext)
            if res_ext > 0 and res_est > 0:
                res_ratio.append(res_est / res_ext)
        if not cap_ratio:
            fail(f"no {kind.lower()} nets matched between the SPEF files")
        print(f"  {kind.lower():6s} capacitance ratio {spread(cap_ratio)}")
        print(f"  {kind.lower():6s} resistance ratio  {spread(res_ratio)}")

    print("Layer fit to the extracted nets (per um: resistance kohm, capacitance fF; vias apart)")
    fits = {}
    for kind in ("SIGNAL", "CLOCK"):
        rows, caps, resistances = [], [], []
        for net, (net_kind, lengths) in layers.items():
            if net_kind != kind or net not in extracted:
                continue
            rows.append([lengths.get(layer, 0.0) for layer in LAYERS + ["via"]])
            caps.append(extracted[net][0])
            resistances.append(extracted[net][1] / 1e3)
        used = [index for index, layer in enumerate(LAYERS) if sum(row[index] for row in rows) > 100.0]
        columns = [LAYERS[index] for index in used]
        cap_rows = [[row[index] for index in used] for row in rows]
        res_rows = [[row[index] for index in used] + [row[-1]] for row in rows]
        fits[kind] = (fit(cap_rows, caps, columns), fit(res_rows, resistances, columns + ["via"]))
        for layer in columns:
            cap, res = fits[kind][0][layer], fits[kind][1][layer]
            length = sum(row[columns.index(layer)] for row in cap_rows)
            print(f"  {kind.lower():6s} {layer}: {length:9.0f} um  c {cap if cap else 0:.4f}  r {res if res else 0:.5f}")
        print(f"  {kind.lower():6s} via: {sum(row[-1] for row in rows):9.0f} cuts  r {fits[kind][1]['via'] or 0:.5f} each")

    if args.rc_out:
        with open(args.rc_out, "w") as out:
            out.write("# generated by scripts/correlate.py: wire resistance (kohm/um) and capacitance (fF/um)\n")
            out.write("# of signal nets by layer, fitted to the extraction of a routed database\n")
            for layer in LAYERS:
                cap, res = fits["SIGNAL"][0].get(layer), fits["SIGNAL"][1].get(layer)
                if cap and res:
                    out.write(f"set_layer_rc -layer {layer} -resistance {res:.5e} -capacitance {cap:.5e}\n")

    for name, scene in (("setup", "SS"), ("hold", "FF")):
        paths, slack, slew, net_delay = compare_paths(folder, name)
        print(f"{name.capitalize()} paths at {scene}, estimate minus extraction (ps)")
        print(f"  slack      {spread(slack)}")
        print(f"  pin slew   {spread(slew)}")
        print(f"  net delay  {spread(net_delay['signal'])}")
        print(f"  launch clock arrival  {spread(net_delay['launch'])}")
        if net_delay["capture"]:
            print(f"  capture clock arrival {spread(net_delay['capture'])}")

    ext_slew = {line.split()[0]: max(map(float, line.split()[1:])) for line in open(folder / "slew_extracted.txt")}
    est_slew = {line.split()[0]: max(map(float, line.split()[1:])) for line in open(folder / "slew_estimate.txt")}
    if set(ext_slew) != set(est_slew):
        fail("the slew pins differ between the two sides")
    differences = [est_slew[pin] - ext_slew[pin] for pin in ext_slew]
    print("Worst slew pins, estimate minus extraction (ps)")
    print(f"  slew       {spread(differences)}")
    ratios = numpy.array([ext_slew[pin] / est_slew[pin] for pin in ext_slew])
    print(f"  extraction over estimate: mean {ratios.mean():.2f} p95 {numpy.percentile(ratios, 95):.2f} max {ratios.max():.2f}")
    over = sum(1 for pin in ext_slew if ext_slew[pin] > 320.0)
    over_est = sum(1 for pin in est_slew if est_slew[pin] > 320.0)
    print(f"  over 320 ps: {over} extracted, {over_est} estimated")



if __name__ == "__main__":
    main()
