import argparse
import re
import subprocess

parser = argparse.ArgumentParser(description="Marks an ECO's cells and rerouted wires on a picture of its layout.")
parser.add_argument("--def", dest="layout", required=True)
parser.add_argument("--image", required=True, help="picture of the whole die, as the flow draws it")
parser.add_argument("--cells", required=True)
parser.add_argument("--nets", required=True)
parser.add_argument("--resolution", type=float, default=0.1, help="um per pixel of the flow's picture")
parser.add_argument("--width", type=int, default=560)
parser.add_argument("--out", required=True)
args = parser.parse_args()


def names(path):
    with open(path) as handle:
        return {line.strip().replace("\\", "") for line in handle if line.strip()}


cells, nets = names(args.cells), names(args.nets)

# LAYOUT
places, wires = [], []
section, net = None, None
point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
with open(args.layout) as handle:
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die_x, die_y = numbers[2], numbers[3]
        elif line.startswith(("COMPONENTS", "NETS")):
            section = line.split()[0]
        elif line.startswith("END "):
            section = None
        elif section == "COMPONENTS":
            match = re.match(r"\s*-\s+(\S+)\s+\S+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match and match.group(1).replace("\\", "") in cells:
                places.append((int(match.group(2)), int(match.group(3))))
        elif section == "NETS":
            start = re.match(r"\s*-\s+(\S+)", line)
            if start:
                net = start.group(1).replace("\\", "")
            if net in nets and ("ROUTED" in line or "NEW" in line):
                corners, last = [], None
                for x, y in point.findall(line):
                    x = last[0] if x == "*" else int(x)
                    y = last[1] if y == "*" else int(y)
                    last = (x, y)
                    corners.append(last)
                wires.extend(zip(corners, corners[1:]))
            if line.rstrip().endswith(";"):
                net = None

# PICTURE
# The flow's picture shows the die centred in a margin, with y up.
size = subprocess.run(["identify", "-format", "%w %h", args.image], capture_output=True, text=True, check=True)
image_w, image_h = (int(value) for value in size.stdout.split())
margin_x = (image_w - die_x / units / args.resolution) / 2
margin_y = (image_h - die_y / units / args.resolution) / 2
scale = args.width / image_w


def pixel(x, y):
    column = margin_x + x / units / args.resolution
    row = image_h - margin_y - y / units / args.resolution
    return column * scale, row * scale


draw = []
for (x1, y1), (x2, y2) in wires:
    (px1, py1), (px2, py2) = pixel(x1, y1), pixel(x2, y2)
    draw.append(f"line {px1:.1f},{py1:.1f} {px2:.1f},{py2:.1f}")
markers = []
for x, y in places:
    px, py = pixel(x, y)
    markers.append(f"circle {px:.1f},{py:.1f} {px + 3:.1f},{py:.1f}")
subprocess.run(["convert", args.image, "-resize", f"{args.width}x", "-fill", "none", "-stroke", "yellow",
                "-strokewidth", "1", "-draw", " ".join(draw), "-stroke", "red", "-strokewidth", "1.5",
                "-draw", " ".join(markers), "-strip", args.out], check=True)
print(f"{len(places)} cells and {len(wires)} wire segments of {len(nets)} nets drawn on {args.out}")
