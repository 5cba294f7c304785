#!/usr/bin/env python3
# ==============================================================================
# path_summary.py : worst path of each group in sign-off's timing reports
# ==============================================================================

import argparse
import json
import os
import re
import sys

CORNERS = {"setup": "slow_1p08V_125C", "hold": "fast_1p32V_m40C"}


def read_paths(path):
    if not os.path.isfile(path):
        sys.exit(f"path_summary: no report {path}")
    text = open(path).read()
    paths = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        if not block.startswith("Startpoint: "):
            continue
        start = re.search(r"^Startpoint: (\S+)", block, re.M)
        end = re.search(r"^Endpoint: (\S+)\s*\n?\s*\(([^)]*)\)", block, re.M)
        group = re.search(r"^Path Group: (.+)$", block, re.M)
        slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not (start and end and group and slack):
            sys.exit(f"path_summary: unparsed path in {path}: {block.splitlines()[0]}")
        check = end.group(2).split(" check")[0] if " check " in end.group(2) else "register"
        paths.append((group.group(1), float(slack.group(1)), start.group(1), end.group(1), check))
    if not paths:
        sys.exit(f"path_summary: no path in {path}")
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--timing", required=True, help="sign-off run's timing folder")
    parser.add_argument("--modes", nargs="+", default=["func", "bist", "shift", "capture"])
    parser.add_argument("--report", help="the run's report.json, for the worst slack of each mode and corner")
    arguments = parser.parse_args()

    print(f"{'mode':<6} {'check':<6} {'group':<13} {'slack':>8}  {'kind':<9} startpoint -> endpoint")
    for mode in arguments.modes:
        for kind, corner in CORNERS.items():
            paths = read_paths(os.path.join(arguments.timing, mode, corner, f"{kind}.rpt"))
            worst = {}
            for group, slack, start, end, check in paths:
                if group not in worst or slack < worst[group][0]:
                    worst[group] = (slack, start, end, check)
            for group, (slack, start, end, check) in sorted(worst.items(), key=lambda item: item[1][0]):
                print(f"{mode:<6} {kind:<6} {group:<13} {slack:>8.3f}  {check:<9} {start} -> {end}")

    if arguments.report:
        print_corners(arguments.report, arguments.modes)


# Worst setup-side (setup, recovery, output setup) and hold-side (hold,
# removal, output hold) slack of each mode and corner, from the slack items.
SIDES = {"setup": ("setup", "recovery", "output_setup"), "hold": ("hold", "removal", "output_hold")}


def print_corners(report, modes):
    if not os.path.isfile(report):
        sys.exit(f"path_summary: no report {report}")
    items = json.load(open(report))["checks"]["slack"]["items"]
    worst = {}
    for item in items:
        parts = item["name"].split("/")
        if len(parts) != 3:
            continue
        check, mode, corner = parts
        match = re.match(r"(-?[0-9.]+) ns", item["text"])
        if not match:
            sys.exit(f"path_summary: unparsed slack item {item['name']}: {item['text']}")
        for side, checks in SIDES.items():
            if check in checks:
                key = (mode, corner, side)
                worst[key] = min(worst.get(key, float("inf")), float(match.group(1)))
    corners = sorted({corner for _, corner, _ in worst})
    print(f"{'mode':<8}" + "".join(f" {side + ' ' + corner.split('_')[0]:>12}" for side in SIDES for corner in corners))
    for mode in modes:
        row = []
        for side in SIDES:
            for corner in corners:
                if (mode, corner, side) not in worst:
                    sys.exit(f"path_summary: no {side} slack of {mode} at {corner}")
                row.append(f" {worst[(mode, corner, side)]:>+12.3f}")
        print(f"{mode:<8}" + "".join(row))


if __name__ == "__main__":
    main()
