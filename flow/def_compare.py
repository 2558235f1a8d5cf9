import argparse
import re
import sys

SECTIONS = ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "SPECIALNETS", "NETS")
ENTRY_START = re.compile(r"^\s*- (\S+)")


def read_def(path):
    """Returns the header lines and, for each section, its entries by name."""
    header, sections = [], {}
    current = None
    name = None
    with open(path) as handle:
        for line in handle:
            word = line.split(" ")[0].strip()
            if current is None and word in SECTIONS:
                current = word
                sections[current] = {}
                continue
            if current is not None and line.startswith("END " + current):
                current = None
                continue
            if current is None:
                if not line.startswith(("END DESIGN", "#")):
                    header.append(line)
                continue
            match = ENTRY_START.match(line)
            if match and name is None:
                name = match.group(1)
                sections[current][name] = []
            if name is None:
                sys.exit(f"{path}: unparsed line in {current}: {line.rstrip()}")
            sections[current][name].append(line)
            if line.rstrip().endswith(";"):
                name = None
    return header, sections


def names_in(path):
    with open(path) as handle:
        return {line.strip() for line in handle if line.strip()}


def main():
    parser = argparse.ArgumentParser(description="Holds an ECO's wiring and cells against its own lists.")
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--cells", nargs="+", required=True, help="lists of the cells that the ECO added, one a line")
    parser.add_argument("--nets", nargs="+", required=True, help="lists of the nets that the ECO routed or unwired")
    args = parser.parse_args()

    start_header, start = read_def(args.start)
    final_header, final = read_def(args.final)
    added_cells = set().union(*(names_in(path) for path in args.cells))
    routed_nets = set().union(*(names_in(path) for path in args.nets))
    faults = []

    # CELLS
    # Placement against the start is the sign-off command's frozen check. Here only the ECO's own lists are held
    # against the layout.
    cells_start, cells_final = start["COMPONENTS"], final["COMPONENTS"]
    added = {name for name in cells_final if name not in cells_start}
    if added != added_cells:
        faults.append(f"added cells differ from {' '.join(args.cells)}: {len(added - added_cells)} unlisted, "
                      f"{len(added_cells - added)} listed but absent")

    # NETS
    nets_start, nets_final = start["NETS"], final["NETS"]
    gone = [name for name in nets_start if name not in nets_final]
    new = {name for name in nets_final if name not in nets_start}
    changed = {name for name in nets_start if name in nets_final and nets_start[name] != nets_final[name]}
    held_changed = changed - routed_nets
    if gone:
        faults.append(f"{len(gone)} nets removed, such as {' '.join(sorted(gone)[:5])}")
    if held_changed:
        faults.append(f"{len(held_changed)} nets not routed by the ECO differ, such as {' '.join(sorted(held_changed)[:5])}")
    unlisted = (new | changed) - routed_nets
    if unlisted - held_changed:
        faults.append(f"{len(unlisted - held_changed)} new nets not in {' '.join(args.nets)}")
    unchanged = routed_nets - new - changed
    if unchanged:
        faults.append(f"{len(unchanged)} listed nets are unchanged, such as {' '.join(sorted(unchanged)[:5])}")

    print(f"cells: {len(cells_start)} at the start, {len(cells_start) - len(set(cells_start) & set(cells_final))} "
          f"removed, {len(added)} added ({len(added_cells)} listed)")
    print(f"nets: {len(nets_start)} at the start, {len(nets_start) - len(changed) - len(gone)} byte for byte the same, "
          f"{len(changed)} changed, {len(new)} new, {len(routed_nets)} listed by the ECO")
    for fault in faults:
        print(f"FAIL {fault}")
    print("FAIL" if faults else "PASS")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
