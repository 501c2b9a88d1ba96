#!/usr/bin/env python3
# ===========================================================================
# check_layout.py -- GDS read back against the abstract LEF
# ===========================================================================

import re
import sys

import klayout.db as db

MACRO = re.compile(r"^\s*MACRO\s+(\S+)\s*$", re.M)
SIZE = re.compile(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", re.M)


def fail(message):
    print(f"check_layout: FAIL ({message})")
    return 1


def main():
    if len(sys.argv) != 3:
        return fail("usage: check_layout.py GDS LEF")
    gds_path, lef_path = sys.argv[1], sys.argv[2]

    with open(lef_path) as stream:
        lef = stream.read()
    macros = MACRO.findall(lef)
    sizes = SIZE.findall(lef)
    if len(macros) != 1 or len(sizes) != 1:
        return fail(f"{lef_path} holds {len(macros)} macros and {len(sizes)} sizes, not one each")
    name = macros[0]
    width, height = (float(value) for value in sizes[0])

    layout = db.Layout()
    try:
        layout.read(gds_path)
    except Exception as error:
        return fail(f"cannot read {gds_path}: {error}")

    tops = [cell.name for cell in layout.top_cells()]
    print(f"layout: {layout.cells()} cells, top {', '.join(tops)}, {layout.dbu} um per unit")
    if tops != [name]:
        return fail(f"top cells {tops}, expected only {name}")

    # Compare in database units, so rounding of the LEF figures cannot pass
    # an outline that differs by one grid step.
    box = layout.top_cell().bbox()
    expected = db.Box(0, 0, round(width / layout.dbu), round(height / layout.dbu))
    print(f"layout: bounding box {box.to_dtype(layout.dbu)}, LEF SIZE {width} x {height}")
    if box != expected:
        return fail(f"bounding box {box} differs from {expected}")

    print("check_layout: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
