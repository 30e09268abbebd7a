#!/usr/bin/env python3
"""Antenna deck bad case: an inverter input on a long Metal2 wire."""

import argparse
import os
import sys
from pathlib import Path

import klayout.db as db

STDCELL_GDS = "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"
METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)
# Pin A of sg13g2_inv_1 (Metal1 0.31 1.52 0.625 1.85 in its LEF), gate area 0.24 um2
PIN_A_CENTER = (0.4675, 1.685)
WIRE_LENGTH = 400.0


def main():
    parser = argparse.ArgumentParser(description="Write a GDS that breaks the cumulative antenna ratio.")
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="antenna_bad")
    args = parser.parse_args()

    # Load the inverter from the kit's cell library
    library = Path(os.environ.get("PDK_ROOT", "")) / STDCELL_GDS
    if not library.is_file():
        sys.exit("antenna-bad: %s is missing" % library)
    layout = db.Layout()
    layout.read(str(library))
    inverter = layout.cell("sg13g2_inv_1")
    if inverter is None:
        sys.exit("antenna-bad: sg13g2_inv_1 is not in %s" % library)

    # Place it and tie its input to 200 um2 of Metal2 with no diode
    top = layout.create_cell(args.top)
    top.insert(db.CellInstArray(inverter.cell_index(), db.Trans()))
    x, y = PIN_A_CENTER
    top.shapes(layout.layer(*VIA1)).insert(db.DBox(x - 0.095, y - 0.095, x + 0.095, y + 0.095))
    top.shapes(layout.layer(*METAL1)).insert(db.DBox(x - 0.15, y - 0.15, x + 0.15, y + 0.15))
    top.shapes(layout.layer(*METAL2)).insert(db.DBox(x - 0.25, y - 0.25, x + WIRE_LENGTH, y + 0.25))

    # Keep only the top cell's tree
    for cell in list(layout.each_cell()):
        if cell.cell_index() != top.cell_index() and cell.cell_index() != inverter.cell_index():
            if not cell.is_library_cell() and cell.parent_cells() == 0:
                cell.delete()
    layout.write(args.out)
    print("antenna-bad: wrote %s, sg13g2_inv_1 with %.0f um of Metal2 on A" % (args.out, WIRE_LENGTH))


if __name__ == "__main__":
    main()
