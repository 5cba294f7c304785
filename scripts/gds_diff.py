#!/usr/bin/env python3
# ==============================================================================
# gds_diff.py : masks whose shapes differ between two GDS files
# ==============================================================================

# The library cells of the two files must be the same, with the same names
# and places in the top, so that they are left out of the comparison of the
# masks. Each layer is then compared as the XOR of the merged shapes of the
# top and its vias. Layer names come from the kit's layer properties file.

import argparse
import re
import sys

import klayout.db as db


def layer_names(properties):
    names = {}
    text = open(properties).read()
    for name, source in re.findall(r"<name>([^<]+)</name>\s*<source>(\d+/\d+)", text):
        names.setdefault(source, name)
    return names


# Cells of the router's vias, as the GDS merge writes them
VIA_CELL = re.compile(r"^VIA_Via")


def instances(cell):
    """Instances of library cells: the vias of the wiring are left out."""
    result = []
    for instance in cell.each_inst():
        if VIA_CELL.match(instance.cell.name):
            continue
        result.append((instance.cell.name, str(instance.cplx_trans), instance.is_regular_array()))
    return sorted(result)


def wiring(layout, top, index):
    """The top's own shapes and its vias, flat: the library cells are the
    same in both files once their names and places are."""
    if index is None:
        return db.Region()
    shapes = db.RecursiveShapeIterator(layout, top, index)
    shapes.unselect_all_cells()
    shapes.select_cells([top.cell_index()] + [cell.cell_index() for cell in layout.each_cell()
                                              if VIA_CELL.match(cell.name)])
    return db.Region(shapes)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--layers", required=True, help="the kit's layer properties (.lyp)")
    parser.add_argument("--out", required=True)
    parser.add_argument("--expect-unchanged", nargs="*", default=[],
                        help="layer names that must not differ")
    arguments = parser.parse_args()

    names = layer_names(arguments.layers)
    before = db.Layout()
    before.read(arguments.before)
    after = db.Layout()
    after.read(arguments.after)
    top_before = before.top_cell()
    top_after = after.top_cell()
    if top_before.name != top_after.name:
        sys.exit(f"gds_diff: top cells {top_before.name} and {top_after.name}")

    # cells other than the top: same names, same shapes on every layer
    cells_before = {cell.name: cell for cell in before.each_cell() if cell.cell_index() != top_before.cell_index()}
    cells_after = {cell.name: cell for cell in after.each_cell() if cell.cell_index() != top_after.cell_index()}
    cell_faults = sorted(set(cells_before) ^ set(cells_after))

    keys = set()
    for layout in (before, after):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))

    for name in sorted(set(cells_before) & set(cells_after)):
        for layer, datatype in sorted(keys):
            index_before = before.find_layer(layer, datatype)
            index_after = after.find_layer(layer, datatype)
            shapes_before = db.Region(cells_before[name].shapes(index_before)) if index_before is not None else db.Region()
            shapes_after = db.Region(cells_after[name].shapes(index_after)) if index_after is not None else db.Region()
            if not (shapes_before ^ shapes_after).is_empty():
                cell_faults.append(f"{name} {layer}/{datatype}")
                break

    placed_same = instances(top_before) == instances(top_after)

    rows = []
    for layer, datatype in sorted(keys):
        index_before = before.find_layer(layer, datatype)
        index_after = after.find_layer(layer, datatype)
        region_before = wiring(before, top_before, index_before)
        region_after = wiring(after, top_after, index_after)
        difference = region_before ^ region_after
        area = difference.area() / 1e6
        name = names.get(f"{layer}/{datatype}", f"{layer}/{datatype}")
        rows.append((name, layer, datatype, difference.count(), area))

    changed = [row for row in rows if row[3] > 0]
    with open(arguments.out, "w") as handle:
        handle.write(f"# {arguments.before} against {arguments.after}, XOR of each layer flat below {top_before.name}\n")
        handle.write(f"# cells: {'same' if not cell_faults else 'differ: ' + ', '.join(cell_faults)}\n")
        handle.write(f"# instances of the top: {'same names and places' if placed_same else 'differ'}\n")
        handle.write(f"{'layer':24s} {'gds':>8s} {'polygons':>9s} {'area_um2':>10s}\n")
        for name, layer, datatype, count, area in rows:
            handle.write(f"{name:24s} {layer:>4d}/{datatype:<3d} {count:9d} {area:10.3f}\n")
    for name, layer, datatype, count, area in rows:
        state = "differs" if count else "same"
        print(f"gds_diff: {name:24s} {layer}/{datatype} {state}" + (f", {count} polygons, {area:.3f} um2" if count else ""))
    status = 0
    if cell_faults:
        print(f"gds_diff: FAIL cells differ: {', '.join(cell_faults[:10])}")
        status = 1
    if not placed_same:
        print("gds_diff: FAIL the top's cell instances differ")
        status = 1
    for name in arguments.expect_unchanged:
        found = [row for row in rows if row[0].split(".")[0] == name]
        if not found:
            print(f"gds_diff: FAIL no layer {name} in either file")
            status = 1
        for row in found:
            if row[3]:
                print(f"gds_diff: FAIL {row[0]} differs")
                status = 1
    print(f"gds_diff: {len(changed)} of {len(rows)} layers differ: {', '.join(row[0] for row in changed) or 'none'}")
    print("gds_diff: PASS" if status == 0 else "gds_diff: FAIL")
    return status


if __name__ == "__main__":
    sys.exit(main())
