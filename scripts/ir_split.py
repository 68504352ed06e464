#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# ir_split.py : static IR drop shared between partition and top
# -----------------------------------------------------------------------------

import argparse
import json
import re
import sys

# Limits of the Pokeweed-XBAR design specification, section 10 (Verification):
# 3% of the supply on each rail, 0.5% of it inside a partition and 2.5% in
# the top's grid
PARTITION_LIMIT = 0.5
TOP_LIMIT = 2.5
TOTAL_LIMIT = 3.0
RAILS = ("VDD", "VSS")


def load(path, failures):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        failures.append(f"{path} cannot be read: {error}")
        return None


def signoff_drops(path, design, failures):
    """Worst drop of each rail in a sign-off report, in percent of the supply."""
    report = load(path, failures)
    if report is None:
        return None
    name = str(report.get("name", ""))
    if not name.startswith(design):
        failures.append(f"{path} is the report of '{name}', not of {design}")
        return None

    group = report.get("checks", {}).get("ir")
    if not isinstance(group, dict):
        failures.append(f"{path} has no ir check")
        return None
    drops = {}
    for item in group.get("items", []):
        rail = re.fullmatch(r"drop/(\w+)", str(item.get("name", "")))
        value = re.match(r"\s*([\d.]+) %", str(item.get("text", "")))
        if rail and value:
            drops[rail.group(1)] = (float(value.group(1)), item.get("text", ""))
    missing = [rail for rail in RAILS if rail not in drops]
    if missing:
        failures.append(f"{path} has no drop/{missing[0]} item with a figure (ir check {group.get('status')})")
        return None
    return drops


def pin_drops(path, failures):
    """Worst drop of each rail at the partitions' pins and at the top's own instances."""
    report = load(path, failures)
    if report is None:
        return None
    if report.get("design") != "xbar_tile" or "rails" not in report:
        failures.append(f"{path} is not a pin analysis of xbar_tile")
        return None
    drops = {}
    for rail in RAILS:
        entry = report["rails"].get(rail, {})
        pins = entry.get("partition_pins", {}).get("drop_pct")
        own = entry.get("own", {}).get("drop_pct")
        if not isinstance(pins, (int, float)) or not isinstance(own, (int, float)):
            failures.append(f"{path} has no partition pin and own drop on {rail}")
            return None
        drops[rail] = (float(pins), entry["partition_pins"], float(own), entry["own"])
    return drops


def judge(label, value, limit, failures):
    line = f"{label} {value:.3f}% (limit {limit}%)"
    if value > limit:
        failures.append(line)
    else:
        print(f"PASS  {line}")


def place(entry):
    return f"{entry.get('instance', '?')} ({entry.get('x_um', 0):.2f}, {entry.get('y_um', 0):.2f})"


def main():
    parser = argparse.ArgumentParser(description="IR drop split between xbar_bank and xbar_tile")
    parser.add_argument("bank_report", help="report.json of the xbar_bank sign-off run")
    parser.add_argument("tile_pins", help="ir_pins.json of the top's analysis with the partitions' pins")
    parser.add_argument("tile_report", help="report.json of the xbar_tile sign-off run, for its notes")
    args = parser.parse_args()

    failures = []
    bank = signoff_drops(args.bank_report, "xbar_bank", failures)
    pins = pin_drops(args.tile_pins, failures)
    tile = signoff_drops(args.tile_report, "xbar_tile", failures)

    # The partition's drop counts from its pins, so it adds to the top's drop
    # there, rail by rail
    if bank is not None and pins is not None:
        for rail in RAILS:
            partition, _ = bank[rail]
            at_pins, pin_entry, own, own_entry = pins[rail]
            judge(f"partition {rail}", partition, PARTITION_LIMIT, failures)
            judge(f"top {rail} at the partitions' pins, {at_pins:.3f}% at {place(pin_entry)}, and partition"
                  f" {partition:.3f}%:", at_pins + partition, TOTAL_LIMIT, failures)
            judge(f"top {rail} own instances, at {place(own_entry)}:", own, TOP_LIMIT, failures)
    if tile is not None:
        for rail in RAILS:
            print(f"note  sign-off's top {rail} at the partitions' centre nodes: {tile[rail][1]}")

    for line in failures:
        print(f"FAIL  {line}")
    print(f"ir_split: {'pass' if not failures else f'{len(failures)} failures'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
