#!/usr/bin/env python3
# ==============================================================================
# path_summary.py : worst path of each group in sign-off's timing reports
# ==============================================================================

import argparse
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
    parser.add_argument("--modes", nargs="+", default=["func", "bist", "shift"])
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


if __name__ == "__main__":
    main()
