"""Registers of each unit north of, inside and south of the cell-bank row.

Run with OpenROAD's Python:
    openroad -python -no_init -no_splash -threads 2 scripts/probes/unit_rows.py DB.odb

The row is taken from the cell-bank macros of the database. Prints, for
each unit, its registers above the row, between its macros' top and bottom
edges (the row's gaps), and below it, with their centroid.
"""
import collections
import re
import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()

banks = [inst.getBBox() for inst in block.getInsts()
         if re.match(r"u_cell_bank\d+[./]u_macro$", inst.getName())]
if not banks:
    sys.exit("unit_rows: no cell-bank macro in the database")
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
