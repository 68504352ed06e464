#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gatesim_bank_stage.py : extra write-bus stage in front of one bank
# -----------------------------------------------------------------------------
# Copies a top netlist and puts one register stage on every write-bus input
# of one bank instance (default u_bank5). That bank is then written one cycle
# later than the others, which gate_latency.py must report as a spread.

import argparse
import re
import sys
from pathlib import Path

BUS_PORTS = {"wr0_data": 64, "wr0_valid": 1, "wr0_soc": 1,
             "wr1_data": 64, "wr1_valid": 1, "wr1_soc": 1, "wr_tick": 1}

STAGE = """
module gatesim_stage #(parameter int WIDTH = 1) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);
  always_ff @(posedge clk) q <= d;
endmodule
"""

parser = argparse.ArgumentParser()
parser.add_argument("--bank", default="u_bank5")
parser.add_argument("source")
parser.add_argument("target")
args = parser.parse_args()

text = Path(args.source).read_text()
instance = re.search(rf"^\s*xbar_bank\s+\\?{args.bank}\s*\((.*?)\);", text, flags=re.M | re.S)
if not instance:
    sys.exit(f"gatesim_bank_stage: {args.bank} not found in {args.source}")
body = instance.group(1)
clock = re.search(r"\.clk\s*\(([^()]*)\)", body).group(1).strip()

# Bus pins of the bank move to the stage outputs
wires = []
stages = []
for port, width in BUS_PORTS.items():
    pin = re.search(rf"\.{port}\s*\(([^()]*)\)", body)
    if not pin:
        sys.exit(f"gatesim_bank_stage: {args.bank} has no pin {port}")
    net = f"gatesim_{args.bank}_{port}"
    body = body.replace(pin.group(0), f".{port}({net})")
    wires.append(f"  wire [{width - 1}:0] {net};\n")
    stages.append(f"  gatesim_stage #(.WIDTH({width})) u_gatesim_{args.bank}_{port} "
                  f"(.clk({clock} ), .d({pin.group(1).strip()} ), .q({net}));\n")

line_start = text.rfind("\n", 0, instance.start(1)) + 1
top_end = instance.end(1) + re.search(r"^endmodule", text[instance.end(1):], flags=re.M).start()
patched = (text[:line_start] + "".join(wires) + text[line_start:instance.start(1)] + body
           + text[instance.end(1):top_end] + "".join(stages) + text[top_end:] + STAGE)
Path(args.target).write_text(patched)
print(f"gatesim_bank_stage: {len(stages)} write-bus pins of {args.bank} delayed by one stage")
