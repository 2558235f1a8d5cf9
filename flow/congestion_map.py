import argparse
import collections
import re
import sys

HORIZONTAL = {"M2": 36, "M4": 48, "M6": 64}
VERTICAL = {"M3": 36, "M5": 48, "M7": 64}
COLOURS = [(0.0, (20, 20, 90)), (0.5, (30, 150, 60)), (0.8, (230, 210, 40)), (1.0, (220, 40, 30))]


def read_guides(path):
    nets = []
    current = None
    with open(path) as guides:
        for line in guides:
            line = line.strip()
            if line == "(":
                current = []
            elif line == ")":
                nets.append(current)
                current = None
            elif current is not None:
                x0, y0, x1, y1, layer = line.split()
                current.append((int(x0), int(y0), int(x1), int(y1), layer))
    return nets


def read_regions(path):
    regions = []
    die = None
    adjustment = None
    with open(path) as lines:
        for line in lines:
            fields = line.split()
            if fields[0] == "adjustment":
                adjustment = float(fields[1])
            elif fields[0] == "die":
                die = tuple(int(value) for value in fields[1:5])
            else:
                regions.append((fields[0], fields[1], tuple(int(value) for value in fields[2:6])))
    if die is None or adjustment is None:
        sys.exit("regions file lacks its die or adjustment line")
    return die, adjustment, regions


def colour(ratio):
    ratio = max(0.0, min(1.0, ratio))
    for (low, low_colour), (high, high_colour) in zip(COLOURS, COLOURS[1:]):
        if ratio <= high:
            share = (ratio - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(low_colour, high_colour))
    return COLOURS[-1][1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--guides", required=True)
    parser.add_argument("--regions", required=True)
    parser.add_argument("--image", required=True, help="PPM file")
    parser.add_argument("--table", required=True)
    parser.add_argument("--scale", type=int, default=3)
    args = parser.parse_args()

    nets = read_guides(args.guides)
    die, adjustment, regions = read_regions(args.regions)
    gcell = min(x1 - x0 for net in nets for x0, y0, x1, y1, layer in net)
    columns = (die[2] - die[0] + gcell - 1) // gcell
    rows = (die[3] - die[1] + gcell - 1) // gcell
    horizontal = collections.Counter()
    vertical = collections.Counter()
    for net in nets:
        cells = {"h": set(), "v": set()}
        for x0, y0, x1, y1, layer in net:
            side = "h" if layer in HORIZONTAL else "v" if layer in VERTICAL else None
            if side is None:
                continue
            for column in range((x0 - die[0]) // gcell, (x1 - die[0] - 1) // gcell + 1):
                for row in range((y0 - die[1]) // gcell, (y1 - die[1] - 1) // gcell + 1):
                    cells[side].add((column, row))
        horizontal.update(cells["h"])
        vertical.update(cells["v"])

    # A gcell's capacity is the tracks that cross it on each layer of the direction, less the router's adjustment.
    free = 1.0 - adjustment
    capacity_h = sum(gcell / pitch for pitch in HORIZONTAL.values()) * free
    capacity_v = sum(gcell / pitch for pitch in VERTICAL.values()) * free

    def ratio(cell):
        return max(horizontal[cell] / capacity_h, vertical[cell] / capacity_v)

    # IMAGE
    scale = args.scale
    width, height = columns * scale, rows * scale
    pixels = bytearray(width * height * 3)
    for row in range(rows):
        for column in range(columns):
            red, green, blue = colour(ratio((column, row)))
            for dy in range(scale):
                start = ((height - 1 - row * scale - dy) * width + column * scale) * 3
                pixels[start:start + 3 * scale] = bytes((red, green, blue)) * scale
    for kind, name, (x0, y0, x1, y1) in regions:
        if kind != "macro":
            continue
        left, right = (x0 - die[0]) * scale // gcell, min(width - 1, (x1 - die[0]) * scale // gcell)
        bottom, top = (y0 - die[1]) * scale // gcell, min(height - 1, (y1 - die[1]) * scale // gcell)
        for x in range(left, right + 1):
            for y in (bottom, top):
                start = ((height - 1 - y) * width + x) * 3
                pixels[start:start + 3] = b"\xff\xff\xff"
        for y in range(bottom, top + 1):
            for x in (left, right):
                start = ((height - 1 - y) * width + x) * 3
                pixels[start:start + 3] = b"\xff\xff\xff"
    with open(args.image, "wb") as image:
        image.write(b"P6\n%d %d\n255\n" % (width, height))
        image.write(pixels)

    # TABLE
    lines = [f"gcell {gcell / 1000:.3f} um, capacity {capacity_h:.1f} horizontal and {capacity_v:.1f} vertical tracks "
             f"after an adjustment of {adjustment}",
             f"{'region':52} {'gcells':>7} {'mean H':>7} {'mean V':>7} {'p95':>6} {'max':>6} {'over 1':>7}"]
    for kind, name, (x0, y0, x1, y1) in regions:
        cells = [(column, row) for column in range((x0 - die[0]) // gcell, (x1 - die[0] - 1) // gcell + 1)
                 for row in range((y0 - die[1]) // gcell, (y1 - die[1] - 1) // gcell + 1)]
        if not cells:
            continue
        ratios = sorted(ratio(cell) for cell in cells)
        mean_h = sum(horizontal[cell] for cell in cells) / len(cells) / capacity_h
        mean_v = sum(vertical[cell] for cell in cells) / len(cells) / capacity_v
        p95 = ratios[int(0.95 * (len(ratios) - 1))]
        over = sum(1 for value in ratios if value > 1.0)
        lines.append(f"{kind + ' ' + name:52} {len(cells):7d} {mean_h:7.2f} {mean_v:7.2f} {p95:6.2f} "
                     f"{ratios[-1]:6.2f} {over:7d}")
    with open(args.table, "w") as table:
        table.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
