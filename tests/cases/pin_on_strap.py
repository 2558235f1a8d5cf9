#!/usr/bin/env python3
import argparse
import re
import sys

# An intake pin over the macro row moved onto the nearest M5 supply strap that reaches the north edge (within 1 um of
# the northmost strap end). The floorplan check must fail on the copy that this writes.
parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--pin", default="in_prim[103]")
args = parser.parse_args()

text = open(args.def_file).read()
special = text[text.index("\nSPECIALNETS "):text.index("\nEND SPECIALNETS")]
stripes = [(int(y1), int(x0)) for x0, y0, x1, y1 in
           re.findall(r"M5 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", special) if x0 == x1]
if not stripes:
    sys.exit(f"no vertical M5 stripe in {args.def_file}")
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
north = max(stripes)[0]

pattern = re.compile(r"(\n    - " + re.escape(args.pin) +
                     r" \+ NET [^;]*?\+ LAYER M5 [^;]*?\+ (?:FIXED|PLACED) \( )(\d+)( \d+ \))", re.S)
match = pattern.search(text)
if not match:
    sys.exit(f"no M5 pin {args.pin} in {args.def_file}")
pin_x = int(match.group(2))
strap_x = min((abs(x - pin_x), x) for y1, x in stripes if y1 >= north - units)[1]
text = text[:match.start(2)] + str(strap_x) + text[match.end(2):]
open(args.out, "w").write(text)
print(f"{args.pin}: x {pin_x} -> {strap_x}, on an M5 strap that reaches the north edge")
