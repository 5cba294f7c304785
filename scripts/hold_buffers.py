# ==============================================================================
# hold_buffers.py : hold repair cells as a share of cell area
# ==============================================================================

import argparse
import os
import re
import sys

from check_floorplan import read_def, read_lef_sizes, read_settings, tcl_list

CHECK   = "hold_buffers"
SKIPPED = ("sg13g2_fill", "sg13g2_decap")

# The repair names each cell it inserts for hold holdNUMBER. Delay cells under
# other names come from the setup repair and are counted apart.
HOLD_NAME  = re.compile(r"hold\d+")
DELAY_CELL = "sg13g2_dlygate"


def fail(message):
    print(f"{CHECK}: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Hold buffer area of a DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--limit", type=float, required=True)
    arguments = parser.parse_args()
    for path in (arguments.def_file, arguments.settings):
        if not os.path.isfile(path):
            fail(f"missing file {path}")

    settings = read_settings(arguments.settings)
    sizes = read_lef_sizes([settings["cell_lef"]] + tcl_list(settings["macro_lefs"]))
    design = read_def(arguments.def_file)

    cell_area = hold_area = other_delay_area = 0.0
    cells = holds = other_delays = 0
    masters = {}
    unknown = set()
    for name, component in design["components"].items():
        master = component["master"]
        if master.startswith(SKIPPED) or master.startswith("RM_IHPSG13_"):
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        area = sizes[master][0] * sizes[master][1]
        cell_area += area
        cells += 1
        if HOLD_NAME.fullmatch(name.replace("\\", "")):
            hold_area += area
            holds += 1
            masters[master] = masters.get(master, 0) + 1
        elif master.startswith(DELAY_CELL):
            other_delay_area += area
            other_delays += 1
    if unknown:
        fail(f"no LEF size for {', '.join(sorted(unknown))}")
    if not cells:
        fail(f"no standard cells in {arguments.def_file}")

    share = hold_area / cell_area
    print(f"cell area       {cell_area:10.0f} um2 in {cells} cells, macros, fill and decap left out")
    print(f"hold buffers    {hold_area:10.0f} um2 in {holds} cells named hold*")
    for master, count in sorted(masters.items()):
        print(f"  {master:<22} {count}")
    print(f"other delays    {other_delay_area:10.0f} um2 in {other_delays} {DELAY_CELL}* cells of other names, not counted")
    print(f"share           {100 * share:.2f}%")
    if holds == 0:
        print(f"{CHECK}: note: no cell carries the hold repair's names, so this database has had no hold repair")
    if share >= arguments.limit:
        fail(f"hold buffers take {100 * share:.2f}% of the cell area, {100 * arguments.limit:.0f}% or more")
    print(f"{CHECK}: PASS {100 * share:.2f}% of the cell area, under {100 * arguments.limit:.0f}%")


if __name__ == "__main__":
    main()
