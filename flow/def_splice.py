import argparse
import re
import sys

NET_START = re.compile(r"^\s*- (\S+)")


def net_entries(path):
    """Returns the lines before NETS, the entries of NETS by name in order, and the lines from END NETS on."""
    with open(path) as handle:
        lines = handle.readlines()
    start = next(k for k, line in enumerate(lines) if line.startswith("NETS "))
    end = next(k for k, line in enumerate(lines) if line.startswith("END NETS"))
    entries = {}
    name = None
    for line in lines[start + 1:end]:
        match = NET_START.match(line)
        if match and name is None:
            name = match.group(1)
            entries[name] = []
        if name is None:
            sys.exit(f"{path}: unparsed line in NETS: {line.rstrip()}")
        entries[name].append(line)
        if line.rstrip().endswith(";"):
            name = None
    return lines[:start + 1], entries, lines[end:]


def main():
    parser = argparse.ArgumentParser(description="Puts the wiring of some nets from a routed DEF into another DEF.")
    parser.add_argument("--base", required=True, help="DEF that takes the wiring")
    parser.add_argument("--routed", required=True, help="DEF that holds the routed nets")
    parser.add_argument("--nets", required=True, help="file with one net name a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.nets) as handle:
        names = [line.strip() for line in handle if line.strip()]
    head, base, tail = net_entries(args.base)
    _, routed, _ = net_entries(args.routed)

    missing = [name for name in names if name not in base or name not in routed]
    if missing:
        sys.exit(f"{len(missing)} nets missing from a DEF: {' '.join(missing[:10])}")
    unwired = [name for name in names if not any("ROUTED" in line for line in routed[name])]
    if unwired:
        sys.exit(f"{len(unwired)} nets have no wiring in {args.routed}: {' '.join(unwired[:10])}")

    # The connections must be the same in both, or the wiring belongs to another netlist.
    def pins(entry):
        connections = " ".join(entry).split(" + ")[0]
        return sorted(re.findall(r"\( (\S+) (\S+) \)", connections))

    for name in names:
        if pins(base[name]) != pins(routed[name]):
            sys.exit(f"net {name} connects other pins in {args.routed}")

    for name in names:
        base[name] = routed[name]
    with open(args.out, "w") as handle:
        handle.writelines(head)
        for entry in base.values():
            handle.writelines(entry)
        handle.writelines(tail)
    print(f"{args.out}: wiring of {len(names)} nets from {args.routed}, {len(base) - len(names)} nets as in {args.base}")


if __name__ == "__main__":
    main()
