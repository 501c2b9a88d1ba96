#!/usr/bin/env python3
# ===========================================================================
# topmetal2_bad.py -- GDS with one TopMetal2 shape, bad input
# ===========================================================================

# Writes a small layout whose top cell holds a Metal5 strap and one shape
# on TopMetal2, for check_topmetal2.py to reject.
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("koocanusa_ca")
top.shapes(layout.layer(67, 0)).insert(db.Box(0, 0, 10000, 2000))
child = layout.create_cell("strap")
child.shapes(layout.layer(134, 0)).insert(db.Box(0, 0, 4000, 4000))
top.insert(db.CellInstArray(child.cell_index(), db.Trans(db.Point(20000, 0))))
layout.write(sys.argv[1])
