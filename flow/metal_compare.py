"""Lists the layers whose wiring a metal-only change touched, from the routing of the nets it changed."""
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from def_compare import read_def  # noqa: E402

STATEMENT = re.compile(r"\b(?:ROUTED|NEW|FIXED|COVER)\s+")
WORD = re.compile(r"[A-Za-z_][\w\[\]]*")
KEYWORDS = {"TAPER", "TAPERRULE", "RECT", "MASK", "VIRTUAL", "STYLE", "SHAPE", "USE", "SOURCE", "WEIGHT", "PROPERTY",
            "NONDEFAULTRULE", "ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD", "SIGNAL", "CLOCK"}


def lef_vias(path):
    """Layers of each via that the technology LEF defines."""
    vias = {}
    name = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "VIA" and len(fields) > 1:
                name = fields[1]
                vias[name] = set()
            elif name and fields[0] == "LAYER":
                vias[name].add(fields[1].rstrip(";"))
            elif name and fields[0] == "END" and len(fields) > 1 and fields[1] == name:
                name = None
    return vias


def def_vias(entries):
    """Layers of each via that the DEF's VIAS section defines."""
    vias = {}
    for name, lines in entries.items():
        text = " ".join(lines)
        layers = set()
        match = re.search(r"\+ LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", text)
        if match:
            layers.update(match.groups())
        layers.update(re.findall(r"\+ (?:RECT|POLYGON)\s+(\S+)", text))
        if not layers:
            sys.exit(f"FAIL via {name}: no layers read")
        vias[name] = layers
    return vias


def statements(lines, vias):
    """Each routing statement of a net, with the layers it draws on."""
    text = " ".join(line.strip() for line in lines)
    result = []
    for part in STATEMENT.split(text)[1:]:
        part = part.split(" + ")[0].rstrip(" ;")
        words = [word for word in WORD.findall(re.sub(r"\([^)]*\)", " ", part)) if word not in KEYWORDS]
        if not words:
            sys.exit(f"FAIL unparsed routing statement: {part}")
        layers = {words[0]}
        for word in words[1:]:
            if word not in vias:
                sys.exit(f"FAIL unknown via or word {word} in: {part}")
            layers |= vias[word]
        result.append((part, frozenset(layers)))
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--nets", nargs="+", required=True, help="lists of the nets that the change routed or unwired")
    parser.add_argument("--tech-lef", required=True)
    args = parser.parse_args()

    _, start = read_def(args.start)
    _, final = read_def(args.final)
    names = set()
    for path in args.nets:
        with open(path) as handle:
            names |= {line.strip() for line in handle if line.strip()}
    vias = lef_vias(args.tech_lef)
    vias.update(def_vias(start.get("VIAS", {})))
    vias.update(def_vias(final.get("VIAS", {})))

    drawn = {"start": collections.Counter(), "final": collections.Counter()}
    for side, sections in (("start", start), ("final", final)):
        for name in names:
            for part, layers in statements(sections["NETS"].get(name, []), vias):
                for layer in layers:
                    drawn[side][(layer, part)] += 1
    changed = collections.Counter()
    for key in set(drawn["start"]) | set(drawn["final"]):
        if drawn["start"][key] != drawn["final"][key]:
            changed[key[0]] += abs(drawn["start"][key] - drawn["final"][key])

    special_same = start.get("SPECIALNETS") == final.get("SPECIALNETS")
    print(f"nets compared: {len(names)}")
    print(f"special nets (supply grid): {'the same' if special_same else 'CHANGED'}")
    order = sorted(changed, key=lambda layer: (layer[0], int(re.sub(r'\D', '', layer) or 0)))
    for layer in order:
        print(f"layer {layer:4s} {changed[layer]:6d} shapes or vias differ")
    print("layers whose wiring changed: " + (" ".join(order) if order else "none"))
    sys.exit(0 if special_same else 1)


if __name__ == "__main__":
    main()
