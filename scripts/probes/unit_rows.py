"""Registers of each unit north of, inside and south of the cell-bank row.

Run with OpenROAD's Python:
    openroad -python -no_init -no_splash -threads 2 scripts/probes/unit_rows.py DB.odb [--check]

The row is taken from the cell-bank macros of the database. Prints, for
each unit, its registers above the row, between its macros' top and bottom
edges (the row's gaps), and below it, with their centroid.
"""
import collections
import os
import re
import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()

banks = [inst.getBBox() for inst in block.getInsts()
         if re.match(r"u_cell_bank\d+[./]u_macro$", inst.getName())]
if not banks:
    print("unit_rows: FAIL (no cell-bank macro in the database)")
    sys.stdout.flush()
    os._exit(1)
row_bottom = min(box.yMin() for box in banks)
row_top = max(box.yMax() for box in banks)

counts = collections.defaultdict(lambda: [0, 0, 0, 0, 0])
for inst in block.getInsts():
    match = re.match(r"(u_\w+?)[./]", inst.getName())
    if not match or not re.match(r"sg13g2_s?df", inst.getMaster().getName()):
        continue
    x, y = inst.getLocation()
    entry = counts[match.group(1)]
    entry[0 if y > row_top else 1 if y > row_bottom else 2] += 1
    entry[3] += x
    entry[4] += y
for unit, (north, gap, south, sum_x, sum_y) in sorted(counts.items()):
    total = north + gap + south
    print("%-22s north %5d  gaps %5d  south %5d  centroid (%.0f, %.0f) um"
          % (unit, north, gap, south, sum_x / total / 1000, sum_y / total / 1000))

# ---------------------------------------------------------------------------
# Sides of every macro row (--check)
# ---------------------------------------------------------------------------

# With --check, each linker and the readout must keep at least 95% of its
# registers on one side of every macro row. Registers level with a row (in
# its gaps or beside it) count for neither side.
if "--check" in sys.argv[2:]:
    rows = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            rows[box.yMin()] = box.yMax()
    if len(rows) != 3:
        print("unit_rows: FAIL (%d macro rows found, 3 expected)" % len(rows))
        sys.stdout.flush()
        os._exit(1)
    sides = collections.defaultdict(lambda: collections.defaultdict(lambda: [0, 0, 0]))
    for inst in block.getInsts():
        match = re.match(r"(u_\w+?)[./]", inst.getName())
        if not match or not re.match(r"sg13g2_s?df", inst.getMaster().getName()):
            continue
        box = inst.getBBox()
        y = (box.yMin() + box.yMax()) // 2
        for bottom, top in rows.items():
            sides[match.group(1)][bottom][0 if y > top else 1 if y >= bottom else 2] += 1
    failures = 0
    for unit in ("u_linker0", "u_linker1", "u_linker2", "u_readout"):
        if unit not in sides:
            print("unit_rows: FAIL (no registers of %s)" % unit)
            sys.stdout.flush()
            os._exit(1)
        for bottom in sorted(rows, reverse=True):
            north, level, south = sides[unit][bottom]
            share = 100.0 * (north + level + south - min(north, south)) / (north + level + south)
            verdict = "ok" if share >= 95.0 else "FAIL"
            failures += verdict == "FAIL"
            print("%-10s row at y %6.1f um  north %5d  level %5d  south %5d  one side %5.1f%%  %s"
                  % (unit, bottom / 1000.0, north, level, south, share, verdict))
    print("unit_rows: %s" % ("FAIL (%d)" % failures if failures else "PASS"))
    # OpenROAD's Python turns sys.exit into a traceback and status 0.
    sys.stdout.flush()
    os._exit(1 if failures else 0)
