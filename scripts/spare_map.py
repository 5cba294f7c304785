# ==============================================================================
# spare_map.py : picture of the spare clusters on the floorplan
# ==============================================================================

import argparse
import re
import struct
import sys
import zlib

import numpy as np

from check_floorplan import read_def, read_lef_sizes

COLOURS = {
    "background": (255, 255, 255),
    "core":       (236, 236, 236),
    "macro":      (150, 150, 150),
    "region":     (90, 140, 200),
    "notch":      (60, 60, 60),
    "grid":       (220, 60, 30),
    "control":    (20, 120, 20),
}


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Spare clusters over the floorplan of a DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="macro LEF files")
    parser.add_argument("--prefix", default="spare")
    parser.add_argument("--flop", default="sg13g2_dfrbpq_1")
    parser.add_argument("--width", type=int, default=600)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    design = read_def(arguments.def_file)
    sizes = read_lef_sizes(arguments.lef)
    text = open(arguments.def_file).read()
    x0, y0, x1, y1 = design["die"]
    scale = arguments.width / (x1 - x0)
    height = int((y1 - y0) * scale) + 1
    image = np.zeros((height, arguments.width, 3), dtype=np.uint8)
    image[:, :] = COLOURS["background"]

    def fill(box, colour, outline=False):
        bx0, by0, bx1, by1 = box
        c0 = max(0, int((bx0 - x0) * scale))
        c1 = min(arguments.width - 1, int((bx1 - x0) * scale))
        r0 = max(0, int((y1 - by1) * scale))
        r1 = min(height - 1, int((y1 - by0) * scale))
        if outline:
            image[r0, c0:c1 + 1] = colour
            image[r1, c0:c1 + 1] = colour
            image[r0:r1 + 1, c0] = colour
            image[r0:r1 + 1, c1] = colour
        else:
            image[r0:r1 + 1, c0:c1 + 1] = colour

    fill(design["die"], COLOURS["core"])
    blockages = re.search(r"^BLOCKAGES\s+\d+\s*;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if blockages:
        for statement in blockages.group(1).split(";"):
            if "PLACEMENT" not in statement:
                continue
            rect = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            if rect:
                box = [int(value) / 1000.0 for value in rect.groups()]
                if box[2] - box[0] > 300 and box[3] - box[1] > 300:
                    fill(box, COLOURS["notch"])
    for name, component in design["components"].items():
        size = sizes.get(component["master"])
        if size and component["x"] is not None:
            width, tall = size if component["orient"] in ("N", "S", "FN", "FS") else size[::-1]
            fill((component["x"], component["y"], component["x"] + width, component["y"] + tall), COLOURS["macro"])
    regions = re.search(r"^REGIONS\s+\d+\s*;(.*?)^END REGIONS", text, re.S | re.M)
    if regions:
        for rect in re.finditer(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", regions.group(1)):
            fill([int(value) / 1000.0 for value in rect.groups()], COLOURS["region"], outline=True)

    clusters = {}
    for name, component in design["components"].items():
        match = re.match(rf"^({re.escape(arguments.prefix)}_\d+)_", name)
        if not match or component["x"] is None:
            continue
        entry = clusters.setdefault(match.group(1), {"x": [], "y": [], "flop": False})
        entry["x"].append(component["x"])
        entry["y"].append(component["y"])
        entry["flop"] |= component["master"] == arguments.flop
    if not clusters:
        sys.exit("spare_map: no spare cells in the DEF")
    radius = max(3, int(8.0 * scale))
    for entry in clusters.values():
        cx = sum(entry["x"]) / len(entry["x"])
        cy = sum(entry["y"]) / len(entry["y"])
        colour = COLOURS["control"] if entry["flop"] else COLOURS["grid"]
        fill((cx - radius / scale, cy - radius / scale, cx + radius / scale, cy + radius / scale), colour)

    write_png(arguments.out, image)
    print(f"spare_map: {len(clusters)} clusters drawn in {arguments.out}")


if __name__ == "__main__":
    main()
