#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import sys

# A stated set of cells moved to another Vt flavor in a final netlist, DEF and SPEF alike: logic cells that no clock
# net touches, some scan flops, and any spare cells named. The kit's flavors share each cell's size, site and pins,
# which the script confirms from the LEFs before it writes anything, so the layout stays legal as it was.
parser = argparse.ArgumentParser()
parser.add_argument("--netlist")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--spef")
parser.add_argument("--chains", help="copied unchanged, since a swap moves no flop on its chain")
parser.add_argument("--out", required=True, help="folder for the copies, which keep their file names")
parser.add_argument("--flavor", default="R")
parser.add_argument("--logic", type=int, default=400, help="logic cells to swap, spread over the sorted names")
parser.add_argument("--flops", type=int, default=32, help="SDFHx1 flops to swap, spread likewise")
parser.add_argument("--spare", action="append", default=[], help="a spare cell to swap as well")
args = parser.parse_args()

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
SUFFIX = "_ASAP7_75t_L"
TARGET = f"_ASAP7_75t_{args.flavor}"
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
FLOP = "SDFHx1"


def unescape(name):
    return name.replace("\\", "")


def spread(names, count):
    names = sorted(names)
    if count > len(names):
        sys.exit(f"{count} cells asked for, {len(names)} can be swapped")
    return [names[index * len(names) // count] for index in range(count)] if count else []


# FOOTPRINTS
# A macro's text, less its name and the implant layers that make the flavor. The SRAM flavor has no implant
# shapes, so an obstruction left empty is dropped too.
def macros(flavor):
    path = os.path.join(PLATFORM, f"lef/asap7sc7p5t_28_{flavor}_1x_220121a.lef")
    if not os.path.isfile(path):
        sys.exit(f"no LEF for flavor {flavor}: {path}")
    text = open(path).read()
    bodies = {}
    for match in re.finditer(rf"^MACRO (\w+)_ASAP7_75t_{flavor}\n(.*?)^END \1_ASAP7_75t_{flavor}$", text, re.S | re.M):
        body = match.group(2).replace(f"_ASAP7_75t_{flavor}", "_ASAP7_75t_*")
        body = re.sub(r"^\s*LAYER \w*VT[NP] ;\n(?:\s*RECT [^\n]*\n)*", "", body, flags=re.M)
        bodies[match.group(1)] = re.sub(r"^\s*OBS\n\s*END\n", "", body, flags=re.M)
    return bodies


# DEF
def_text = open(args.def_file).read()
start = def_text.index("\nCOMPONENTS ")
end = def_text.index("\nEND COMPONENTS", start)
masters = {unescape(name): master
           for name, master in re.findall(r"^    - (\S+) (\S+)", def_text[start:end], re.M)}

nets_start = def_text.index("\nNETS ")
clocked = set()
for block in def_text[nets_start:def_text.index("\nEND NETS", nets_start)].split("\n    - ")[1:]:
    if "+ USE CLOCK" in block:
        clocked.update(unescape(name) for name, _ in re.findall(r"\( (\S+) (\S+) \)", block.split(" + ", 1)[0]))

logic = [name for name, master in masters.items()
         if master.endswith(SUFFIX) and not PHYSICAL.match(master) and not SEQUENTIAL.match(master)
         and not master.startswith("TIE") and not name.startswith("spare_") and name not in clocked]
flops = [name for name, master in masters.items() if master == FLOP + SUFFIX and not name.startswith("spare_")]
chosen = spread(logic, args.logic) + spread(flops, args.flops)
for name in args.spare:
    if not name.startswith("spare_") or not masters.get(name, "").endswith(SUFFIX):
        sys.exit(f"{name} is not an LVT spare cell of {args.def_file}")
    chosen.append(name)
swap = {name: masters[name][:-len(SUFFIX)] + TARGET for name in chosen}

lvt, target = macros("L"), macros(args.flavor)
for base in sorted({master[:-len(SUFFIX)] for master in (masters[name] for name in chosen)}):
    if base not in target:
        sys.exit(f"{base}{TARGET} is not in the {args.flavor} LEF")
    if lvt[base] != target[base]:
        sys.exit(f"{base}: the L and {args.flavor} LEF macros differ in more than their implant layers")

# The DEF is written with its own escapes, so the lines are matched by the unescaped name.
def swap_component(match):
    name = unescape(match.group(2))
    return match.group(1) + match.group(2) + " " + swap[name] if name in swap else match.group(0)


components = re.sub(r"^(    - )(\S+) (\S+)", swap_component, def_text[start:end], flags=re.M)
os.makedirs(args.out, exist_ok=True)
with open(os.path.join(args.out, os.path.basename(args.def_file)), "w") as out:
    out.write(def_text[:start] + components + def_text[end:])
counts = {"DEF": len(swap)}

# NETLIST
if args.netlist:
    found = set()

    def swap_instance(match):
        name = unescape(match.group(4)).strip()
        if name not in swap or match.group(2) != masters[name]:
            return match.group(0)
        found.add(name)
        return match.group(1) + swap[name] + match.group(3) + match.group(4)

    text = re.sub(r"^(\s*)(\w+_ASAP7_75t_\w+)(\s+)(\\\S+|\w+)(?=\s*\()", swap_instance, open(args.netlist).read(),
                  flags=re.M)
    if found != set(swap):
        sys.exit(f"{len(set(swap) - found)} swapped cells are not in {args.netlist}, such as "
                 f"{sorted(set(swap) - found)[:3]}")
    with open(os.path.join(args.out, os.path.basename(args.netlist)), "w") as out:
        out.write(text)
    counts["netlist"] = len(found)

# SPEF
# Each pin of a swapped cell names its master after *D.
if args.spef:
    text = open(args.spef).read()
    name_map = text[text.index("*NAME_MAP"):text.index("\n\n", text.index("*NAME_MAP"))]
    indices = {index: unescape(name) for index, name in re.findall(r"^\*(\d+) (\S+)$", name_map, re.M)
               if unescape(name) in swap}
    pins = 0

    def swap_pin(match):
        global pins
        name = indices.get(match.group(2))
        if not name:
            return match.group(0)
        pins += 1
        return match.group(1) + swap[name]

    text = re.sub(r"^(\*I \*(\d+):\S+ \S+ \*D )(\w+)", swap_pin, text, flags=re.M)
    with open(os.path.join(args.out, os.path.basename(args.spef)), "w") as out:
        out.write(text)
    counts["SPEF"] = f"{len(indices)} ({pins} pins)"

if args.chains:
    shutil.copy(args.chains, os.path.join(args.out, os.path.basename(args.chains)))

# LIST
with open(os.path.join(args.out, "swapped.txt"), "w") as out:
    for name in chosen:
        out.write(f"{name} {masters[name]} {swap[name]}\n")
kinds = f"{min(args.logic, len(chosen))} logic cells, {args.flops} {FLOP} flops, {len(args.spare)} spare cells"
print(f"vt_swap: {len(chosen)} cells to {TARGET[1:]} ({kinds}) of {len(logic)} logic cells and {len(flops)} flops "
      f"that qualify; cells swapped in " + ", ".join(f"{key} {value}" for key, value in counts.items()))
print(f"vt_swap: every swapped master has the same size, site, pins and obstructions in the L and {args.flavor} LEFs, "
      f"apart from the implant layers")
