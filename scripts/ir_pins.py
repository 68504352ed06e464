#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# ir_pins.py : static drop of the top at the partitions' pins
# -----------------------------------------------------------------------------

import argparse
import concurrent.futures
import csv
import json
import os
import re
import subprocess
import sys
import time
import tomllib

NETS = ("VDD", "VSS")
PARTITION = "xbar_bank"


class Failure(Exception):
    pass


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
def read_grid(path):
    grid = {"layers": [], "cuts": [], "wires": {net: [] for net in NETS}, "vias": {net: [] for net in NETS},
            "insts": []}
    try:
        handle = open(path)
    except OSError as error:
        raise Failure(f"{path} cannot be read: {error}")
    with handle:
        inst = None
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            kind = words[0]
            if kind == "dbu":
                grid["dbu"] = int(words[1])
            elif kind == "layer":
                grid["layers"].append([words[1], float(words[2])])
            elif kind == "cut":
                grid["cuts"].append([words[1], words[2], words[3], float(words[4])])
            elif kind == "wire" and words[1] in NETS:
                grid["wires"][words[1]].append(" ".join(words[2:]))
            elif kind == "via" and words[1] in NETS:
                grid["vias"][words[1]].append(" ".join(words[2:]))
            elif kind == "inst":
                inst = {"name": words[1], "master": words[2], "kind": words[3], "orient": words[4],
                        "box": tuple(map(int, words[5:9])), "pins": {net: [] for net in NETS}}
                grid["insts"].append(inst)
            elif kind == "pin" and inst is not None and words[1] in NETS:
                inst["pins"][words[1]].append((words[2], *map(int, words[3:7])))
            else:
                raise Failure(f"{path} line {number} is not understood: {line.strip()}")
    if "dbu" not in grid or not grid["insts"]:
        raise Failure(f"{path} holds no database units or no instances")
    return grid


def read_sources(path, dbu):
    try:
        with open(path, "rb") as handle:
            table = tomllib.load(handle)
        sources = table["power"]["sources"]
    except (OSError, ValueError, KeyError) as error:
        raise Failure(f"{path} has no [power] sources: {error}")
    points = {}
    for net in NETS:
        if not sources.get(net):
            raise Failure(f"{path} has no source on {net}")
        points[net] = [(layer, round(x * dbu), round(y * dbu)) for layer, x, y in sources[net]]
    return points


def read_macro_power(path):
    try:
        with open(path, "rb") as handle:
            table = tomllib.load(handle)
    except (OSError, ValueError) as error:
        raise Failure(f"{path} cannot be read: {error}")
    return {master: milliwatts * 1e-3 for master, milliwatts in table.get("power", {}).get("macro_mw", {}).items()}


def read_partition(folder):
    """Power of the partition in its own run, and the current of each segment
    of its grid in that run (ir/NET.current.csv, amperes)."""
    report_path = os.path.join(folder, "report.json")
    try:
        with open(report_path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise Failure(f"{report_path} cannot be read: {error}")
    if not str(report.get("name", "")).startswith(PARTITION):
        raise Failure(f"{report_path} is the report of '{report.get('name')}', not of {PARTITION}")
    power = report.get("figures", {}).get("power_mw", {})
    power = power.get("value") if isinstance(power, dict) else power
    if not isinstance(power, (int, float)) or power <= 0:
        raise Failure(f"{report_path} has no power_mw figure")

    segments = {}
    for net in NETS:
        path = os.path.join(folder, "ir", f"{net}.current.csv")
        try:
            with open(path, newline="") as handle:
                rows = list(csv.reader(handle))
        except OSError as error:
            raise Failure(f"{path} cannot be read: {error}")
        if len(rows) < 2 or len(rows[0]) != 7:
            raise Failure(f"{path} holds no segment currents")
        try:
            segments[net] = [(a, float(ax), float(ay), b, float(bx), float(by), float(amps))
                             for a, ax, ay, b, bx, by, amps in rows[1:]]
        except ValueError as error:
            raise Failure(f"{path}: {error}")
    return power * 1e-3, segments


def read_power(path, macro_power):
    """Power of each instance in the top's own sign-off run, with the macros'
    added power as that run adds it."""
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        raise Failure(f"{path} cannot be read: {error}")
    if not rows or not {"instance", "cell", "total_w"} <= set(rows[0]):
        raise Failure(f"{path} has no instance, cell and total_w columns")
    power = {}
    for row in rows:
        power[row["instance"]] = float(row["total_w"]) + macro_power.get(row["cell"], 0.0)
    return power


# -----------------------------------------------------------------------------
# Network
# -----------------------------------------------------------------------------
def to_top(inst, x, y):
    """A point of the partition's own frame on one instance."""
    x0, y0, x1, y1 = inst["box"]
    if inst["orient"] not in ("R0", "MY", "MX", "R180"):
        raise Failure(f"{inst['name']} is placed {inst['orient']}")
    x = x1 - x if inst["orient"] in ("MY", "R180") else x0 + x
    y = y1 - y if inst["orient"] in ("MX", "R180") else y0 + y
    return x, y


def to_local(inst, shape):
    layer, sx0, sy0, sx1, sy1 = shape
    ax, ay = to_top(inst, 0, 0)
    bx, by = to_top(inst, 1, 1)
    xs = sorted(((sx0 - ax) * (bx - ax), (sx1 - ax) * (bx - ax)))
    ys = sorted(((sy0 - ay) * (by - ay), (sy1 - ay) * (by - ay)))
    return layer, xs[0], ys[0], xs[1], ys[1]


def partition_points(segments, pins, dbu):
    """Current of each via from a pin shape down into the partition, at its
    point on the pin layer, and the current of vias under other straps."""
    layers = {pin[0] for pin in pins}
    points = []
    off_pins = 0.0
    for a, ax, ay, b, bx, by, amps in segments:
        if (a in layers) == (b in layers):
            continue
        layer, x, y = (a, ax, ay) if a in layers else (b, bx, by)
        x, y = round(x * dbu), round(y * dbu)
        if any(pin[0] == layer and pin[1] <= x <= pin[3] and pin[2] <= y <= pin[4] for pin in pins):
            points.append((layer, x, y, abs(amps)))
        else:
            off_pins += abs(amps)
    return points, off_pins


def link_point(layer, x0, y0, x1, y1, centre):
    """Point of a pin shape nearest to the pin's centre, on the shape's centre line."""
    cx, cy = centre
    if x1 - x0 >= y1 - y0:
        return layer, min(max(cx, x0), x1), (y0 + y1) // 2
    return layer, (x0 + x1) // 2, min(max(cy, y0), y1)


def pin_centre(shapes):
    return ((min(s[1] for s in shapes) + max(s[3] for s in shapes)) // 2,
            (min(s[2] for s in shapes) + max(s[4] for s in shapes)) // 2)


def write_network(path, grid, net, sources, loads, extra_wires):
    with open(path, "w") as out:
        out.write(f"dbu {grid['dbu']}\n")
        for name, resistance in grid["layers"]:
            out.write(f"layer {name} {resistance!r}\n")
        for name, bottom, top, resistance in grid["cuts"]:
            out.write(f"cut {name} {bottom} {top} {resistance!r}\n")
        for wire in grid["wires"][net]:
            out.write(f"wire {wire}\n")
        for layer, x0, y0, x1, y1 in extra_wires:
            out.write(f"wire {layer} {x0} {y0} {x1} {y1}\n")
        for via in grid["vias"][net]:
            out.write(f"via {via}\n")
        for layer, x, y in sources:
            out.write(f"source {layer} {x} {y}\n")
        for number, (name, records) in enumerate(loads):
            out.write(f"load {number} {name}\n")
            for record in records:
                out.write(f"{record[0]} {number} {' '.join(str(value) for value in record[1:])}\n")


def build_loads(grid, net, mode, supply, power, partition_power, scale, partition_taps):
    """Loads of one net: cells at their rail, macros as the sign-off check
    models them, partitions at their centre node or at their pins."""
    loads = []
    extra_wires = []
    kinds = {"cell": 0.0, "macro": 0.0, "partition": 0.0}
    for inst in grid["insts"]:
        shapes = inst["pins"][net]
        if not shapes:
            continue
        name = inst["name"].replace("\\", "")
        amps = power.get(name, 0.0) / supply
        if inst["kind"] == "cell":
            if amps <= 0.0:
                continue
            layer, x0, y0, x1, y1 = shapes[0]
            loads.append((name, [("tap", layer, (x0 + x1) // 2, (y0 + y1) // 2, f"{amps:.6e}")]))
            kinds["cell"] += amps
            continue

        if inst["master"] == PARTITION and mode == "pins":
            taps = partition_taps(inst, net)
            loads.append((name, [("tap", layer, x, y, f"{tap_amps:.6e}") for layer, x, y, tap_amps in taps]))
            kinds["partition"] += sum(tap[3] for tap in taps)
            extra_wires.extend(shapes)
            continue

        if inst["master"] == PARTITION:
            amps = (amps + partition_power / supply) * scale.get(name, 1.0)
            kinds["partition"] += amps
        else:
            kinds["macro"] += amps
        # The sign-off check's model of a block: its pin shapes are wires of
        # the grid, and its current is drawn at one node tied to a point of
        # each shape.
        centre = pin_centre(shapes)
        records = [("star", f"{amps:.6e}", *centre)]
        for shape in shapes:
            extra_wires.append(shape)
            records.append(("link", *link_point(*shape, centre)))
        loads.append((name, records))
    return loads, extra_wires, kinds


def run_solver(solver, network, prefix):
    started = time.time()
    result = subprocess.run([solver, network, prefix], capture_output=True, text=True)
    summary = {"errors": [], "seconds": time.time() - started}
    for line in result.stdout.splitlines():
        key, _, value = line.partition(" ")
        if key == "error":
            summary["errors"].append(value)
        elif key == "worst":
            drop, layer, x, y = value.split()
            summary["worst"] = {"drop_v": float(drop), "layer": layer, "x_um": float(x), "y_um": float(y)}
        elif key:
            summary[key] = float(value)
    if result.returncode not in (0, 1) or "worst" not in summary:
        summary["errors"].append(f"solver exit {result.returncode}: {result.stderr.strip()[-300:]}")
    return summary


def read_load_drops(path):
    with open(path, newline="") as handle:
        return {row["load"]: row for row in csv.DictReader(handle)}


# -----------------------------------------------------------------------------
# Sign-off's figures
# -----------------------------------------------------------------------------
def read_signoff_drops(path):
    """Worst drop of each rail in the top's sign-off report, in percent, with its place."""
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise Failure(f"{path} cannot be read: {error}")
    if not str(report.get("name", "")).startswith("xbar_tile"):
        raise Failure(f"{path} is the report of '{report.get('name')}', not of xbar_tile")
    group = report.get("checks", {}).get("ir")
    if not isinstance(group, dict):
        raise Failure(f"{path} has no ir check")
    drops = {}
    for item in group.get("items", []):
        match = re.match(r"drop/(\w+)$", str(item.get("name", "")))
        figure = re.match(r"\s*([\d.]+) %.*? at (\S+) \(", str(item.get("text", "")))
        if match and figure:
            drops[match.group(1)] = {"pct": float(figure.group(1)), "instance": figure.group(2)}
    for net in NETS:
        if net not in drops:
            raise Failure(f"{path} has no drop/{net} item with a figure and a place")
    return drops


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Static drop of xbar_tile with each partition's current at its pins")
    parser.add_argument("--grid", required=True, help="grid and supply pins written by scripts/ir_pins.tcl")
    parser.add_argument("--sources", required=True, help="TOML with [power] sources (the top's bump feed points)")
    parser.add_argument("--limits", required=True, help="TOML with [power] macro_mw of the top")
    parser.add_argument("--power", required=True, help="power/instances.tsv of the top's sign-off run")
    parser.add_argument("--partition", required=True, help="output folder of the partition's sign-off run")
    parser.add_argument("--signoff-report", required=True, help="report.json of the top's sign-off run")
    parser.add_argument("--solver", required=True, help="ir_solve binary")
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--supply", type=float, default=0.7, help="supply voltage at TT (V)")
    parser.add_argument("--tolerance", type=float, default=0.15,
                        help="allowed difference from sign-off's centre-node figures (percent of the supply)")
    parser.add_argument("--scale", action="append", default=[], metavar="INSTANCE=FACTOR",
                        help="scale one partition's current (a test input)")
    parser.add_argument("--ohms", action="append", default=[], metavar="LAYER=OHMS",
                        help="resistance of a layer in place of the database's (ohm a square, or a cut)")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    started = time.time()
    failures = []
    scale = {}
    for entry in args.scale:
        name, _, factor = entry.partition("=")
        scale[name] = float(factor)
    try:
        grid = read_grid(args.grid)
        for entry in args.ohms:
            name, _, value = entry.partition("=")
            layers = [layer for layer in grid["layers"] + grid["cuts"] if layer[0] == name]
            if not layers:
                raise Failure(f"--ohms names {name}, which is no layer of {args.grid}")
            layers[0][-1] = float(value)
        sources = read_sources(args.sources, grid["dbu"])
        power = read_power(args.power, read_macro_power(args.limits))
        partition_power, segments = read_partition(args.partition)
        signoff = read_signoff_drops(args.signoff_report)
        partitions = [inst for inst in grid["insts"] if inst["master"] == PARTITION]
        if not partitions:
            raise Failure(f"{args.grid} holds no {PARTITION} instance")
        unknown = set(scale) - {inst["name"] for inst in partitions}
        if unknown:
            raise Failure(f"--scale names {sorted(unknown)[0]}, which is no {PARTITION} instance")
        names = {inst["name"].replace("\\", "") for inst in grid["insts"]}
        missing = {name for name, watts in power.items() if watts > 0.0} - names
        if missing:
            raise Failure(f"{args.power} lists {len(missing)} instances that the database lacks,"
                          f" {sorted(missing)[0]} first")
        print(f"note  {len(names - set(power))} of the database's {len(names)} instances have no power"
              f" in {args.power} and draw none")
        pin_points = {}
        for net in NETS:
            local_pins = [to_local(partitions[0], shape) for shape in partitions[0]["pins"][net]]
            pin_points[net], off_pins = partition_points(segments[net], local_pins, grid["dbu"])
            amps = sum(point[3] for point in pin_points[net])
            print(f"note  {PARTITION} {net}: {1e3 * amps:.3f} mA at {len(pin_points[net])} points of"
                  f" {len(local_pins)} pin shapes in its own run, {1e3 * off_pins:.3f} mA under its other straps")
            if abs(amps * args.supply - partition_power) > 0.01 * partition_power:
                raise Failure(f"{PARTITION} {net}: its pins carry {1e3 * amps * args.supply:.3f} mW in its"
                              f" own run, its report {1e3 * partition_power:.3f} mW")
    except Failure as error:
        print(f"FAIL  {error}")
        print("ir_pins: 1 failures")
        return 1
    os.makedirs(args.out, exist_ok=True)

    def partition_taps(inst, net):
        return [(layer, *to_top(inst, x, y), amps * scale.get(inst["name"], 1.0))
                for layer, x, y, amps in pin_points[net]]

    # Networks, the partitions at their pins and at their centre nodes
    jobs = []
    totals = {}
    for mode in ("pins", "centre"):
        for net in NETS:
            loads, extra_wires, kinds = build_loads(grid, net, mode, args.supply, power, partition_power, scale,
                                                    partition_taps)
            totals[(mode, net)] = kinds
            network = os.path.join(args.out, f"{mode}_{net}.net")
            write_network(network, grid, net, sources[net], loads, extra_wires)
            jobs.append((mode, net, network, os.path.join(args.out, f"{mode}_{net}")))
    with concurrent.futures.ThreadPoolExecutor(max(1, args.jobs)) as pool:
        summaries = dict(zip([(mode, net) for mode, net, _, _ in jobs],
                             pool.map(lambda job: run_solver(args.solver, job[2], job[3]), jobs)))

    # Worst places
    partition_names = {inst["name"] for inst in partitions}
    rails = {}
    for (mode, net), summary in summaries.items():
        for error in summary["errors"]:
            failures.append(f"{mode} {net}: {error}")
        if summary["errors"]:
            continue
        drops = read_load_drops(os.path.join(args.out, f"{mode}_{net}.loads.csv"))
        groups = {
            "pins": [("partition_pins", [row for name, row in drops.items() if name in partition_names]),
                     ("own", [row for name, row in drops.items() if name not in partition_names])],
            "centre": [("centre", list(drops.values()))],
        }
        for key, rows in groups[mode]:
            if not rows:
                failures.append(f"{mode} {net}: no load for {key}")
                continue
            worst = max(rows, key=lambda row: float(row["drop_v"]))
            entry = {"drop_pct": round(100.0 * float(worst["drop_v"]) / args.supply, 4),
                     "drop_mv": round(1e3 * float(worst["drop_v"]), 3), "instance": worst["load"],
                     "layer": worst["layer"], "x_um": float(worst["x_um"]), "y_um": float(worst["y_um"])}
            rails.setdefault(net, {})[key] = entry
        rails.setdefault(net, {})[f"{mode}_run"] = {
            "nodes": int(summary["nodes"]), "resistors": int(summary["resistors"]),
            "sources": int(summary["sources"]), "current_ma": round(1e3 * summary["current_a"], 3),
            "seconds": round(summary["seconds"], 1)}

    # Centre nodes against sign-off
    for net in NETS:
        centre = rails.get(net, {}).get("centre")
        if centre is None:
            continue
        reference = signoff[net]
        rails[net]["signoff"] = reference
        difference = centre["drop_pct"] - reference["pct"]
        line = (f"{net} with each partition at its centre node: {centre['drop_pct']:.3f}% at {centre['instance']},"
                f" sign-off {reference['pct']:.3f}% at {reference['instance']}"
                f" (difference {difference:+.3f}, tolerance {args.tolerance})")
        if abs(difference) > args.tolerance:
            failures.append(line)
        else:
            print(f"PASS  {line}")
        if centre["instance"] != reference["instance"]:
            print(f"note  {net}: the worst centre node is {centre['instance']}, sign-off's {reference['instance']}")

    for net in NETS:
        for key, label in (("partition_pins", "at the partitions' pins"), ("own", "at the top's own instances")):
            entry = rails.get(net, {}).get(key)
            if entry:
                print(f"note  {net} {label}: {entry['drop_pct']:.3f}% ({entry['drop_mv']:.2f} mV) at"
                      f" {entry['instance']} ({entry['x_um']:.3f}, {entry['y_um']:.3f}) on {entry['layer']}")
        for mode in ("pins", "centre"):
            kinds = totals[(mode, net)]
            print(f"note  {net} {mode}: cells {1e3 * kinds['cell']:.2f} mA, macros {1e3 * kinds['macro']:.2f} mA,"
                  f" partitions {1e3 * kinds['partition']:.2f} mA")

    report = {
        "design": "xbar_tile",
        "grid": os.path.abspath(args.grid),
        "partition_run": os.path.abspath(args.partition),
        "signoff_report": os.path.abspath(args.signoff_report),
        "supply_v": args.supply,
        "ohms": {name: values[-1] for name, *values in grid["layers"] + grid["cuts"]},
        "tolerance_pct": args.tolerance,
        "scale": scale,
        "rails": rails,
        "failures": failures,
        "seconds": round(time.time() - started, 1),
    }
    with open(os.path.join(args.out, "ir_pins.json"), "w") as handle:
        json.dump(report, handle, indent=2)
        handle.write("\n")

    for line in failures:
        print(f"FAIL  {line}")
    print(f"ir_pins: {'pass' if not failures else f'{len(failures)} failures'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
