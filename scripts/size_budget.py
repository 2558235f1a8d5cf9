#!/usr/bin/env python3
import argparse
import collections
import re

from own_common import CheckFailed, described, main, need_file

parser = argparse.ArgumentParser(description="standard cells by unit, and the cells that the layout adds")
parser.add_argument("--units", required=True, help="netlist synthesized with the units kept apart")
parser.add_argument("--flat", required=True, help="the flat netlist that the layout starts from")
parser.add_argument("--final", required=True, help="the final netlist of the layout")
parser.add_argument("--group", action="append", default=[], metavar="NAME=MODULES",
                    help="a row of the budget and the modules it holds, comma-separated")
parser.add_argument("--work", default="build/size")
args = parser.parse_args()

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
NOT_CELLS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|FILL)")

# Layout cells by the names that the flow gives them.
ADDED = [
    ("clock tree", re.compile(r"^(clkbuf_|sram_clkbuf_)")),
    ("scan enable tree", re.compile(r"^scan_enable_")),
    ("port buffers", re.compile(r"^port_buffer_")),
    ("hold buffers", re.compile(r"^hold\d")),
    ("setup and slew repair", re.compile(r"^(rebuffer|remap|load_slew|split)\d")),
]


def kind(master):
    if master.startswith(("DFF", "SDF")):
        return "flops"
    if master.startswith("ICG"):
        return "gates"
    if "_ASAP7_" not in master:
        return "macros"
    return "logic"


def modules(path):
    text = open(need_file(path, "netlist")).read()
    found = {}
    for match in re.finditer(r"^module\s+(\S+?)\s*\((.*?)^endmodule", text, re.S | re.M):
        cells = []
        for instance in INSTANCE.finditer(match.group(2)[match.group(2).index(");") + 2:]):
            master, name = instance.group(1), instance.group(2).lstrip("\\")
            if master not in NOT_CELLS:
                cells.append((master, name))
        found[match.group(1)] = cells
    if not found:
        raise CheckFailed(f"no modules read from {path}")
    return found


def flat_cells(path):
    found = modules(path)
    if len(found) != 1:
        raise CheckFailed(f"{path} holds {len(found)} modules, one expected")
    return dict((name, master) for master, name in next(iter(found.values())))


def body(report):
    groups = collections.OrderedDict()
    for item in args.group:
        name, _, members = item.partition("=")
        if not members:
            raise CheckFailed(f"expected NAME=MODULES, got {item}")
        groups[name] = members.split(",")
    if not groups:
        raise CheckFailed("no groups given")

    # UNITS
    # Kept units may be written in variants (name$1, name__hash), which count with their module.
    units = modules(args.units)
    tops = [name for name in units if name.startswith("bushtit_vmc")]
    if len(tops) != 1:
        raise CheckFailed(f"no single top module in {args.units}")
    by_module = collections.defaultdict(collections.Counter)

    def count(module, into):
        for master, _ in units[module]:
            base = re.sub(r"(\$\w+|__\w+)$", "", master)
            if master in units:
                count(master, into if base != master or into else base)
            elif base in units:
                count(base, into)
            else:
                by_module[into or "top level"][kind(master)] += 1

    for master, _ in units[tops[0]]:
        if master in units:
            count(master, re.sub(r"(\$\w+|__\w+)$", "", master))
        else:
            by_module["top level"][kind(master)] += 1

    report.line(f"units kept apart: {described(args.units, 'netlist')}")
    report.line(f"{'unit':34} {'cells':>7} {'flops':>7} {'logic':>7} {'gates':>6} {'macros':>6}")
    placed = set()
    total = collections.Counter()
    for name, members in groups.items():
        row = collections.Counter()
        for module in members:
            if module not in by_module:
                raise CheckFailed(f"module {module} of group {name} has no cells in {args.units}")
            row.update(by_module[module])
            placed.add(module)
        total.update(row)
        cells = row["flops"] + row["logic"] + row["gates"]
        report.line(f"{name:34} {cells:7} {row['flops']:7} {row['logic']:7} {row['gates']:6} {row['macros']:6}")
    left = [module for module in by_module if module not in placed]
    for module in left:
        row = by_module[module]
        total.update(row)
        cells = row["flops"] + row["logic"] + row["gates"]
        report.line(f"{module:34} {cells:7} {row['flops']:7} {row['logic']:7} {row['gates']:6} {row['macros']:6}")
    kept_total = total["flops"] + total["logic"] + total["gates"]
    report.line(f"{'units together':34} {kept_total:7} {total['flops']:7} {total['logic']:7} {total['gates']:6} "
                f"{total['macros']:6}")

    # FLAT SYNTHESIS
    flat = flat_cells(args.flat)
    flat_count = collections.Counter(kind(master) for master in flat.values())
    flat_total = flat_count["flops"] + flat_count["logic"] + flat_count["gates"]
    report.line(f"flat synthesis: {described(args.flat, 'netlist')}")
    report.line(f"{'flat synthesis':34} {flat_total:7} {flat_count['flops']:7} {flat_count['logic']:7} "
                f"{flat_count['gates']:6} {flat_count['macros']:6}")
    report.line(f"flat against units kept apart: {flat_total - kept_total:+d} cells "
                f"({100 * (flat_total - kept_total) / kept_total:+.1f}%)")

    # LAYOUT
    final = flat_cells(args.final)
    report.line(f"final layout: {described(args.final, 'netlist')}")
    placed_cells = {name: master for name, master in final.items()
                    if not PHYSICAL.match(master) and kind(master) != "macros"}
    added = collections.Counter()
    unnamed = collections.Counter()
    for name, master in placed_cells.items():
        if name in flat:
            continue
        for label, pattern in ADDED:
            if pattern.match(name.split(".")[-1]):
                added[label] += 1
                break
        else:
            unnamed[kind(master)] += 1
    removed = sum(1 for name, master in flat.items() if name not in final and kind(master) != "macros")
    for label, _ in ADDED:
        report.line(f"{'+ ' + label:34} {added[label]:7}")
    # Repair renames what it copies or resizes, so those cells pair up with the removed ones.
    report.line(f"{'+ other new names':34} {sum(unnamed.values()):7} ({unnamed['flops']} flops)")
    report.line(f"{'- synthesized cells gone':34} {-removed:7}")
    report.line(f"{'placed cells':34} {len(placed_cells):7}")
    check = flat_total + sum(added.values()) + sum(unnamed.values()) - removed
    if check != len(placed_cells):
        raise CheckFailed(f"the rows add up to {check}, not {len(placed_cells)}")


main("size", args.work, body)
