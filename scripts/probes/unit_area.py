# ===========================================================================
# unit_area.py -- cell area of each unit, logic by the unit it feeds
# ===========================================================================

# openroad -python -no_init -no_splash -threads 2 scripts/probes/unit_area.py DB.odb
import collections
import re
import sys

import odb

REGISTER = re.compile(r"sg13g2_(s?df|dl[hl]|s?lgcp)")
PHYSICAL = re.compile(r"sg13g2_(fill|decap|antennanp|tap)")
CLOCK_PINS = {"CLK", "A_CLK", "B_CLK"}

if len(sys.argv) != 2:
    sys.exit("usage: unit_area.py DB.odb")
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
if block is None:
    sys.exit("unit_area: no block in " + sys.argv[1])
dbu = block.getDbUnitsPerMicron()


def unit_of(name):
    if name.startswith("spare_"):
        return "spares"
    match = re.match(r"(u_[a-z_]+?\d*)[./]", name)
    return match.group(1) if match else "top"


def area(inst):
    master = inst.getMaster()
    return master.getWidth() * master.getHeight() / float(dbu * dbu)


# ---------------------------------------------------------------------------
# Sinks and their units
# ---------------------------------------------------------------------------

owner = {}
registers = collections.Counter()
register_area = collections.Counter()
macro_area = collections.Counter()
pending = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or REGISTER.match(master.getName()):
        unit = unit_of(inst.getName())
        owner[inst.getId()] = unit
        if master.isBlock():
            macro_area[unit] += area(inst)
        else:
            registers[unit] += 1
            register_area[unit] += area(inst)
        pending.append(inst)

# A breadth-first walk back from every sink and output port gives each
# gate to the sink that it reaches in the fewest stages. Clock pins are not
# followed, so the tree's buffers stay unowned.
def input_nets(inst, unit):
    return [(iterm.getNet(), unit) for iterm in inst.getITerms()
            if iterm.isInputSignal() and iterm.getMTerm().getName() not in CLOCK_PINS]


frontier = [(bterm.getNet(), "top") for bterm in block.getBTerms()
            if bterm.getIoType() == "OUTPUT" and bterm.getNet() is not None]
for inst in pending:
    frontier += input_nets(inst, owner[inst.getId()])
seen_nets = set()
while frontier:
    next_frontier = []
    for net, unit in frontier:
        if net is None or net.getId() in seen_nets or net.getSigType() in ("POWER", "GROUND"):
            continue
        seen_nets.add(net.getId())
        for driver in net.getITerms():
            source = driver.getInst()
            if driver.isOutputSignal() and source.getId() not in owner:
                owner[source.getId()] = unit
                next_frontier += input_nets(source, unit)
    frontier = next_frontier

# ---------------------------------------------------------------------------
# Totals
# ---------------------------------------------------------------------------

logic = collections.Counter()
logic_area = collections.Counter()
other = collections.Counter()
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or REGISTER.match(master.getName()):
        continue
    if PHYSICAL.match(master.getName()) or not any(i.isOutputSignal() for i in inst.getITerms()):
        other["physical"] += area(inst)
        continue
    unit = owner.get(inst.getId())
    if unit is None:
        other["clock tree and unowned"] += area(inst)
        continue
    logic[unit] += 1
    logic_area[unit] += area(inst)

units = sorted(set(registers) | set(logic))
print("%-20s %8s %8s %12s %12s %12s" % ("unit", "flops", "logic", "flop um2", "logic um2", "total um2"))
total = 0.0
for unit in units:
    cells = register_area[unit] + logic_area[unit]
    total += cells
    print("%-20s %8d %8d %12.0f %12.0f %12.0f"
          % (unit, registers[unit], logic[unit], register_area[unit], logic_area[unit], cells))
for name, value in sorted(other.items()):
    print("%-20s %8s %8s %12s %12s %12.0f" % (name, "", "", "", "", value))
print("%-20s %8s %8s %12s %12s %12.0f" % ("without physical", "", "", "", "", total + other["clock tree and unowned"]))
print("%-20s %8s %8s %12s %12s %12.0f" % ("macros", "", "", "", "", sum(macro_area.values())))
