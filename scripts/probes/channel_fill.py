"""Cell area in the macro channels and the north band, as a share of each box.

Run with OpenROAD's Python:
    openroad -python -no_init -no_splash -threads 2 scripts/probes/channel_fill.py A.odb [B.odb ...]

The boxes are found from the macros: each gap between neighbouring macros of
one row (less the row cut of 10 um on each side) over the row's height, and
the band between row 1's top and the core's top, over each hit buffer and
over each gap. Fillers and decaps are not counted.
"""
import sys

import odb


def boxes_of(block):
    core = block.getCoreArea()
    macros = [i for i in block.getInsts() if i.isBlock()]
    rows = {}
    for inst in macros:
        rows.setdefault(inst.getBBox().yMin(), []).append(inst.getBBox())
    boxes = {}
    top_row = max(rows)
    for y, row in sorted(rows.items()):
        row.sort(key=lambda b: b.xMin())
        for left, right in zip(row, row[1:]):
            name = "channel y=%.0f x=%.0f" % (y / 1000, left.xMax() / 1000)
            boxes[name] = (left.xMax() + 10000, left.yMin(), right.xMin() - 10000, left.yMax())
        if y == top_row:
            for box in row:
                boxes["band over macro x=%.0f" % (box.xMin() / 1000)] = (box.xMin(), box.yMax(), box.xMax(), core.yMax())
            for left, right in zip(row, row[1:]):
                boxes["band over gap x=%.0f" % (left.xMax() / 1000)] = (left.xMax(), left.yMax(), right.xMin(), core.yMax())
    return boxes


for path in sys.argv[1:]:
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    boxes = boxes_of(block)
    area = dict.fromkeys(boxes, 0)
    for inst in block.getInsts():
        master = inst.getMaster()
        if inst.isBlock() or master.getName().startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        x, y = inst.getLocation()
        for name, (x0, y0, x1, y1) in boxes.items():
            if x0 <= x < x1 and y0 <= y < y1:
                area[name] += master.getWidth() * master.getHeight()
    print(path)
    for name, (x0, y0, x1, y1) in boxes.items():
        print("  %-28s %5.1f%%" % (name, 100.0 * area[name] / ((x1 - x0) * (y1 - y0))))
