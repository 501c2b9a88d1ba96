# ===========================================================================
# unit_density.py -- local cell density around each unit's cells
# ===========================================================================

# openroad -python -no_init -no_splash -threads 1 scripts/probes/unit_density.py DB.odb
# The core is cut into 50 um bins. A bin's density is its standard-cell
# area (fillers left out) over its area outside the macros, and a unit's
# figure is that density averaged over the unit's cells, weighted by area.
# Logic cells carry no unit name, so only registers and named cells count.
import collections
import re
import sys

import odb

BIN = 50.0
FILLER = re.compile(r"sg13g2_(fill|decap)")

if len(sys.argv) != 2:
    sys.exit("usage: unit_density.py DB.odb")
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
if block is None:
    sys.exit("unit_density: no block in " + sys.argv[1])
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
step = int(BIN * dbu)
columns = (core.xMax() - core.xMin()) // step + 1
rows = (core.yMax() - core.yMin()) // step + 1


def bin_of(x, y):
    return (min(columns - 1, max(0, (x - core.xMin()) // step)),
            min(rows - 1, max(0, (y - core.yMin()) // step)))


# ---------------------------------------------------------------------------
# Free area and cell area per bin
# ---------------------------------------------------------------------------

free = collections.defaultdict(lambda: BIN * BIN)
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    box = inst.getBBox()
    for i in range(columns):
        for j in range(rows):
            x0 = core.xMin() + i * step
            y0 = core.yMin() + j * step
            dx = min(box.xMax(), x0 + step) - max(box.xMin(), x0)
            dy = min(box.yMax(), y0 + step) - max(box.yMin(), y0)
            if dx > 0 and dy > 0:
                free[(i, j)] -= dx * dy / float(dbu * dbu)

used = collections.Counter()
cells = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or FILLER.match(master.getName()) or not inst.isPlaced():
        continue
    box = inst.getBBox()
    where = bin_of((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
    area = master.getWidth() * master.getHeight() / float(dbu * dbu)
    used[where] += area
    match = re.match(r"(u_[a-z_]+?\d*)[./]", inst.getName())
    if match:
        cells.append((match.group(1), where, area))
if not cells:
    sys.exit("unit_density: no placed unit cells")

# ---------------------------------------------------------------------------
# Unit figures
# ---------------------------------------------------------------------------

weighted = collections.Counter()
weights = collections.Counter()
for unit, where, area in cells:
    weighted[unit] += area * used[where] / max(free[where], 1.0)
    weights[unit] += area
print("%-20s %12s %10s" % ("unit", "named um2", "density"))
for unit in sorted(weights):
    print("%-20s %12.0f %9.1f%%" % (unit, weights[unit], 100.0 * weighted[unit] / weights[unit]))
