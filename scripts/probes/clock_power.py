# ===========================================================================
# clock_power.py -- clock power of a signed-off database by tree position
# ===========================================================================
"""Run with OpenROAD's Python:
    openroad -python -no_init -no_splash -threads 1 scripts/probes/clock_power.py DB.odb SIGNOFF_DIR

SIGNOFF_DIR is the sign-off command's output for the same database.
"""
import collections
import csv
import json
import os
import re
import sys

import odb

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

if len(sys.argv) != 3:
    sys.exit("usage: clock_power.py DB.odb SIGNOFF_DIR")
db_path, signoff = sys.argv[1], sys.argv[2]
paths = {name: os.path.join(signoff, name) for name in
         ("power/instances.tsv", "power/clocks.log", "power/power.tcl", "report.json")}
for path in [db_path, *paths.values()]:
    if not os.path.isfile(path):
        sys.exit(f"clock_power: FAIL, {path} is missing")

figures = json.load(open(paths["report.json"]))["figures"]
if "clock_power_mw" not in figures:
    sys.exit("clock_power: FAIL, report.json has no clock_power_mw")
signoff_mw = figures["clock_power_mw"]

group, roots = set(), []
for line in open(paths["power/clocks.log"]):
    fields = line.split()
    if line.startswith("GROUP clock ") and len(fields) == 3:
        group.add(fields[2])
    elif line.startswith("GROUP sequential ") and len(fields) == 3:
        continue
    elif line.startswith("CLOCK ") and len(fields) == 4:
        roots.append(fields[1])
    elif line.startswith(("GROUP", "CLOCK")):
        sys.exit(f"clock_power: FAIL, unparsed line in clocks.log: {line.strip()}")
if not group or not roots:
    sys.exit("clock_power: FAIL, clocks.log lists no clock group or no clock")

power = {}
with open(paths["power/instances.tsv"]) as handle:
    reader = csv.DictReader(handle, delimiter="\t")
    for row in reader:
        try:
            power[row["instance"]] = (row["cell"], float(row["internal_w"]), float(row["switching_w"]),
                                      float(row["leakage_w"]))
        except (KeyError, TypeError, ValueError):
            sys.exit(f"clock_power: FAIL, unparsed row in instances.tsv: {row}")

# Liberty views and the parasitics that the power run read
setup = open(paths["power/power.tcl"]).read()
libs = re.search(r"set ::so::libs \[list (.*)\]", setup)
spef = re.search(r'set ::so::spef "([^"]+)"', setup)
if not libs or not spef:
    sys.exit("clock_power: FAIL, power.tcl names no Liberty list or no SPEF")
libs = re.findall(r'"([^"]+)"', libs.group(1))
spef = spef.group(1)
for path in [*libs, spef]:
    if not os.path.isfile(path):
        sys.exit(f"clock_power: FAIL, {path} (named in power.tcl) is missing")

pin_cap = {}
for lib in libs:
    text = open(lib).read()
    cells = list(re.finditer(r"\bcell\s*\(\s*\"?([\w.]+)\"?\s*\)\s*\{", text))
    for number, cell in enumerate(cells):
        end = cells[number + 1].start() if number + 1 < len(cells) else len(text)
        pins = list(re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text[cell.end():end]))
        for count, pin in enumerate(pins):
            stop = pins[count + 1].start() if count + 1 < len(pins) else end - cell.end()
            cap = re.search(r"(?<!\w)capacitance\s*:\s*([\d.eE+-]+)", text[cell.end() + pin.end():cell.end() + stop])
            if cap:
                pin_cap[(cell.group(1), pin.group(1))] = float(cap.group(1))

# ---------------------------------------------------------------------------
# Clock network from the ports
# ---------------------------------------------------------------------------

db = odb.dbDatabase.create()
odb.read_db(db, db_path)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def is_gate(master):
    return "lgcp" in master.getName()


def is_sink(iterm):
    master = iterm.getInst().getMaster()
    return master.isBlock() or (iterm.getMTerm().getName() == "CLK" and not is_gate(master))


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            return iterm.getNet()
    return None


def extent(net):
    xs, ys = [], []
    for iterm in net.getITerms():
        found, x, y = iterm.getAvgXY()
        if found:
            xs.append(x)
            ys.append(y)
    return (max(xs) - min(xs) + max(ys) - min(ys)) / dbu if xs else 0.0


# Each cell below a clock port is one of: clock gate, buffer or inverter
# (leaf, trunk, branching, balancing), or a dummy load without an output.
TRUNK_UM = 100.0
kind, leaf_nets, sink_pins = {}, {}, collections.Counter()
pending = []
for name in roots:
    bterm = block.findBTerm(name)
    if bterm is None or bterm.getNet() is None:
        sys.exit(f"clock_power: FAIL, clock port {name} not found in the database")
    pending.append((bterm.getNet(), False))
seen = set()
while pending:
    net, gated = pending.pop()
    if net.getName() in seen:
        continue
    seen.add(net.getName())
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if is_sink(iterm):
            sink_pins["gated" if gated else "free"] += 1
            continue
        out = output_net(inst)
        if is_gate(inst.getMaster()):
            kind[inst.getName()] = ("clock gates", gated)
            if out is not None:
                pending.append((out, True))
            continue
        if out is None:
            kind[inst.getName()] = ("dummy loads", gated)
            continue
        loads = [i for i in out.getITerms() if i.isInputSignal()]
        sinks = [i for i in loads if is_sink(i)]
        if sinks:
            kind[inst.getName()] = ("leaf buffers", gated)
            leaf_nets[inst.getName()] = (out, sinks)
        elif extent(out) >= TRUNK_UM:
            kind[inst.getName()] = ("trunk and long branches", gated)
        elif len(loads) > 1:
            kind[inst.getName()] = ("branching buffers", gated)
        else:
            kind[inst.getName()] = ("balancing buffers", gated)
        pending.append((out, gated))

missing = sorted(name for name in group if name.replace("\\", "") not in
                 {k.replace("\\", "") for k in kind})
if missing:
    sys.exit(f"clock_power: FAIL, {len(missing)} cells of the clock group are not below a clock port, "
             f"e.g. {missing[:5]}")

# ---------------------------------------------------------------------------
# Leaf switching shared between sink pins and wire
# ---------------------------------------------------------------------------

# The leaf's switching power charges its net's wire and every load pin, in
# proportion to their capacitance (SPEF without pin capacitance).
wanted = {out.getName().replace("\\", ""): name for name, (out, sinks) in leaf_nets.items()}
index, wire_cap = {}, {}
with open(spef) as handle:
    for line in handle:
        if line.startswith("*D_NET"):
            fields = line.split()
            name = index.get(fields[1], fields[1]).replace("\\", "")
            if name in wanted:
                wire_cap[wanted[name]] = float(fields[2])
        elif line.startswith("*") and line[1:2].isdigit():
            key, _, value = line.strip().partition(" ")
            index[key] = value
lost = [name for name in leaf_nets if name not in wire_cap]
if lost:
    sys.exit(f"clock_power: FAIL, {len(lost)} leaf nets have no parasitics, e.g. {lost[:5]}")

# ---------------------------------------------------------------------------
# Table
# ---------------------------------------------------------------------------

# Cells below a clock port that the sign-off does not count as clock cells
# are listed apart.
plain_group = {name.replace("\\", "") for name in group}
rows = collections.defaultdict(lambda: [0, 0.0, 0.0])
outside = [0, 0.0]
for name, (category, gated) in kind.items():
    plain = name.replace("\\", "")
    if plain not in power:
        sys.exit(f"clock_power: FAIL, {name} has no power figure")
    cell, internal, switching, leakage = power[plain]
    if plain not in plain_group:
        outside[0] += 1
        outside[1] += internal + switching + leakage
        continue
    label = f"{category}, {'gated' if gated else 'free'}"
    if name in leaf_nets:
        out, sinks = leaf_nets[name]
        loads = [i for i in out.getITerms() if i.isInputSignal()]
        caps = []
        for iterm in loads:
            key = (iterm.getInst().getMaster().getName(), iterm.getMTerm().getName())
            if key not in pin_cap:
                sys.exit(f"clock_power: FAIL, no Liberty capacitance for {key}")
            caps.append(pin_cap[key])
        sink_c = sum(pin_cap[(i.getInst().getMaster().getName(), i.getMTerm().getName())] for i in sinks)
        share = sink_c / (wire_cap[name] + sum(caps))
        sink_label = f"sink clock pins, {'gated' if gated else 'free'}"
        rows[sink_label][2] += switching * share
        switching *= 1.0 - share
    rows[label][0] += 1
    rows[label][1] += internal + leakage
    rows[label][2] += switching

total = sum(row[1] + row[2] for row in rows.values()) * 1e3
print(f"{'group':<38} {'cells':>6} {'internal mW':>12} {'switching mW':>13} {'total mW':>9}")
for label in sorted(rows):
    count, internal, switching = rows[label]
    print(f"{label:<38} {count:>6} {internal * 1e3:>12.2f} {switching * 1e3:>13.2f} "
          f"{(internal + switching) * 1e3:>9.2f}")
print(f"{'total':<38} {sum(row[0] for row in rows.values()):>6} {'':>12} {'':>13} {total:>9.2f}")
print(f"below the clock ports, outside the sign-off's clock group: {outside[0]} cells, {outside[1] * 1e3:.3f} mW")
print(f"sink clock pins: {sink_pins['free']} free, {sink_pins['gated']} gated")

# The split must add up to the sign-off's own clock figure.
if abs(total - signoff_mw) > 0.01:
    sys.exit(f"clock_power: FAIL, the groups add up to {total:.3f} mW, the sign-off reads {signoff_mw:.3f} mW")
print(f"clock_power: PASS, {total:.2f} mW in {sum(row[0] for row in rows.values())} cells, as the sign-off's clock_power_mw")
