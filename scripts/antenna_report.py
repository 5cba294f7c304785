#!/usr/bin/env python3
# ==============================================================================
# antenna_report.py : verdict on the stricter antenna deck's markers
# ==============================================================================

import argparse
import collections
import re
import sys
import xml.etree.ElementTree as ElementTree

# Cumulative ratio that each metal step of Ant.b and Ant.e is judged on
METAL_RATIOS = {
    "Metal1": "m1_ratio",
    "Metal2": "sum_m1_m2",
    "Metal3": "sum_m1_m3",
    "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5",
    "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2",
}

# Categories that every run of the deck must declare
REQUIRED = ["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"] + \
           [f"Ant.{rule}_{metal}" for rule in "be" for metal in METAL_RATIOS] + \
           [f"Ant.{rule}_{via}" for rule in "df" for via in ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]]


def fail(message):
    print(f"antenna: FAIL {message}")
    sys.exit(1)


def read_report(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read {path}: {error}")
    declared = {node.findtext("name") for node in root.iter("category")}
    missing = [name for name in REQUIRED if name not in declared]
    if missing:
        fail(f"{path} lacks the categories {', '.join(missing)}")
    markers = []
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        values = {}
        for value in item.iter("value"):
            found = re.match(r"\[#(\w+)\] float: (\S+)", value.text or "")
            if found:
                values[found.group(1)] = float(found.group(2))
        markers.append((category, values))
    return markers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--limit", type=float, default=200.0)
    parser.add_argument("--allow", type=float, default=220.0,
                        help="metal ratio that may stand above the limit")
    arguments = parser.parse_args()

    markers = read_report(arguments.report)
    table = collections.OrderedDict()
    faults = 0
    for category, values in markers:
        row = table.setdefault(category, {"markers": 0, "standing": 0, "worst": None})
        row["markers"] += 1
        metal = category.split("_", 1)[1] if category.startswith(("Ant.b_", "Ant.e_")) else None
        if category.startswith("Ant.b_") and metal in METAL_RATIOS:
            key = METAL_RATIOS[metal]
            if key not in values:
                fail(f"a {category} marker has no {key} value")
            ratio = values[key]
            row["worst"] = ratio if row["worst"] is None else max(row["worst"], ratio)
            if ratio <= arguments.allow:
                row["standing"] += 1
                continue
        faults += 1

    print(f"antenna: {len(markers)} markers in {arguments.report}")
    print(f"{'category':<20} {'markers':>8} {'standing':>9} {'worst ratio':>12}")
    for category, row in table.items():
        worst = "-" if row["worst"] is None else f"{row['worst']:.1f}"
        print(f"{category:<20} {row['markers']:>8} {row['standing']:>9} {worst:>12}")
    if faults:
        fail(f"{faults} markers over the allowance (metal ratio {arguments.allow:.0f} against "
             f"the limit of {arguments.limit:.0f}, nothing for the other rules)")
    print(f"antenna: PASS no marker over the allowance")


if __name__ == "__main__":
    main()
