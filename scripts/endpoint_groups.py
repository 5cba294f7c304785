#!/usr/bin/env python3
# ==============================================================================
# endpoint_groups.py : setup endpoints of a stage sorted into the design's groups
# ==============================================================================

import argparse
import re
import sys

# First match wins. Each rule reads the kinds and names of both ends.
GROUPS = [
    ("ports",                        lambda s, e: s[0] == "port" or e[0] == "port"),
    ("macro reads",                  lambda s, e: s[0] == "macro"),
    ("bank write-back",              lambda s, e: e[0] == "macro" and "u_bank_" in e[1]),
    ("other macro inputs",           lambda s, e: e[0] == "macro"),
    ("window multiplier",            lambda s, e: "u_window_unit" in s[1] + e[1]),
    ("butterfly arithmetic",         lambda s, e: "u_butterfly" in s[1] + e[1]),
    ("sign count, maximum, exponent", lambda s, e: re.search(r"u_block_scaler|u_exponents", s[1] + e[1])),
    ("AXI and register file",        lambda s, e: re.search(r"u_axi\.|u_registers\.", s[1] + e[1])),
    ("memory test",                  lambda s, e: re.search(r"u_mbist\.|bist_miss", s[1] + e[1])),
    ("other",                        lambda s, e: True),
]

LINE = re.compile(r"^(-?\d+\.\d+) (port|macro|register) (\S+) (port|macro|register) (\S+)$")


def read(path):
    rows = []
    header = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("#"):
                header = line
                continue
            match = LINE.match(line)
            if not match:
                sys.exit(f"endpoint_groups: FAIL unparsed line {number} of {path}: {line}")
            slack, skind, start, ekind, end = match.groups()
            rows.append((float(slack), (skind, start), (ekind, end)))
    if header is None:
        sys.exit(f"endpoint_groups: FAIL {path} has no header line")
    return header, rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("endpoints", nargs="+", help="files written by endpoint_groups.tcl, label=FILE")
    args = parser.parse_args()

    tables = []
    for item in args.endpoints:
        label, _, path = item.partition("=")
        header, rows = read(path)
        table = {}
        for slack, start, end in rows:
            name = next(group for group, rule in GROUPS if rule(start, end))
            worst, failing, count, example = table.get(name, (None, 0, 0, None))
            if worst is None or slack < worst:
                worst, example = slack, f"{start[1]} -> {end[1]}"
            table[name] = (worst, failing + (slack < 0), count + 1, example)
        tables.append((label, header, table))

    for label, header, table in tables:
        print(f"{label}  ({header.lstrip('# ')})")
        print(f"  {'Group':32} {'Worst':>8} {'Failing':>8} {'Listed':>7}  Worst path")
        for group, _ in GROUPS:
            if group not in table:
                print(f"  {group:32} {'-':>8} {0:8d} {0:7d}")
                continue
            worst, failing, count, example = table[group]
            print(f"  {group:32} {worst:8.3f} {failing:8d} {count:7d}  {example}")
        print()
    return 0


if __name__ == "__main__":
    sys.exit(main())
