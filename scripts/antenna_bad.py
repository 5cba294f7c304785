# ==============================================================================
# antenna_bad.py : planted antenna fault for the antenna check
# ==============================================================================

import argparse
import os

import klayout.db as db

METAL1 = (8, 0)
VIA1   = (19, 0)
METAL2 = (10, 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True, help="the kit's standard-cell GDS")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.cells)
    inverter = layout.cell("sg13g2_inv_1")
    if inverter is None:
        raise SystemExit(f"antenna_bad: no sg13g2_inv_1 in {arguments.cells}")
    layout.dbu = 0.001

    top = layout.create_cell("antenna_bad")
    top.insert(db.CellInstArray(inverter.cell_index(), db.Trans()))

    # A 400 um Metal2 strip on the inverter's input, joined by one via on the
    # input pin, with no diode: a ratio of about 800 against the limit of 200.
    via = db.DBox(0.3725, 1.59, 0.5625, 1.78)
    strip = db.DBox(0.2, 1.5, 0.7, 401.5)
    top.shapes(layout.layer(*VIA1)).insert(via)
    top.shapes(layout.layer(*METAL2)).insert(strip)
    top.shapes(layout.layer(*METAL1)).insert(db.DBox(0.31, 1.52, 0.625, 1.85))

    for cell in list(layout.each_cell()):
        if cell.cell_index() not in (top.cell_index(), inverter.cell_index()) and cell.parent_cells() == 0:
            layout.delete_cell(cell.cell_index())
    os.makedirs(os.path.dirname(arguments.out) or ".", exist_ok=True)
    layout.write(arguments.out)
    print(f"antenna_bad: wrote {arguments.out}")


if __name__ == "__main__":
    main()
