#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gate_latency.py : bank write latency on the final netlists
# -----------------------------------------------------------------------------

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_flush import renamed_copy, write_cell_models  # noqa: E402

# Statement of work, Known risks: at most 10 cycles, identical in all banks
LATENCY_LIMIT = 10
LATENCY_SPREAD = 0
BANKS = 8


def fail(message):
    print(f"GATE LATENCY FAIL: {message}")
    sys.exit(1)


# -----------------------------------------------------------------------------
# Netlist checks
# -----------------------------------------------------------------------------
def module_ports(text, name):
    header = re.search(rf"^\s*module\s+{name}\s*\(([^;]*)\)\s*;", text, flags=re.M)
    if not header:
        fail(f"module {name} not found")
    return [port.strip() for port in header.group(1).split(",") if port.strip()]


def instances_of(text, master):
    found = {}
    for match in re.finditer(rf"^\s*{master}\s+(\\\S+|\w+)\s*\((.*?)\);", text, flags=re.M | re.S):
        name = match.group(1).lstrip("\\")
        found[name] = set(re.findall(r"\.(\w+)\s*\(", match.group(2)))
    return found


def cells_used(text):
    masters = set()
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(\s*\.", text, flags=re.M):
        masters.add(match.group(1))
    return masters


def modules_defined(paths):
    names = set()
    for path in paths:
        names.update(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), flags=re.M))
    return names


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def run_logged(command, log_path, timeout, what):
    try:
        with open(log_path, "w") as log:
            return subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"{what} stopped after {timeout} s")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", required=True, help="top netlist")
    parser.add_argument("--bank", required=True, help="partition netlist")
    parser.add_argument("--cells", required=True, help="kit's stdcell model folder")
    parser.add_argument("--models", required=True, help="SRAM models, probe package first")
    parser.add_argument("--bench", required=True, help="bench files, packages first")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    start = time.time()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Inputs
    models = args.models.split()
    bench = args.bench.split()
    for label, path in [("top netlist", args.tile), ("partition netlist", args.bank)]:
        if not Path(path).is_file():
            fail(f"{label} {path} not found")
    for path in models + bench:
        if not Path(path).is_file():
            fail(f"{path} not found")
    if not list(Path(args.cells).glob("asap7sc7p5t_*_RVT_*.v")):
        fail(f"no cell models in {args.cells}")
    tile = Path(args.tile).read_text()
    bank = Path(args.bank).read_text()
    print(f"top netlist:       {args.tile}")
    print(f"partition netlist: {args.bank}")

    # Every bank instance connects every partition port
    ports = set(module_ports(bank, "xbar_bank"))
    banks = instances_of(tile, "xbar_bank")
    if len(banks) != BANKS:
        fail(f"{len(banks)} xbar_bank instances in the top netlist, {BANKS} expected")
    for name, connected in sorted(banks.items()):
        if connected != ports:
            missing = " ".join(sorted(ports - connected))
            unknown = " ".join(sorted(connected - ports))
            fail(f"{name} ports differ from the partition netlist (unconnected: {missing or '-'}, "
                 f"unknown: {unknown or '-'})")
    print(f"bank instances:    {' '.join(sorted(banks))}, {len(ports)} ports each")

    # Run-time copies
    netlists = []
    for label, text in [("xbar_tile", tile), ("xbar_bank", bank)]:
        copy = out / f"{label}.v"
        clashes = renamed_copy(text, copy)
        if clashes:
            print(f"{label}: instances renamed in the copy, named like a net: {' '.join(clashes)}")
        netlists.append(str(copy))

    # Cell models
    cells = out / "asap7_cells.v"
    skipped = write_cell_models(args.cells, cells)
    defined = modules_defined([cells] + models) | {"xbar_bank"}
    unmodeled = sorted((cells_used(tile) | cells_used(bank)) - defined)
    if unmodeled:
        fail(f"no model for {' '.join(unmodeled)} ({len(skipped)} kit cells left out: {' '.join(skipped)})")

    # Build
    # The bench's main process becomes one coroutine of about 20 MB of C++,
    # which gcc takes over ten minutes to compile at -O1. The run is short, so
    # everything is compiled at -O0.
    sources = [str(cells)] + models + netlists[::-1] + bench
    build = out / "obj"
    command = ["verilator", "--binary", "--timing", "-j", str(args.threads),
               "--timescale", "1ns/1ps", "--top-module", "xbar_tile_tb",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-TIMESCALEMOD",
               "--x-assign", "unique", "--x-initial", "unique",
               "--output-split", "20000", "--output-split-cfuncs", "2000",
               "-MAKEFLAGS", "OPT_FAST=-O0", "-MAKEFLAGS", "OPT_SLOW=-O0",
               "--Mdir", str(build), "-o", "gate_latency"] + sources
    (out / "build.cmd").write_text(" ".join(command) + "\n")
    result = run_logged(command, out / "build.log", args.timeout, "Verilator build")
    built = time.time()
    if result.returncode != 0:
        print((out / "build.log").read_text()[-3000:])
        fail(f"Verilator build failed, see {out / 'build.log'}")
    print(f"built in {built - start:.0f} s ({args.threads} jobs)")

    # Latency run, from random start values as in the sign-off gate simulation
    run = [str(build / "gate_latency"), "+test=latency", "+verilator+rand+reset+2",
           f"+verilator+seed+{args.seed}"]
    (out / "run.cmd").write_text(" ".join(run) + "\n")
    result = run_logged(run, out / "run.log", args.timeout, "latency run")
    log = (out / "run.log").read_text()
    print(f"simulated in {time.time() - built:.0f} s, log {out / 'run.log'}")

    # Figures
    latency = {}
    for bank_index, cycles in re.findall(r"^bank (\d+) plane 0 latency (-?\d+) cycles", log, flags=re.M):
        latency[int(bank_index)] = int(cycles)
    verdict = re.findall(r"^BENCH (PASS|FAIL.*)$", log, flags=re.M)

    print()
    print("bank  plane 0 write latency (cycles)")
    for bank_index in range(BANKS):
        figure = latency.get(bank_index)
        print(f"{bank_index:<5} {figure if figure is not None else 'none'}")
    print()
    print(f"bench: {verdict[-1] if verdict else 'no verdict'}, exit code {result.returncode}")
    for line in re.findall(r"^(?:BENCH FAIL edge|%Error|%Fatal).*$", log, flags=re.M)[:10]:
        print(f"  {line}")

    # Verdict
    misses = []
    if not verdict or result.returncode != 0:
        misses.append(f"the latency run ended without a bench verdict or with exit code {result.returncode}")
    missing = [str(index) for index in range(BANKS) if latency.get(index, -1) < 0]
    if missing:
        misses.append(f"no latency figure for bank {' '.join(missing)}")
    figures = [cycles for cycles in latency.values() if cycles >= 0]
    if figures:
        over = [f"{index} ({cycles})" for index, cycles in sorted(latency.items()) if cycles > LATENCY_LIMIT]
        if over:
            misses.append(f"bank {', '.join(over)} over the limit of {LATENCY_LIMIT} cycles")
        spread = max(figures) - min(figures)
        if spread > LATENCY_SPREAD:
            misses.append(f"spread of {spread} cycles across banks ({min(figures)} to {max(figures)}), "
                          f"{LATENCY_SPREAD} allowed")
    if misses:
        for miss in misses:
            print(f"GATE LATENCY FAIL: {miss}")
        sys.exit(1)
    print(f"GATE LATENCY PASS: {figures[0]} cycles in all {BANKS} banks, limit {LATENCY_LIMIT} "
          f"({time.time() - start:.0f} s)")


if __name__ == "__main__":
    main()
