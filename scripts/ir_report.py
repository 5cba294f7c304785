#!/usr/bin/env python3
# ==============================================================================
# ir_report.py : static drop by rail, by tap and by instance
# ==============================================================================

import argparse
import csv
import math
import os
import sys

SUPPLY_V   = 1.20
NEAR_UM    = 100.0
TAP_HALF_UM = 3.0
TAP_LAYER  = "TopMetal2"


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

def read_taps(path):
    """Tap centres from the flow's tap list, as {net: [(x, y), ...]}."""
    taps = {"VDD": [], "VSS": []}
    current = None
    for line in open(path):
        words = line.replace("{", " { ").replace("}", " } ").split()
        if line.startswith("set taps_power"):
            current = "VDD"
        elif line.startswith("set taps_ground"):
            current = "VSS"
        elif current and len(words) == 4 and words[0] == "{" and words[3] == "}":
            taps[current].append((float(words[1]), float(words[2])))
    for net, points in taps.items():
        if len(points) != 5:
            raise ValueError(f"{path}: {len(points)} taps for {net}, 5 expected")
    return taps


def read_voltages(path):
    rows = []
    with open(path) as handle:
        reader = csv.DictReader(handle)
        for row in reader:
            rows.append((row["Instance"], float(row["X location"]), float(row["Y location"]),
                         float(row["Voltage"])))
    if not rows:
        raise ValueError(f"{path}: no instance voltages")
    return rows


def tap_currents(path, points):
    """Current leaving each tap's square: the segments with one end inside it."""
    totals = [0.0] * len(points)

    def tap_of(layer, x, y):
        if layer != TAP_LAYER:
            return None
        for index, (tap_x, tap_y) in enumerate(points):
            if abs(x - tap_x) <= TAP_HALF_UM and abs(y - tap_y) <= TAP_HALF_UM:
                return index
        return None

    with open(path) as handle:
        reader = csv.reader(handle)
        next(reader)
        for row in reader:
            first = tap_of(row[0], float(row[1]), float(row[2]))
            second = tap_of(row[3], float(row[4]), float(row[5]))
            if first == second:
                continue
            for index in (first, second):
                if index is not None:
                    totals[index] += abs(float(row[6]))
    return totals


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir", required=True, help="folder with NET.voltage.csv and NET.current.csv")
    parser.add_argument("--taps", default="flow/taps.tcl")
    args = parser.parse_args()

    taps = read_taps(args.taps)
    for net in ("VDD", "VSS"):
        voltages = read_voltages(os.path.join(args.ir, f"{net}.voltage.csv"))
        drops = [(SUPPLY_V - volt if net == "VDD" else volt, name, x, y) for name, x, y, volt in voltages]
        drops.sort(reverse=True)
        worst, name, x, y = drops[0]
        mean = sum(drop for drop, *_ in drops) / len(drops)
        print(f"{net}: {len(drops)} instance pins, worst drop {worst * 1e3:.2f} mV "
              f"({100 * worst / SUPPLY_V:.3f}%) at {name} ({x:.1f}, {y:.1f}), mean {mean * 1e3:.2f} mV")

        currents = tap_currents(os.path.join(args.ir, f"{net}.current.csv"), taps[net])
        total = sum(currents)
        if total <= 0.0:
            raise ValueError(f"{net}: no current found at the taps")
        for (tap_x, tap_y), current in zip(taps[net], currents):
            near = [drop for drop, _, x, y in drops if math.hypot(x - tap_x, y - tap_y) <= NEAR_UM]
            near_text = f"{max(near) * 1e3:.2f} mV" if near else "no instance"
            print(f"{net}: tap ({tap_x:.2f}, {tap_y:.2f}) {current * 1e3:7.2f} mA "
                  f"({100 * current / total:4.1f}%), worst drop within {NEAR_UM:.0f} um {near_text}")
        print(f"{net}: {total * 1e3:.2f} mA through the five taps")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print(f"ir_report: FAIL {error}")
        sys.exit(1)
