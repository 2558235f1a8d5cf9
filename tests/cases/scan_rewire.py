#!/usr/bin/env python3
import argparse
import re
import sys

# A stitching fault: the first flop of one chain takes its scan input from the net that feeds the first flop of
# another chain. The scan shift check must fail on the copy that this writes.
parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--chains", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--victim", type=int, default=3)
parser.add_argument("--source", type=int, default=2)
args = parser.parse_args()

first = {}
for line in open(args.chains):
    match = re.match(r"chain\s+(\d+)\s+\S+\s+\d+\s+flops\s+first\s+(\S+)", line)
    if match:
        first[int(match.group(1))] = match.group(2).replace("\\", "")

text = open(args.netlist).read()


def scan_input(name):
    pattern = re.compile(r"(\s\\?" + re.escape(name) + r"\s+\([^;]*?\.SI\()([^)]*)(\))", re.S)
    match = pattern.search(text)
    if not match:
        sys.exit(f"no scan input found for {name}")
    return match


source_net = scan_input(first[args.source]).group(2)
victim = scan_input(first[args.victim])
text = text[:victim.start(2)] + source_net + text[victim.end(2):]
open(args.out, "w").write(text)
print(f"{first[args.victim]}: SI {victim.group(2).strip()} -> {source_net.strip()}")
