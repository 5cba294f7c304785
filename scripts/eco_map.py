#!/usr/bin/env python3
# ==============================================================================
# eco_map.py : picture and summary of a metal-only change
# ==============================================================================

# The new wiring of the changed nets (the shapes of the changed DEF that the
# start DEF lacks), the spares that the change took and the spare clusters,
# over the macros, with the gcells whose edges overflowed in the start
# layout's global route. The summary gives where the overflow lay, in
# squares of 200 um, and each changed net's new wire length and the
# overflowing gcells that its new wiring crosses.

import argparse
import re
import sys
from collections import Counter, defaultdict

import numpy as np

from check_floorplan import read_def, read_lef_sizes
from spare_map import write_png
from eco_hold import split_sections, entries, split_entry, POINT

COLOURS = {
    "background": (255, 255, 255),
    "core":       (236, 236, 236),
    "macro":      (170, 170, 170),
    "cluster":    (120, 120, 120),
    "overflow":   (240, 150, 30),
    "wire":       (20, 60, 220),
    "used":       (220, 20, 20),
}

# Side of the squares in which the overflow is counted, in um
SQUARE_UM = 200.0


def read_overflow(path):
    boxes = []
    text = open(path).read()
    for match in re.finditer(r"violation type:\s*(\w+) congestion.*?bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)",
                             text, re.S):
        boxes.append((match.group(1), tuple(float(value) for value in match.groups()[1:])))
    if not boxes:
        sys.exit(f"eco_map: no overflow read from {path}")
    return boxes


def segments(elements):
    """Straight pieces of wiring elements, in um: (layer, x0, y0, x1, y1)."""
    result = []
    for element in elements:
        tokens = element.split()
        if "RECT" in tokens:
            continue
        points = []
        last = None
        for match in POINT.finditer(element):
            x = last[0] if match.group(1) == "*" else int(match.group(1))
            y = last[1] if match.group(2) == "*" else int(match.group(2))
            points.append((x, y))
            last = (x, y)
        for (xa, ya), (xb, yb) in zip(points, points[1:]):
            result.append((tokens[0], xa / 1000.0, ya / 1000.0, xb / 1000.0, yb / 1000.0))
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF before the change")
    parser.add_argument("--changed", required=True, help="DEF after the change")
    parser.add_argument("--spares", required=True, help="list of the spares taken")
    parser.add_argument("--overflow", required=True, help="congestion report of the start's global route")
    parser.add_argument("--lef", nargs="+", required=True, help="macro LEF files")
    parser.add_argument("--width", type=int, default=700)
    parser.add_argument("--out", required=True)
    parser.add_argument("--summary", required=True)
    arguments = parser.parse_args()

    start_lines = open(arguments.start).readlines()
    changed_lines = open(arguments.changed).readlines()
    start_nets = dict(entries(start_lines, *split_sections(start_lines)["NETS"]))
    changed_nets = dict(entries(changed_lines, *split_sections(changed_lines)["NETS"]))
    new_wiring = {}
    for name, text in changed_nets.items():
        before = start_nets.get(name)
        if before == text:
            continue
        old = set(split_entry(before)[1]) if before else set()
        new_wiring[name] = [element for element in split_entry(text)[1] if element not in old]

    used = [line.split()[0] for line in open(arguments.spares) if line.strip() and not line.startswith("#")]
    overflow = read_overflow(arguments.overflow)

    design = read_def(arguments.changed)
    sizes = read_lef_sizes(arguments.lef)
    x0, y0, x1, y1 = design["die"]
    scale = arguments.width / (x1 - x0)
    height = int((y1 - y0) * scale) + 1
    image = np.zeros((height, arguments.width, 3), dtype=np.uint8)
    image[:, :] = COLOURS["background"]

    def fill(box, colour):
        bx0, by0, bx1, by1 = box
        c0 = max(0, int((bx0 - x0) * scale))
        c1 = min(arguments.width - 1, int((bx1 - x0) * scale))
        r0 = max(0, int((y1 - by1) * scale))
        r1 = min(height - 1, int((y1 - by0) * scale))
        image[r0:r1 + 1, c0:c1 + 1] = colour

    fill(design["die"], COLOURS["core"])
    for name, component in design["components"].items():
        size = sizes.get(component["master"])
        if size and component["x"] is not None:
            width, tall = size if component["orient"] in ("N", "S", "FN", "FS") else size[::-1]
            fill((component["x"], component["y"], component["x"] + width, component["y"] + tall), COLOURS["macro"])
    for kind, box in overflow:
        cx, cy = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        fill((cx - 4 / scale, cy - 4 / scale, cx + 4 / scale, cy + 4 / scale), COLOURS["overflow"])
    clusters = defaultdict(list)
    for name, component in design["components"].items():
        match = re.match(r"^(spare_\d+)_", name)
        if match and component["x"] is not None:
            clusters[match.group(1)].append((component["x"], component["y"]))
    for members in clusters.values():
        cx = sum(point[0] for point in members) / len(members)
        cy = sum(point[1] for point in members) / len(members)
        fill((cx - 2 / scale, cy - 2 / scale, cx + 2 / scale, cy + 2 / scale), COLOURS["cluster"])
    for name, elements in new_wiring.items():
        for layer, xa, ya, xb, yb in segments(elements):
            fill((min(xa, xb) - 0.6 / scale, min(ya, yb) - 0.6 / scale,
                  max(xa, xb) + 0.6 / scale, max(ya, yb) + 0.6 / scale), COLOURS["wire"])
    for name in used:
        component = design["components"].get(name)
        if component is None or component["x"] is None:
            sys.exit(f"eco_map: used spare {name} is not placed in the changed DEF")
        fill((component["x"] - 5 / scale, component["y"] - 5 / scale,
              component["x"] + 5 / scale, component["y"] + 5 / scale), COLOURS["used"])
    write_png(arguments.out, image)

    # where the overflow lay, and which new wires cross it
    squares = Counter()
    kinds = Counter()
    for kind, box in overflow:
        squares[(int(box[0] // SQUARE_UM), int(box[1] // SQUARE_UM))] += 1
        kinds[kind] += 1
    with open(arguments.summary, "w") as handle:
        handle.write(f"overflowing gcell edges in the start's global route: {len(overflow)} "
                     f"({', '.join(f'{count} {kind.lower()}' for kind, count in sorted(kinds.items()))})\n")
        handle.write(f"by square of {SQUARE_UM:.0f} um (x range, y range: edges):\n")
        for (column, row), count in sorted(squares.items(), key=lambda item: -item[1]):
            handle.write(f"  {column * SQUARE_UM:6.0f}-{(column + 1) * SQUARE_UM:<6.0f} "
                         f"{row * SQUARE_UM:6.0f}-{(row + 1) * SQUARE_UM:<6.0f} {count:3d}\n")
        handle.write("new wiring of the changed nets (um, and overflowing gcells crossed):\n")
        total = 0.0
        for name, elements in sorted(new_wiring.items()):
            pieces = segments(elements)
            length = sum(abs(xb - xa) + abs(yb - ya) for layer, xa, ya, xb, yb in pieces)
            total += length
            crossed = 0
            for kind, box in overflow:
                if any(min(xa, xb) <= box[2] and max(xa, xb) >= box[0] and min(ya, yb) <= box[3] and max(ya, yb) >= box[1]
                       for layer, xa, ya, xb, yb in pieces):
                    crossed += 1
            layers = Counter(layer for layer, *_ in pieces)
            handle.write(f"  {name:36s} {length:8.1f}  {crossed:2d}  {' '.join(f'{layer}:{count}' for layer, count in sorted(layers.items()))}\n")
        handle.write(f"total new wire {total:.1f} um on {len(new_wiring)} nets\n")
    print(open(arguments.summary).read(), end="")
    print(f"eco_map: {arguments.out}")


if __name__ == "__main__":
    main()
