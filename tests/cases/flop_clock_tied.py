#!/usr/bin/env python3
import argparse
import re
import sys

# A register whose clock pin is moved off its clock net onto a spare cluster's tie net, in a DEF or in a netlist. The
# spare flops on those nets are expected to have no clock; this register is not, and the clock checks must fail on
# the copy that this writes.
parser = argparse.ArgumentParser()
source = parser.add_mutually_exclusive_group(required=True)
source.add_argument("--def", dest="def_file")
source.add_argument("--netlist")
parser.add_argument("--out", required=True)
parser.add_argument("--flop", default="u_regs.addr[0]$_DFF_P_")
parser.add_argument("--tie", default="spare_00_lo")
args = parser.parse_args()

if args.def_file:
    text = open(args.def_file).read()
    name = re.sub(r"([\[\]])", r"\\\1", args.flop)
    connection = f" ( {name} CLK )"
    start = text.index("\nNETS ")
    at = text.find(connection, start)
    if at < 0:
        sys.exit(f"no connection{connection} in the nets of {args.def_file}")
    net = text[text.rfind("\n    - ", start, at) + 7:].split()[0]
    text = text[:at] + text[at + len(connection):]
    tie = text.find(f"\n    - {args.tie} ", start)
    if tie < 0:
        sys.exit(f"no net {args.tie} in {args.def_file}")
    tie += len(f"\n    - {args.tie}")
    text = text[:tie] + connection + text[tie:]
else:
    text = open(args.netlist).read()
    pattern = re.compile(r"(\\" + re.escape(args.flop) + r"\s+\(\s*\.CLK\()([^)]*)(\))")
    match = pattern.search(text)
    if not match:
        sys.exit(f"no instance {args.flop} with its clock pin first in {args.netlist}")
    if not re.search(rf"\b{re.escape(args.tie)}\b", text):
        sys.exit(f"no net {args.tie} in {args.netlist}")
    net = match.group(2).strip()
    text = text[:match.start(2)] + args.tie + text[match.end(2):]

with open(args.out, "w") as out:
    out.write(text)
print(f"{args.flop}/CLK moved from {net} to {args.tie}; written to {args.out}")
