# ==============================================================================
# utilization.py : cell and macro area over the L-shaped core
# ==============================================================================

import argparse
import math
import os
import re
import sys

from check_floorplan import read_def, read_lef_sizes, read_settings, tcl_list

CHECK   = "utilization"
SKIPPED = ("sg13g2_fill", "sg13g2_decap")


def fail(message):
    print(f"{CHECK}: FAIL {message}")
    sys.exit(1)


def read_rows(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    scale = float(units.group(1)) if units else 1000.0
    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)\s+0\s*;",
                             text, re.M):
        x, y, count, step = (int(value) for value in match.groups())
        rows.append((x / scale, y / scale, (x + count * step) / scale, step / scale))
    return rows


def main():
    parser = argparse.ArgumentParser(description="Utilization over the L-shaped core of a DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--target", type=float)
    parser.add_argument("--tolerance", type=float, default=0.005)
    parser.add_argument("--spare-prefix", default="spare_", help="start of the spare cells' names")
    arguments = parser.parse_args()
    for path in (arguments.def_file, arguments.settings):
        if not os.path.isfile(path):
            fail(f"missing file {path}")

    settings = read_settings(arguments.settings)
    sizes = read_lef_sizes([settings["cell_lef"]] + tcl_list(settings["macro_lefs"]))
    design = read_def(arguments.def_file)
    rows = read_rows(arguments.def_file)
    if not rows:
        fail(f"no rows in {arguments.def_file}")

    # Core box from the rows, whose pitch gives the row height.
    site = rows[0][3]
    heights = sorted({round(row[1], 3) for row in rows})
    row_height = min(upper - lower for lower, upper in zip(heights, heights[1:])) if len(heights) > 1 else 0.0
    if row_height <= 0:
        fail("row height not found from the rows")
    core_x0 = min(row[0] for row in rows)
    core_y0 = min(row[1] for row in rows)
    core_x1 = max(row[2] for row in rows)
    core_y1 = max(row[1] for row in rows) + row_height

    # Notch corner on the die by the settings, moved inward by the core's
    # margin and down to the site and row grid, as the floorplan places it.
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    notch_x = die_x1 - float(settings["notch_width_share"]) * (die_x1 - die_x0)
    notch_y = die_y1 - float(settings["notch_height_share"]) * (die_y1 - die_y0)
    inner_x = math.floor(round((notch_x - 2 * core_x0) / site, 6)) * site + core_x0
    inner_y = math.floor(round((notch_y - 2 * core_y0) / row_height, 6)) * row_height + core_y0
    strays = [row for row in rows if row[1] >= inner_y - 1e-3 and row[2] > inner_x + 1e-3]
    if strays:
        fail(f"{len(strays)} rows reach into the notch at ({inner_x:.2f}, {inner_y:.2f}); "
             "the settings and the DEF disagree")

    l_area = (core_x1 - core_x0) * (core_y1 - core_y0) - \
             max(0.0, core_x1 - inner_x) * max(0.0, core_y1 - inner_y)

    cell_area = macro_area = spare_area = 0.0
    cells = macros = spares = 0
    unknown = set()
    for name, component in design["components"].items():
        master = component["master"]
        if master.startswith(SKIPPED):
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        width, height = sizes[master]
        if master.startswith("RM_IHPSG13_"):
            macro_area += width * height
            macros += 1
        elif name.startswith(arguments.spare_prefix):
            spare_area += width * height
            spares += 1
        else:
            cell_area += width * height
            cells += 1
    if unknown:
        fail(f"no LEF size for {', '.join(sorted(unknown))}")
    if not cells:
        fail(f"no standard cells in {arguments.def_file}")

    utilization = (cell_area + macro_area) / l_area
    print(f"core            ({core_x0:.2f}, {core_y0:.2f}) to ({core_x1:.2f}, {core_y1:.2f}) um")
    print(f"notch corner    ({inner_x:.2f}, {inner_y:.2f}) um")
    print(f"L core area     {l_area:12.0f} um2")
    print(f"cell area       {cell_area:12.0f} um2 in {cells} cells, fill and decap left out")
    print(f"macro area      {macro_area:12.0f} um2 in {macros} macros")
    print(f"spare area      {spare_area:12.0f} um2 in {spares} cells, "
          f"{100.0 * spare_area / cell_area:.2f}% of the cell area, not in the utilization")
    print(f"utilization     {utilization:.4f}, {(cell_area + macro_area + spare_area) / l_area:.4f} with the spares")
    if arguments.target is None:
        print(f"{CHECK}: figure of {os.path.basename(arguments.def_file)} reported, no limit applied at this stage")
        return
    low, high = arguments.target - arguments.tolerance, arguments.target + arguments.tolerance
    if not low <= utilization <= high:
        fail(f"utilization {utilization:.4f} outside {low:.3f} to {high:.3f} in {os.path.basename(arguments.def_file)}")
    print(f"{CHECK}: PASS {utilization:.4f} within {low:.3f} to {high:.3f}")


if __name__ == "__main__":
    main()
