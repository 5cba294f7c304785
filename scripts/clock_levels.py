#!/usr/bin/env python3
# ==============================================================================
# clock_levels.py : levels of a clock tree by cause, from clock_levels.tcl
# ==============================================================================

import argparse
import collections
import re
import sys

LINE = re.compile(r"^(\d+) (\d+) (\d+) (\d+) (\d+) (-?\d+\.\d+) (\S+) (\S+) (\S*)$")


def read(path):
    sinks = []
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith("# port "):
        sys.exit(f"clock_levels: FAIL {path} has no header line")
    for number, line in enumerate(lines[1:], 2):
        match = LINE.match(line)
        if not match:
            sys.exit(f"clock_levels: FAIL unparsed line {number} of {path}: {line}")
        levels, tree, buffers, inverters, gates = map(int, match.groups()[:5])
        kind = match.group(7).split(":")[0]
        sinks.append(dict(levels=levels, tree=tree, buffers=buffers, inverters=inverters, gates=gates,
                          arrival=float(match.group(6)), kind=kind, name=match.group(8),
                          trail=match.group(9).split(",") if match.group(9) else []))
    if not sinks:
        sys.exit(f"clock_levels: FAIL no sink in {path}")
    return sinks


def summary(label, sinks):
    cells = set(cell for sink in sinks for cell in sink["trail"])
    registers = [sink for sink in sinks if sink["kind"] == "register"]
    arrivals = [sink["arrival"] for sink in registers]
    print(f"{label}: {len(sinks)} sinks, {len(cells)} cells on the tree")
    print(f"  registers: mean arrival {sum(arrivals) / len(arrivals):.3f} ns, largest {max(arrivals):.3f},"
          f" smallest {min(arrivals):.3f}, spread {max(arrivals) - min(arrivals):.3f}")
    print(f"  {'Levels':>6} {'Registers':>9} {'gated':>6} {'Macro pins':>10} {'Spares':>6}   mean arrival")
    table = collections.defaultdict(lambda: collections.Counter())
    times = collections.defaultdict(list)
    for sink in sinks:
        key = sink["levels"]
        table[key][sink["kind"]] += 1
        if sink["kind"] == "register" and sink["gates"]:
            table[key]["gated"] += 1
        times[key].append(sink["arrival"])
    for levels in sorted(table):
        row = table[levels]
        mean = sum(times[levels]) / len(times[levels])
        print(f"  {levels:6d} {row['register']:9d} {row['gated']:6d} {row['macro']:10d} {row['spare']:6d}   {mean:.3f}")
    deepest = max(sink["levels"] for sink in sinks)
    causes = collections.Counter()
    for sink in sinks:
        if sink["levels"] != deepest:
            continue
        causes[f"tree {sink['tree']}, other buffers {sink['buffers']}, inverters {sink['inverters']},"
               f" clock gates {sink['gates']}"] += 1
    print(f"  deepest sinks ({deepest} levels) by cells on the path:")
    for cause, count in causes.most_common():
        print(f"    {count:5d}  {cause}")
    example = next(sink for sink in sinks if sink["levels"] == deepest)
    print(f"  example: {example['name']} via {' > '.join(example['trail'])}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("levels", nargs="+", help="label=FILE, files written by clock_levels.tcl")
    args = parser.parse_args()
    for item in args.levels:
        label, _, path = item.partition("=")
        summary(label, read(path))
        print()
    return 0


if __name__ == "__main__":
    sys.exit(main())
