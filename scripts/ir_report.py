#!/usr/bin/env python3
# ==============================================================================
# ir_report.py : static drop, tap currents and drop maps
# ==============================================================================

import argparse
import csv
import hashlib
import json
import os
import re
import struct
import sys
import zlib

import numpy

NETS        = ("VDD", "VSS")
TAP_HALF_UM = 3.0
TAP_LAYER   = "TopMetal2"
CURRENT_TOLERANCE = 0.01

# Picture scale, 0 to the specification's limit of 24 mV
SCALE_MV    = 24.0
TICK_MV     = 4.0
ZOOM        = 2
BAR_WIDTH   = 12
GAP_WIDTH   = 6

# A bin is wider than the 7.56 um pitch of one rail's rows, so that every bin
# over standard cells holds a pin of each rail.
BIN_UM      = 8.0
NO_PIN      = (200, 200, 200)
BACKGROUND  = (255, 255, 255)
COLOURS     = numpy.array([(68, 1, 84), (59, 82, 139), (33, 145, 140),
                           (94, 201, 98), (253, 231, 37)], dtype=float)

VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]


class InputError(Exception):
    pass


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

def open_input(path):
    if not os.path.isfile(path):
        raise InputError(f"{path}: missing")
    return open(path)


def read_taps(path):
    """Tap centres from the flow's tap list, as {net: [(name, x, y), ...]}."""
    taps = {"VDD": [], "VSS": []}
    current = None
    for line in open_input(path):
        words = line.replace("{", " { ").replace("}", " } ").split()
        if line.startswith("set taps_power"):
            current = "VDD"
        elif line.startswith("set taps_ground"):
            current = "VSS"
        elif current and len(words) == 4 and words[0] == "{" and words[3] == "}":
            taps[current].append((float(words[1]), float(words[2])))
    named = {}
    for net, points in taps.items():
        if len(points) != 5:
            raise InputError(f"{path}: {len(points)} taps for {net}, 5 expected")
        named[net] = []
        counts = {"B": 0, "L": 0}
        for x, y in points:
            edge = "B" if y < x else "L"
            counts[edge] += 1
            named[net].append((f"{edge}{counts[edge]}", x, y))
    return named


def read_load(run):
    """Load, corner and layout of the run, from its report."""
    path = os.path.join(run, "report.json")
    try:
        report = json.load(open_input(path))
        power = report["checks"]["power"]
        total = [item["text"] for item in power["items"] if item["name"] == "total"]
        power_mw = float(power["figures"]["power_mw"]["value"])
    except (KeyError, TypeError, ValueError) as error:
        raise InputError(f"{path}: no power check with a total and power_mw ({error})")
    # The run is named by its plusargs when the configuration names it so,
    # which may hold spaces.
    match = re.search(r"on the run (.+?), mode (\S+), corner (\S+)$", total[0]) if total else None
    if not match:
        raise InputError(f"{path}: unparsed power total {total}")
    layout = [(name, digest) for name, digest in report.get("inputs", {}).items()
              if name.endswith((".def", ".odb", ".gds"))]
    if not layout:
        raise InputError(f"{path}: no layout among the inputs")
    return {"power_mw": power_mw, "workload": match.group(1), "mode": match.group(2),
            "corner": match.group(3), "layout": layout}


def read_supply(path):
    """Supply voltage of the rail from the solver's log."""
    for line in open_input(path):
        if line.startswith("Supply voltage"):
            try:
                return float(line.split(":")[1].split()[0])
            except (IndexError, ValueError):
                raise InputError(f"{path}: unparsed line '{line.strip()}'")
    raise InputError(f"{path}: no supply voltage")


def read_rows(path, header):
    with open_input(path) as handle:
        reader = csv.reader(handle)
        if next(reader, None) != header:
            raise InputError(f"{path}: header is not {','.join(header)}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(header):
                raise InputError(f"{path} line {number}: {len(row)} fields, {len(header)} expected")
            yield number, row


def read_voltages(path):
    names, points, volts = [], [], []
    for number, row in read_rows(path, VOLTAGE_HEADER):
        try:
            points.append((float(row[3]), float(row[4])))
            volts.append(float(row[5]))
        except ValueError:
            raise InputError(f"{path} line {number}: unparsed '{','.join(row)}'")
        if not numpy.isfinite(volts[-1]):
            raise InputError(f"{path} line {number}: voltage {row[5]}")
        names.append(row[0])
    if not names:
        raise InputError(f"{path}: no instance voltages")
    return names, numpy.array(points), numpy.array(volts)


def tap_currents(path, taps):
    """Current leaving each tap's square: the segments with one end inside it."""
    totals = [0.0] * len(taps)

    def tap_of(layer, x, y):
        if layer != TAP_LAYER:
            return None
        for index, (_, tap_x, tap_y) in enumerate(taps):
            if abs(x - tap_x) <= TAP_HALF_UM and abs(y - tap_y) <= TAP_HALF_UM:
                return index
        return None

    for number, row in read_rows(path, CURRENT_HEADER):
        try:
            first = tap_of(row[0], float(row[1]), float(row[2]))
            second = tap_of(row[3], float(row[4]), float(row[5]))
            current = abs(float(row[6]))
        except ValueError:
            raise InputError(f"{path} line {number}: unparsed '{','.join(row)}'")
        if first == second:
            continue
        for index in (first, second):
            if index is not None:
                totals[index] += current
    return totals


# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

def colour(fraction):
    position = numpy.clip(fraction, 0.0, 1.0) * (len(COLOURS) - 1)
    lower = numpy.minimum(position.astype(int), len(COLOURS) - 2)
    weight = (position - lower)[..., None]
    return (COLOURS[lower] * (1.0 - weight) + COLOURS[lower + 1] * weight).astype(numpy.uint8)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def draw_map(path, points, drops, taps, extent):
    """Worst drop in each bin, taps as white squares, scale bar at the right."""
    width = int(numpy.ceil(extent[0] / BIN_UM))
    height = int(numpy.ceil(extent[1] / BIN_UM))
    columns = numpy.clip((points[:, 0] / BIN_UM).astype(int), 0, width - 1)
    rows = numpy.clip(height - 1 - (points[:, 1] / BIN_UM).astype(int), 0, height - 1)
    worst = numpy.full((height, width), -1.0)
    numpy.maximum.at(worst, (rows, columns), drops * 1e3)

    # A bin without a pin but with three or four neighbours that hold one lies
    # among cells, not in a macro or the notch, and takes their worst drop.
    padded = numpy.pad(worst, 1, constant_values=-1.0)
    neighbours = numpy.stack([padded[:-2, 1:-1], padded[2:, 1:-1], padded[1:-1, :-2], padded[1:-1, 2:]])
    hole = (worst < 0.0) & ((neighbours >= 0.0).sum(axis=0) >= 3)
    worst[hole] = neighbours.max(axis=0)[hole]
    worst = worst.repeat(ZOOM, axis=0).repeat(ZOOM, axis=1)
    width, height = width * ZOOM, height * ZOOM

    image = numpy.empty((height, width + GAP_WIDTH + BAR_WIDTH, 3), dtype=numpy.uint8)
    image[:] = BACKGROUND
    picture = image[:, :width]
    picture[:] = NO_PIN
    filled = worst >= 0.0
    picture[filled] = colour(worst[filled] / SCALE_MV)

    # Tap squares
    scale = ZOOM / BIN_UM
    for _, x, y in taps:
        column = min(int(x * scale), width - 1)
        row = min(max(height - 1 - int(y * scale), 0), height - 1)
        top = min(max(row - 4, 0), height - 9)
        left = min(max(column - 4, 0), width - 9)
        picture[top:top + 9, left:left + 9] = (0, 0, 0)
        picture[top + 1:top + 8, left + 1:left + 8] = (255, 255, 255)

    # Scale bar, 0 at the bottom to SCALE_MV at the top, ticks every TICK_MV
    bar = image[:, width + GAP_WIDTH:]
    levels = (height - 1 - numpy.arange(height)) / (height - 1)
    bar[:] = colour(levels)[:, None, :]
    for tick in numpy.arange(0.0, SCALE_MV + TICK_MV / 2, TICK_MV):
        row = int(round((height - 1) * (1.0 - tick / SCALE_MV)))
        bar[max(row - 1, 0):row + 1, :BAR_WIDTH // 2] = (0, 0, 0)

    write_png(path, image)
    return image.shape[1], image.shape[0]


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="output folder of a sign-off run with power and ir")
    parser.add_argument("--taps", default="flow/taps.tcl")
    parser.add_argument("--pictures", help="folder for ir_vdd.png and ir_vss.png")
    args = parser.parse_args()

    taps = read_taps(args.taps)
    load = read_load(args.run)
    supply = read_supply(os.path.join(args.run, "ir", "VDD.log"))
    drawn_ma = load["power_mw"] / supply
    # The run's inputs are hashed as it ends, so a layout rebuilt during the
    # run is named there. The copy that the run read is hashed here as well.
    read = os.path.join(args.run, "layout", "final.def")
    read_digest = hashlib.sha256(open(read, "rb").read()).hexdigest() if os.path.isfile(read) else None
    for name, digest in load["layout"]:
        print(f"ir_report: run {args.run}, layout {name} sha256 {digest[:12]}")
        if read_digest and name.endswith(".def") and digest != read_digest:
            print(f"ir_report: note: the run read {read}, sha256 {read_digest[:12]}, "
                  f"so {name} changed during the run")
    print(f"ir_report: load {load['power_mw']:.2f} mW on {load['workload']}, mode {load['mode']}, "
          f"corner {load['corner']}, supply {supply:.3f} V, {drawn_ma:.2f} mA")

    results = {}
    for net in NETS:
        names, points, volts = read_voltages(os.path.join(args.run, "ir", f"{net}.voltage.csv"))
        drops = supply - volts if net == "VDD" else volts
        worst = int(numpy.argmax(drops))
        print(f"{net}: worst drop {drops[worst] * 1e3:.2f} mV ({100 * drops[worst] / supply:.3f}%) at "
              f"{names[worst]} ({points[worst][0]:.1f}, {points[worst][1]:.1f}), "
              f"mean {drops.mean() * 1e3:.2f} mV over {len(drops)} pins")

        currents = tap_currents(os.path.join(args.run, "ir", f"{net}.current.csv"), taps[net])
        total = sum(currents)
        for (name, x, y), current in zip(taps[net], currents):
            share = 100 * current / total if total > 0 else 0.0
            print(f"{net}: tap {name} ({x:.2f}, {y:.2f}) {current * 1e3:7.2f} mA ({share:4.1f}%)")
        print(f"{net}: {total * 1e3:.2f} mA through the five taps, {drawn_ma:.2f} mA drawn")
        if abs(total * 1e3 - drawn_ma) > CURRENT_TOLERANCE * drawn_ma:
            raise InputError(f"{net}: the taps of {args.taps} carry {total * 1e3:.2f} mA of {drawn_ma:.2f} mA, "
                             f"so the run's sources differ from them")
        results[net] = (points, drops)

    if args.pictures:
        os.makedirs(args.pictures, exist_ok=True)
        corner = numpy.max(numpy.vstack([results[net][0] for net in NETS]), axis=0)
        tap_corner = numpy.max([(x, y) for net in NETS for _, x, y in taps[net]], axis=0)
        extent = numpy.maximum(corner, tap_corner) + 10.0
        for net in NETS:
            path = os.path.join(args.pictures, f"ir_{net.lower()}.png")
            width, height = draw_map(path, *results[net], taps[net], extent)
            print(f"{net}: picture {path}, {width} x {height} px, 0 to {SCALE_MV:.0f} mV")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, InputError) as error:
        print(f"ir_report: FAIL {error}")
        sys.exit(1)
