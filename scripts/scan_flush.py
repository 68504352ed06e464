#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scan_flush.py : scan shift flush of stitched netlists in Verilator
# -----------------------------------------------------------------------------

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

UDP_MODELS = """
module altos_dff_model (output reg q, input v, input clk, input d, input xcr);
  always @(posedge clk) q <= d;
endmodule

module altos_dff_err_model (output q, input clk, input d);
  assign q = 1'b0;
endmodule

module altos_latch_model (output reg q, input v, input clk, input d);
  always_latch if (clk) q = d;
endmodule
"""

CELL_FLAVORS = ("R", "L", "SL")


def fail(message):
    print(f"SCAN FLUSH FAIL: {message}")
    sys.exit(1)


# -----------------------------------------------------------------------------
# Cell models
# -----------------------------------------------------------------------------
# Verilator has no UDP tables, so each sequential UDP of the kit's models is
# swapped for a small behavioural module. Specify blocks are dropped, and the
# delayed_* copies that their timing checks would drive are tied to the pins.
def convert_module(text):
    text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S)
    delayed = []
    for declaration in re.findall(r"^\s*wire\s+([^;]*delayed_[^;]*);", text, flags=re.M):
        delayed += [name.strip() for name in declaration.split(",") if name.strip().startswith("delayed_")]
    assigns = "".join(f"\tassign {name} = {name[len('delayed_'):]};\n" for name in delayed)
    text = re.sub(r"^endmodule\b", assigns + "endmodule", text, flags=re.M)
    count = 0

    def instance(match):
        nonlocal count
        count += 1
        return f"{match.group(1)}{match.group(2)}_model u_udp{count} ("

    return re.sub(r"^(\s*)(altos_\w+)\s*\(", instance, text, flags=re.M)


def write_cell_models(cell_dir, target):
    modeled = {"altos_dff", "altos_dff_err", "altos_latch"}
    sources = sorted(Path(cell_dir).glob("asap7sc7p5t_*_RVT_*.v"))
    if not sources:
        fail(f"no cell models in {cell_dir}")
    modules = []
    skipped = []
    for source in sources:
        text = source.read_text()
        text = re.sub(r"\bprimitive\b.*?\bendprimitive\b", "", text, flags=re.S)
        for body in re.findall(r"^module\b.*?^endmodule\b", text, flags=re.S | re.M):
            name = re.match(r"module\s+(\w+)", body).group(1)
            used = set(re.findall(r"^\s*(altos_\w+)\s*\(", body, flags=re.M))
            if used - modeled:
                skipped.append(name)
                continue
            modules.append(convert_module(body))
    empty = Path(cell_dir) / "empty.v"
    if empty.exists():
        modules += re.findall(r"^module\b.*?^endmodule\b", empty.read_text(), flags=re.S | re.M)
    rvt = "\n\n".join(modules)
    lines = ["// Run-time copy of the ASAP7 RVT models, made by scripts/scan_flush.py", UDP_MODELS]
    for flavor in CELL_FLAVORS:
        lines.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", rvt))
    target.write_text("\n".join(lines) + "\n")
    return skipped


# -----------------------------------------------------------------------------
# Chain table
# -----------------------------------------------------------------------------
def read_report(path):
    chains = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 7 and words[0].isdigit():
            chains[int(words[0])] = {"to": words[2], "flops": int(words[3]), "latches": int(words[4])}
    if not chains:
        fail(f"no chain table in {path}")
    return chains


def count_cells(netlist, pattern):
    return len(re.findall(pattern, netlist, flags=re.M))


def top_ports(netlist, design):
    start = re.search(rf"^module\s+{design}\b[^;]*;", netlist, flags=re.M)
    if not start:
        fail(f"module {design} not found in the netlist")
    ports = []
    for line in netlist[start.end():].splitlines():
        match = re.match(r"\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;", line)
        if match:
            direction, msb, lsb, name = match.groups()
            ports.append((direction, name, abs(int(msb) - int(lsb)) + 1 if msb else 1))
        elif line.strip():
            break
    return ports


# -----------------------------------------------------------------------------
# Chain order in the netlist
# -----------------------------------------------------------------------------
# After clock tree and hold repair a scan link can pass through buffers (and
# in principle inverter pairs). Each chain is followed from its scan_in port
# through such cells, and its flops must come in the order of the chain table.
OUTPUT_PINS = {"Y", "QN", "Q", "L", "H", "GCLK", "CON", "SN"}


def plain(name):
    return name.strip().lstrip("\\").replace("\\", "")


def read_order(path):
    order = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "order" and words[1].isdigit():
            order[int(words[1])] = [plain(word) for word in words[2:]]
    return order


def bus_bits(expression, width):
    expression = expression.strip()
    if expression.startswith("{"):
        return [plain(part) for part in expression.strip("{}").split(",")][::-1]
    if width == 1:
        return [plain(expression)]
    match = re.fullmatch(r"(\\?\S+?)\s*\[(\d+):(\d+)\]", expression)
    if match:
        name, msb, lsb = match.group(1), int(match.group(2)), int(match.group(3))
        step = 1 if msb >= lsb else -1
        return [f"{plain(name)}[{bit}]" for bit in range(lsb, msb + step, step)]
    return [f"{plain(expression)}[{bit}]" for bit in range(width)]


def read_cells(netlist, block="", block_widths=None):
    loads = {}
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", netlist, flags=re.M | re.S):
        master, name = match.group(1), plain(match.group(2))
        if master == "module":
            continue
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", match.group(3)):
            if not expression.strip():
                continue
            if master == block:
                for bit, net in enumerate(bus_bits(expression, block_widths.get(pin, 1))):
                    label = f"{pin}[{bit}]" if block_widths.get(pin, 1) > 1 else pin
                    pins[label] = net
            else:
                pins[pin] = plain(expression)
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS and not (master == block and pin.startswith("scan_out")):
                loads.setdefault(net, []).append((name, pin))
    return cells, loads


def is_buffer(master):
    return re.match(r"^(BUF|HB|CKBUF)[^_]*_ASAP7", master) is not None


def is_inverter(master):
    return re.match(r"^(INV|CKINV)[^_]*_ASAP7", master) is not None


def next_sinks(net, cells, loads, block, ports):
    sinks = []
    pending = [(net, 0, 0)]
    seen = set()
    while pending:
        net, through, inverted = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in ports:
            sinks.append(("port", net, through, inverted))
        for name, pin in loads.get(net, []):
            master, pins = cells[name]
            if pin == "SI" and master.startswith("SDF"):
                sinks.append(("flop", name, through, inverted))
            elif pin == "D" and name.startswith("scan_lockup"):
                sinks.append(("latch", name, through, inverted))
            elif master == block and pin.startswith("scan_in"):
                sinks.append(("block", f"{name}/{pin}", through, inverted))
            elif pin == "A" and (is_buffer(master) or is_inverter(master)) and "Y" in pins:
                pending.append((pins["Y"], through + is_buffer(master), inverted + is_inverter(master)))
    return sinks


def check_order(netlist, design, report, block="", block_netlist=""):
    order = read_order(report)
    if not order:
        fail(f"no chain order in {report}")
    widths = {}
    if block:
        widths = {name: width for _, name, width in top_ports(Path(block_netlist).read_text(), block)}
    cells, loads = read_cells(netlist, block, widths)
    outputs = {f"scan_out[{bit}]" for direction, name, width in top_ports(netlist, design)
               if name == "scan_out" for bit in range(width)}
    problems = []
    for index, names in sorted(order.items()):
        net = f"scan_in[{index}]"
        found = []
        buffers = 0
        inverters = 0
        end = ""
        kind = ""
        while True:
            sinks = next_sinks(net, cells, loads, block, outputs)
            if len(sinks) != 1:
                last = found[-1] if found else net
                if sinks:
                    names_reached = " ".join(sink[1] for sink in sinks[:4])
                    end = f"{last}, which reaches {len(sinks)} scan inputs ({names_reached})"
                else:
                    end = f"{last} after {len(found)} cells, which reaches no scan input"
                break
            kind, name, through, inverted = sinks[0]
            buffers += through
            inverters += inverted
            if kind in ("port", "block"):
                end = name
                break
            found.append(name)
            master, pins = cells[name]
            net = pins.get("QN" if kind == "flop" else "Q", "")
        if kind == "block":
            # The block's own chain leads on to a scan_out port of the top.
            instance, pin = name.split("/")
            out_net = cells[instance][1].get(pin.replace("scan_in", "scan_out"), "")
            sinks = next_sinks(out_net, cells, loads, block, outputs)
            if len(sinks) != 1 or sinks[0][0] != "port":
                problems.append(f"chain {index}: {instance} {pin.replace('scan_in', 'scan_out')} reaches "
                                f"{' '.join(sink[1] for sink in sinks) or 'nothing'}")
                continue
            buffers += sinks[0][2]
            inverters += sinks[0][3]
            end = f"{name} .. {sinks[0][1]}"
        elif end != f"scan_out[{index}]":
            problems.append(f"chain {index}: ends at {end or 'nothing'}")
            continue
        if found != names:
            position = next((place for place, (a, b) in enumerate(zip(found, names)) if a != b),
                            min(len(found), len(names)))
            problems.append(f"chain {index}: {len(found)} cells in the netlist, {len(names)} in the table, "
                            f"first difference at position {position} "
                            f"({found[position] if position < len(found) else '-'} against "
                            f"{names[position] if position < len(names) else '-'})")
            continue
        if inverters % 2:
            problems.append(f"chain {index}: {inverters} inverters on its links, which the flush bench "
                            f"does not expect")
            continue
        print(f"chain {index} order: {len(found)} cells as in the table, {buffers} buffers and "
              f"{inverters} inverters on the links, ends at {end}")
    for problem in problems:
        print(f"SCAN FLUSH FAIL {problem}")
    return problems


# -----------------------------------------------------------------------------
# Simulation copy
# -----------------------------------------------------------------------------
# OpenROAD can name a tie cell after the net it drives (scan_tie_lo), which
# Verilator rejects. The copy for simulation renames such instances.
def renamed_copy(text, target):
    nets = set(re.findall(r"^\s*(?:wire|input|output|inout)\s*(?:\[[^\]]*\])?\s*(\\\S+|\w+)\s*;", text, flags=re.M))
    clashes = []

    def rename(match):
        master, name, rest = match.groups()
        if name in nets and master.strip() != "module":
            clashes.append(name)
            escape = "\\" if name.startswith("\\") else ""
            return f"{master} {escape}renamed_{name.lstrip(escape)}{rest}"
        return match.group(0)

    text = re.sub(r"^(\s*\w+)\s+(\\\S+|\w+)(\s*\()", rename, text, flags=re.M)
    target.write_text(text)
    return clashes


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--block", default="", help="hardened block module name")
    parser.add_argument("--block-netlist", default="")
    parser.add_argument("--block-report", default="")
    parser.add_argument("--models", default="", help="SRAM models")
    parser.add_argument("--cells", required=True, help="kit's stdcell model folder")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--clocks", default="clk pclk")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    start = time.time()

    # Expected length of every chain
    chains = read_report(args.report)
    netlist = Path(args.netlist).read_text()
    flops = count_cells(netlist, r"^\s*SDFH\w+\s")
    total = flops
    if args.block:
        block_chains = read_report(args.block_report)
        block_netlist = Path(args.block_netlist).read_text()
        block_flops = count_cells(block_netlist, r"^\s*SDFH\w+\s")
        instances = count_cells(netlist, rf"^\s*{args.block}\s")
        total += instances * block_flops
        entered = set()
        for index, chain in chains.items():
            match = re.fullmatch(r"(\S+)/scan_in\[(\d+)\]", chain["to"])
            if match:
                entered.add((match.group(1), int(match.group(2))))
                chain["flops"] += block_chains[int(match.group(2))]["flops"]
        if len(entered) != instances * len(block_chains):
            fail(f"{len(entered)} block chains entered, {instances * len(block_chains)} expected")
    on_chains = sum(chain["flops"] for chain in chains.values())
    print(f"scan flops in the netlists: {total}, on chains: {on_chains}")
    if total != on_chains:
        fail(f"{total - on_chains} scan flops are on no chain")

    # Chain order against the table
    # A difference is reported here and fails the run after the flush, so
    # that the flush still shows which chains shift.
    order_problems = check_order(netlist, args.design, args.report, args.block, args.block_netlist)
    if args.block:
        order_problems += check_order(block_netlist, args.block, args.block_report)

    # Bench configuration and DUT
    count = max(chains) + 1
    if sorted(chains) != list(range(count)):
        fail("chain numbers are not contiguous")
    lengths = ", ".join(str(chains[index]["flops"]) for index in range(count))
    (out / "scan_flush_config.svh").write_text(
        "// Generated by scripts/scan_flush.py\n"
        f"localparam int CHAINS = {count};\n"
        f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n")
    clocks = args.clocks.split()
    connections = []
    for direction, name, width in top_ports(netlist, args.design):
        if name in clocks:
            signal = "clk"
        elif name in ("scan_en", "test_mode", "scan_in", "scan_out"):
            signal = name
        elif direction == "input":
            signal = f"{width}'d0"
        else:
            signal = ""
        connections.append(f"    .{name}({signal})")
    (out / "scan_flush_dut.svh").write_text(
        "// Generated by scripts/scan_flush.py\n"
        f"  {args.design} dut (\n" + ",\n".join(connections) + "\n  );\n")

    # Cell models
    cells = out / "asap7_cells.v"
    skipped = write_cell_models(args.cells, cells)
    print(f"cell models: {cells} ({len(skipped)} cells without a model: {' '.join(skipped)})")

    # Build
    sources = [str(cells)] + args.models.split()
    copies = [(args.block, args.block_netlist)] if args.block else []
    for design, path in copies + [(args.design, args.netlist)]:
        copy = out / f"{design}.v"
        clashes = renamed_copy(Path(path).read_text(), copy)
        if clashes:
            print(f"{design}: instances named like a net, renamed in the copy: {' '.join(clashes)}")
        sources.append(str(copy))
    sources.append(args.bench)
    build = out / "obj"
    command = ["verilator", "--binary", "--timing", "-j", str(args.threads),
               "--timescale", "1ns/1ps", "--top-module", "scan_flush_tb", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-TIMESCALEMOD", "--x-assign", "fast",
               "--x-initial", "unique", "-MAKEFLAGS", "OPT_FAST=-O1", "-MAKEFLAGS", "OPT_SLOW=-O0", "-I" + str(out), "--Mdir", str(build),
               "-o", "scan_flush"] + sources
    with open(out / "build.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
    built = time.time()
    if result.returncode != 0:
        print((out / "build.log").read_text()[-3000:])
        fail(f"Verilator build failed, see {out / 'build.log'}")
    print(f"built in {built - start:.0f} s")

    # Run
    try:
        with open(out / "run.log", "w") as log:
            result = subprocess.run([str(build / "scan_flush"), "+verilator+rand+reset+2"],
                                    stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation timed out after {args.timeout} s")
    log = (out / "run.log").read_text()
    print(f"simulated in {time.time() - built:.0f} s")
    passed = set(int(index) for index in re.findall(r"^SCAN FLUSH PASS chain (\d+)", log, flags=re.M))
    failed = set(int(index) for index in re.findall(r"^SCAN FLUSH FAIL chain (\d+)", log, flags=re.M))
    for line in log.splitlines():
        if line.startswith("SCAN FLUSH"):
            print(line)
    missing = set(range(count)) - passed - failed
    if failed or missing or result.returncode != 0 or order_problems:
        if missing:
            print(f"SCAN FLUSH FAIL: no result for chains {sorted(missing)}")
        if order_problems:
            print(f"SCAN FLUSH FAIL: {len(order_problems)} chains differ from their chain table")
        print(f"SCAN FLUSH FAIL: {len(failed) + len(missing)} of {count} chains, exit code {result.returncode}")
        sys.exit(1)
    print(f"SCAN FLUSH PASS: {count} chains of {args.design}")


if __name__ == "__main__":
    main()
