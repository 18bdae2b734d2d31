#!/usr/bin/env python3
"""Routing demand of a global route by layer, from its guides.

Each guide box adds one track of demand to every gcell it covers on its
layer. Capacity is the gcell's width across the layer's direction over the
track pitch, less the share that global routing keeps in reserve. The map of
each layer goes into one PPM, side by side, and the table gives the mean and
the 98th percentile of demand over capacity in each band of the core.
"""

import argparse
import collections
import re
import sys

PITCH = {"M2": 0.036, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
HORIZONTAL = {"M2", "M4", "M6"}


def read_guides(path):
    boxes = []
    pattern = re.compile(r"^(-?\d+) (-?\d+) (-?\d+) (-?\d+) (M\d+)$")
    with open(path) as guides:
        for line in guides:
            found = pattern.match(line.strip())
            if found:
                x0, y0, x1, y1 = (int(value) for value in found.groups()[:4])
                boxes.append((x0, y0, x1, y1, found.group(5)))
    if not boxes:
        sys.exit(f"no guide boxes in {path}")
    return boxes


def read_def(path):
    macros = []
    with open(path) as design:
        text = design.read()
    found = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not found:
        sys.exit(f"no DIEAREA in {path}")
    die = tuple(int(value) for value in found.groups())
    sizes = {"fakeram_256x128": (16720, 84000), "fakeram7_64x256": (33250, 46800), "fakeregfile_128x64": (8360, 33600)}
    for master, (width, height) in sizes.items():
        for place in re.finditer(r"- (\S+) " + master + r"\s.*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", text):
            x, y = int(place.group(2)), int(place.group(3))
            macros.append((x, y, x + width, y + height))
    if len(macros) != 7:
        sys.exit(f"{len(macros)} memories found in {path}, expected 7")
    return die, macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--guides", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--adjustment", type=float, default=0.25)
    parser.add_argument("--image", required=True)
    args = parser.parse_args()

    boxes = read_guides(args.guides)
    die, macros = read_def(args.def_file)
    sizes = collections.Counter(min(x1 - x0, y1 - y0) for x0, y0, x1, y1, _ in boxes)
    gcell = sizes.most_common(1)[0][0]
    columns = (die[2] - die[0] + gcell - 1) // gcell
    rows = (die[3] - die[1] + gcell - 1) // gcell
    demand = {layer: [[0] * columns for _ in range(rows)] for layer in PITCH}
    for x0, y0, x1, y1, layer in boxes:
        if layer not in demand:
            continue
        for row in range(max(0, y0 // gcell), min(rows, (y1 - 1) // gcell + 1)):
            for column in range(max(0, x0 // gcell), min(columns, (x1 - 1) // gcell + 1)):
                demand[layer][row][column] += 1

    capacity = {layer: gcell / 1000 / pitch * (1 - args.adjustment) for layer, pitch in PITCH.items()}

    # Bands: below the highest south memory, above the lowest north memory
    middle_y = (die[1] + die[3]) / 2
    south_top = max(y1 for x0, y0, x1, y1 in macros if y0 < middle_y)
    north_bottom = min(y0 for x0, y0, x1, y1 in macros if y0 > middle_y)

    def band(row):
        centre = (row + 0.5) * gcell
        return "south" if centre < south_top else ("north" if centre >= north_bottom else "middle")

    def covered(row, column):
        x, y = (column + 0.5) * gcell, (row + 0.5) * gcell
        return any(x0 <= x < x1 and y0 <= y < y1 for x0, y0, x1, y1 in macros)

    print(f"gcell {gcell / 1000:.3f} um, {columns} x {rows}; bands: south below {south_top / 1000:.1f} um, north above {north_bottom / 1000:.1f} um")
    print("demand over capacity in gcells outside the memories: mean / 98th percentile / share above 1")
    print(f"{'layer':6} {'south':>20} {'middle':>20} {'north':>20}")
    for layer in PITCH:
        cells = collections.defaultdict(list)
        for row in range(rows):
            for column in range(columns):
                if not covered(row, column):
                    cells[band(row)].append(demand[layer][row][column] / capacity[layer])
        line = []
        for name in ("south", "middle", "north"):
            values = sorted(cells[name])
            mean = sum(values) / len(values)
            high = values[int(0.98 * (len(values) - 1))]
            over = sum(value > 1 for value in values) / len(values)
            line.append(f"{mean:5.2f} / {high:5.2f} / {over:5.1%}")
        print(f"{layer:6} {line[0]:>20} {line[1]:>20} {line[2]:>20}")

    # Image: one panel a layer, west to east M2 to M7, blue (empty) to red (full)
    scale = 3
    gap = 4
    width = len(PITCH) * (columns * scale + gap)
    height = rows * scale
    pixels = bytearray(width * height * 3)
    for index, layer in enumerate(PITCH):
        left = index * (columns * scale + gap)
        for row in range(rows):
            for column in range(columns):
                ratio = min(demand[layer][row][column] / capacity[layer], 1.25) / 1.25
                colour = (int(255 * ratio), int(255 * (1 - abs(2 * ratio - 1))), int(255 * (1 - ratio)))
                if covered(row, column):
                    colour = (60, 60, 60)
                for dy in range(scale):
                    y = height - 1 - (row * scale + dy)
                    for dx in range(scale):
                        offset = (y * width + left + column * scale + dx) * 3
                        pixels[offset:offset + 3] = bytes(colour)
    with open(args.image, "wb") as image:
        image.write(b"P6 %d %d 255\n" % (width, height))
        image.write(pixels)


if __name__ == "__main__":
    main()
