#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

parser = argparse.ArgumentParser(description="simulation models of the kit's cells under the netlist's cell names")
parser.add_argument("--out", required=True)
parser.add_argument("--flavors", nargs="+", default=["L", "SL", "R"])
args = parser.parse_args()

# KIT MODELS
# The kit ships Verilog for its RVT cells only. Every Vt flavor has the same functions and pins, so the RVT
# modules are written out again under each flavor's names. All three are written for every release, so that a
# netlist with any mix of LVT, SLVT and RVT cells finds its modules.
model_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
sources = sorted(glob.glob(os.path.join(model_dir, "asap7sc7p5t_*_RVT_*.v")))
if not sources:
    sys.exit(f"cell models: no kit models in {model_dir}")

primitives = {}
modules = {}
for path in sources:
    text = open(path).read()
    for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
        primitives.setdefault(match.group(1), match.group(0))
    for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.S | re.M):
        modules.setdefault(match.group(1), match.group(0))
if len(modules) < 150:
    sys.exit(f"cell models: only {len(modules)} cells read from {model_dir}")

# PHYSICAL CELLS
# Taps, fillers and decaps have no function and no model in the kit.
physical = ["TAPCELL", "FILLERxp5", "FILLER", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10"]

# OUTPUT
# The primitives appear once in each kit file, so they are written once here.
lines = ["`timescale 1ns/1ps"]
lines += primitives.values()
for flavor in args.flavors:
    for body in modules.values():
        lines.append(body.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavor}"))
    for name in physical:
        lines.append(f"module {name}_ASAP7_75t_{flavor};\nendmodule")

os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
with open(args.out + ".new", "w") as out:
    out.write("\n".join(lines) + "\n")
os.replace(args.out + ".new", args.out)
print(f"cell models: {len(modules)} cells in {len(args.flavors)} flavors, {len(primitives)} primitives, {args.out}")
