"""Routed length against half-perimeter for every signal net of a database.

Run with OpenROAD's Python:
    openroad -python -no_init -no_splash -threads 2 scripts/probes/route_detours.py DB.odb

Prints the totals, the nets routed over three times their half-perimeter
plus 200 um, by 250 um tile, and the 25 longest of them.
"""
import collections
import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
rows = []
for net in block.getNets():
    if net.getSigType() != "SIGNAL" or net.getWire() is None:
        continue
    xs, ys = [], []
    for iterm in net.getITerms():
        ok, x, y = iterm.getAvgXY()
        if not ok:
            x, y = iterm.getInst().getLocation()
        xs.append(x)
        ys.append(y)
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            box = bpin.getBBox()
            xs.append(box.xCenter())
            ys.append(box.yCenter())
    if len(xs) < 2:
        continue
    routed = net.getWire().getLength() / 1000.0
    hpwl = (max(xs) - min(xs) + max(ys) - min(ys)) / 1000.0
    rows.append((routed, hpwl, net.getName(), sum(xs) / len(xs) / 1000.0, sum(ys) / len(ys) / 1000.0))
print("nets %d routed %.1f mm half-perimeter %.1f mm"
      % (len(rows), sum(r[0] for r in rows) / 1000, sum(r[1] for r in rows) / 1000))
detoured = [r for r in rows if r[0] > 3 * r[1] + 200]
print("detoured (over 3x half-perimeter + 200 um): %d nets, %.1f mm over their spans"
      % (len(detoured), sum(r[0] - r[1] for r in detoured) / 1000))
tiles = collections.Counter((int(r[3] // 250) * 250, int(r[4] // 250) * 250) for r in detoured)
for (x, y), count in tiles.most_common(12):
    print("  tile x %d y %d: %d" % (x, y, count))
for r in sorted(detoured, key=lambda r: r[1] - r[0])[:25]:
    print("  %.0f um for %.0f um  %s at (%.0f, %.0f)" % r)
