#!/usr/bin/env python3
"""Holds the spares that a metal-only change connected against the change's own list."""
import argparse
import re
import sys

ENTRY = re.compile(r"^\s*- (\S+)")
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
TIE_NET = re.compile(r"^spare_\d+_(lo|hi)$")


def section(path, name):
    """Entries of a DEF section by name, each as one string."""
    entries = {}
    inside = False
    current = None
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = line.startswith(name + " ")
                continue
            if line.startswith("END " + name):
                return entries
            match = ENTRY.match(line)
            if match and current is None:
                current = match.group(1)
                entries[current] = ""
            if current is None:
                sys.exit(f"FAIL unparsed line in {name} of {path}: {line.rstrip()}")
            entries[current] += line
            if line.rstrip().endswith(";"):
                current = None
    sys.exit(f"FAIL no {name} section in {path}")


def spare_pins(path):
    """Components and, for every pin of a spare cell, the net it is on."""
    components = {}
    for name, text in section(path, "COMPONENTS").items():
        fields = text.split()
        components[name] = (fields[2], " ".join(fields[3:]))
    pins = {}
    for net, text in section(path, "NETS").items():
        for inst, pin in PIN.findall(text.split(";")[0]):
            if inst.startswith("spare_"):
                pins[(inst, pin)] = net
    return components, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the base release")
    parser.add_argument("--final", required=True, help="DEF after the change")
    parser.add_argument("--list", required=True, help="the change's list of connected spares, the name first")
    args = parser.parse_args()

    start_cells, start_pins = spare_pins(args.start)
    final_cells, final_pins = spare_pins(args.final)
    spares = sorted(name for name in start_cells if name.startswith("spare_"))
    if not spares:
        sys.exit(f"FAIL no spare cells in {args.start}")
    with open(args.list) as handle:
        listed = {line.split()[0] for line in handle if line.strip() and not line.startswith("#")}

    faults = []
    connected = set()
    for name in spares:
        if final_cells.get(name) != start_cells[name]:
            faults.append(f"{name} differs in master or place: {start_cells[name]} -> {final_cells.get(name)}")
        pins = {pin for inst, pin in start_pins.keys() | final_pins.keys() if inst == name}
        for pin in sorted(pins):
            before = start_pins.get((name, pin))
            after = final_pins.get((name, pin))
            if before == after:
                continue
            connected.add(name)
            if after is not None and TIE_NET.match(after) and not after.startswith(name.rsplit("_", 1)[0] + "_"):
                faults.append(f"{name}/{pin} tied to another cluster's {after}")

    for name in sorted(connected - listed):
        faults.append(f"connected spare {name} is not in {args.list}")
    for name in sorted(listed - connected):
        faults.append(f"listed spare {name} is not connected")
    for name in sorted(listed - set(spares)):
        faults.append(f"listed spare {name} is no spare of {args.start}")

    print(f"spares: {len(spares)} in {args.start}, {len(connected)} connected in {args.final}, {len(listed)} listed")
    for fault in faults:
        print(f"FAIL {fault}")
    print("FAIL" if faults else "PASS")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
