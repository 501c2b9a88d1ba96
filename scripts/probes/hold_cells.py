"""Count of hold cells (instances named hold*) in a database, by master.

Run with OpenROAD's Python:
    openroad -python -no_init -no_splash -threads 2 scripts/probes/hold_cells.py DB.odb
"""
import collections
import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
masters = collections.Counter(inst.getMaster().getName() for inst in db.getChip().getBlock().getInsts()
                              if inst.getName().startswith("hold"))
print("hold cells %d %s" % (sum(masters.values()), dict(masters)))
