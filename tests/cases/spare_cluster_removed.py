#!/usr/bin/env python3
import argparse
import re
import sys

# One spare cluster taken out of a placed DEF: its cells, its tie nets and every connection to its cells. The sites
# that only it reached are then out of reach, and the floorplan check must fail on the copy that this writes.
parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--cluster", default="spare_24")
args = parser.parse_args()

text = open(args.def_file).read()
prefix = args.cluster + "_"


def section(name):
    start = re.search(rf"^{name} (\d+) ;\n", text, re.M)
    end = text.find(f"\nEND {name}", start.end() if start else 0)
    if not start or end < 0:
        sys.exit(f"no {name} section in {args.def_file}")
    return start, end


# Statements of a section each end with a semicolon at the end of a line.
def statements(body):
    items = re.findall(r"    - .*? ;\n", body, re.S)
    if "".join(items) != body:
        sys.exit(f"a section of {args.def_file} holds more than its statements")
    return items


# COMPONENTS
start, end = section("COMPONENTS")
kept = [item for item in statements(text[start.end():end + 1]) if not item[6:].startswith(prefix)]
removed_cells = int(start.group(1)) - len(kept)
if removed_cells != 16:
    sys.exit(f"{args.cluster}: {removed_cells} cells found, 16 expected")
text = text[:start.start()] + f"COMPONENTS {len(kept)} ;\n" + "".join(kept) + text[end + 1:]

# NETS
start, end = section("NETS")
kept = []
touched = 0
for item in statements(text[start.end():end + 1]):
    name = item[6:].split()[0]
    if name in (args.cluster + "_lo", args.cluster + "_hi"):
        continue
    trimmed = re.sub(r" \( " + re.escape(prefix) + r"\w+ \w+ \)", "", item)
    touched += trimmed != item
    kept.append(trimmed)
removed_nets = int(start.group(1)) - len(kept)
text = text[:start.start()] + f"NETS {len(kept)} ;\n" + "".join(kept) + text[end + 1:]

with open(args.out, "w") as out:
    out.write(text)
print(f"{args.cluster}: removed {removed_cells} cells and {removed_nets} nets, "
      f"{touched} other nets lost a connection to it; written to {args.out}")
