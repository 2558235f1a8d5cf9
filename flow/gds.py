import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Streams a routed DEF to GDS with the layouts of its cells.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file, for the layer map and units")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells and macros")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--empty", default="", help="cells that may have no layout (regular expression)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # READ THE DEF
    # LEF paths are given in full, since the technology file's own count from the DEF's folder.
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    # Placement blockages and regions are the placer's, and have no layer in the kit's map.
    options.lefdef_config.produce_placement_blockages = False
    options.lefdef_config.produce_regions = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"the DEF gives {len(tops)} top cells")
    top = tops[0]

    # CELLS
    # Cells made from LEF abstracts are emptied and filled from the cell layouts. Via cells stay as the DEF drew them.
    placed = set()
    for instance in top.each_inst():
        placed.add(instance.cell.name)
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for path in args.gds:
        layout.read(path)

    allowed = re.compile(args.empty) if args.empty else None
    missing, kept_empty = [], []
    for name in sorted(placed):
        cell = layout.cell(name)
        if name.startswith("VIA"):
            continue
        if cell.is_empty() and cell.child_cells() == 0:
            if allowed and allowed.fullmatch(name):
                kept_empty.append(name)
            else:
                missing.append(name)
    if missing:
        sys.exit(f"no layout for {len(missing)} cells: {' '.join(missing[:10])}")

    # WRITE THE TOP AND WHAT IT PLACES
    # The cell libraries hold many cells that the design does not use, and those are left out.
    out = db.Layout()
    out.dbu = layout.dbu
    copy = out.create_cell(top.name)
    copy.copy_tree(top)
    out.write(args.out)

    cells = sum(1 for _ in top.each_inst())
    print(f"{args.out}: top {top.name}, {cells} instances of {len(placed)} cells, dbu {layout.dbu} um")
    print(f"empty cells: {' '.join(kept_empty) if kept_empty else 'none'}")


if __name__ == "__main__":
    main()
