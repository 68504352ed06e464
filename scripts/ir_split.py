#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# ir_split.py : static IR drop shared between partition and top
# -----------------------------------------------------------------------------

import argparse
import json
import re
import sys

# Limits of the statement of work, Targets (3% in all, shared between levels)
PARTITION_LIMIT = 0.5
TOP_LIMIT = 2.5
TOTAL_LIMIT = 3.0


def read_drops(path, design, failures):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        failures.append(f"{path} cannot be read: {error}")
        return None

    name = str(report.get("name", ""))
    if not name.startswith(design):
        failures.append(f"{path} is the report of '{name}', not of {design}")
        return None

    group = report.get("checks", {}).get("ir")
    if not isinstance(group, dict):
        failures.append(f"{path} has no ir check")
        return None
    for item in group.get("items", []):
        if item.get("status") not in ("pass", "ok"):
            print(f"note  {design} ir item {item.get('name')}: {item.get('status')}, {item.get('text', '')}")

    figures = group.get("figures", {})
    if "ir_drop_pct" not in figures:
        failures.append(f"{path} has no ir_drop_pct figure (ir check {group.get('status')})")
        return None
    drops = {}
    for figure, entry in figures.items():
        match = re.fullmatch(r"ir_drop(?:_(\w+?))?_pct", figure)
        if not match:
            continue
        value = entry.get("value") if isinstance(entry, dict) else entry
        if not isinstance(value, (int, float)):
            failures.append(f"{path}: {figure} has no number ({value!r})")
            continue
        drops[match.group(1) or "worst"] = float(value)
    return drops


def judge(label, value, limit, failures):
    line = f"{label} {value:.3f}% (limit {limit}%)"
    if value > limit:
        failures.append(line)
    else:
        print(f"PASS  {line}")


def main():
    parser = argparse.ArgumentParser(description="IR drop split between xbar_bank and xbar_tile")
    parser.add_argument("bank_report", help="report.json of the xbar_bank sign-off run")
    parser.add_argument("tile_report", help="report.json of the xbar_tile sign-off run")
    args = parser.parse_args()

    failures = []
    bank = read_drops(args.bank_report, "xbar_bank", failures)
    tile = read_drops(args.tile_report, "xbar_tile", failures)

    # Worst rail of each level, then the sum, since the drops add
    if bank is not None and tile is not None:
        judge("partition ir_drop_pct", bank["worst"], PARTITION_LIMIT, failures)
        judge("top ir_drop_pct", tile["worst"], TOP_LIMIT, failures)
        judge("partition and top together", bank["worst"] + tile["worst"], TOTAL_LIMIT, failures)
        for rail in sorted((set(bank) | set(tile)) - {"worst"}):
            if rail in bank and rail in tile:
                judge(f"rail {rail} together", bank[rail] + tile[rail], TOTAL_LIMIT, failures)

    for line in failures:
        print(f"FAIL  {line}")
    print(f"ir_split: {'pass' if not failures else f'{len(failures)} failures'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
