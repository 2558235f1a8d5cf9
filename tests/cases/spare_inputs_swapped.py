#!/usr/bin/env python3
import argparse
import re
import sys

# A wrong connection on a connected spare: two input pins of one instance trade their nets. The equivalence run of
# the change must find the copy that this writes not equal to the patched RTL.
parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--instance", default="spare_43_oai")
parser.add_argument("--pins", nargs=2, default=["A1", "B1"])
args = parser.parse_args()

text = open(args.netlist).read()
match = re.search(r"\s" + re.escape(args.instance) + r"\s+\(([^;]*)\);", text)
if not match:
    sys.exit(f"no instance {args.instance} in {args.netlist}")

body = match.group(1)
nets = {}
for pin in args.pins:
    found = re.search(r"\." + pin + r"\(([^)]*)\)", body)
    if not found:
        sys.exit(f"{args.instance} has no connection on pin {pin}")
    nets[pin] = found.group(1)
first, second = args.pins
if nets[first] == nets[second]:
    sys.exit(f"{args.instance}: pins {first} and {second} are on the same net {nets[first]}")

swapped = re.sub(r"\.(" + first + "|" + second + r")\(([^)]*)\)",
                 lambda pin: f".{pin.group(1)}({nets[second] if pin.group(1) == first else nets[first]})", body)
text = text[:match.start(1)] + swapped + text[match.end(1):]

with open(args.out, "w") as out:
    out.write(text)
print(f"{args.instance}: {first} on {nets[second]} and {second} on {nets[first]}; written to {args.out}")
