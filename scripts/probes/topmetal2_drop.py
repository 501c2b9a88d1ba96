"""Estimate of the drop along the chip's TopMetal2 supply straps over the block.

Run with OpenROAD's Python:
    openroad -python -no_init -no_splash -threads 2 scripts/probes/topmetal2_drop.py \
        DB.odb INSTANCES.tsv [--pitch 208] [--width 20] [--sheet 0.0145] [--supply 1.2]

INSTANCES.tsv is the sign-off command's power/instances.tsv of the same
database (total_w per instance, workload run at typical). The straps are
those of the Integration Notes, section 4.2: east-west over the whole
block, VDD at y = pitch/4 + k * pitch and VSS at y = 3 * pitch/4 + k * pitch,
each fed at both short edges at the ideal supply. Each strap is a chain of
TopMetal2 pieces between the block's edges, loaded at every crossing with a
TopMetal1 strap of its net by the current of the cells of its band (the
cells nearer this strap than any other of its net) that lie nearest that
TopMetal1 strap. Prints, per net, the supply current, the worst strap, its
current, the most current in one piece and the worst drop, and the
most current that one crossing's TopVia2 array carries by this division.

The sheet resistance is an input: the kit's parasitic description gives
TopMetal2 0.011 ohm per square at typical, and the default 0.0145 allows
for process and temperature as section 4.2 does.
"""
import argparse
import csv
import sys

import odb

STRAP_PITCH = 100.8
FIRST_STRAP = {"VDD": 85.68, "VSS": 35.28}
STRAP_WIDTH = 4.0
CORE_MARGIN_X = 10.08


def fail(message):
    print("topmetal2_drop: FAIL " + message)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("instances")
    parser.add_argument("--pitch", type=float, default=208.0, help="TopMetal2 pitch per net, um")
    parser.add_argument("--width", type=float, default=20.0, help="TopMetal2 strap width, um")
    parser.add_argument("--sheet", type=float, default=0.0145, help="TopMetal2 ohm per square")
    parser.add_argument("--supply", type=float, default=1.2, help="supply voltage, V")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    if odb.read_db(db, args.odb) is None:
        fail("cannot read " + args.odb)
    block = db.getChip().getBlock()
    dbu = db.getTech().getDbUnitsPerMicron()
    die = block.getDieArea()
    width_um = die.dx() / dbu
    height_um = die.dy() / dbu

    power = {}
    with open(args.instances) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames is None or "instance" not in reader.fieldnames \
                or "total_w" not in reader.fieldnames:
            fail(args.instances + ": no instance and total_w columns")
        for row in reader:
            try:
                power[row["instance"]] = float(row["total_w"])
            except (TypeError, ValueError):
                fail(args.instances + ": unparsed line for " + str(row.get("instance")))
    if not power:
        fail(args.instances + ": no instance")

    rows = int(round(height_um / args.pitch))
    core_right = width_um - CORE_MARGIN_X
    located = 0
    total_power = 0.0
    loads = {}
    straps_x = {}
    for net, first in FIRST_STRAP.items():
        count = int((core_right - STRAP_WIDTH / 2 - first) // STRAP_PITCH) + 1
        straps_x[net] = [first + STRAP_PITCH * i for i in range(count)]
        loads[net] = [[0.0] * count for _ in range(rows)]
    offset = {"VDD": args.pitch / 4, "VSS": 3 * args.pitch / 4}

    for inst in block.getInsts():
        name = inst.getName().replace("\\", "")
        if name not in power:
            continue
        box = inst.getBBox()
        x = (box.xMin() + box.xMax()) / 2 / dbu
        y = (box.yMin() + box.yMax()) / 2 / dbu
        current = power[name] / args.supply
        located += 1
        total_power += power[name]
        for net in FIRST_STRAP:
            row = min(range(rows), key=lambda k: abs(y - (offset[net] + k * args.pitch)))
            column = min(range(len(straps_x[net])), key=lambda i: abs(x - straps_x[net][i]))
            loads[net][row][column] += current
    missing = len(power) - located
    if missing:
        fail("%d instances of %s are not in the database" % (missing, args.instances))

    ohm_per_um = args.sheet / args.width
    print("topmetal2_drop: die %.2f x %.2f um, %d instances, %.2f mW, pitch %g um, width %g um, "
          "%g ohm/sq" % (width_um, height_um, located, total_power * 1e3, args.pitch, args.width,
                         args.sheet))
    for net in FIRST_STRAP:
        xs = straps_x[net]
        worst = None
        for row in range(rows):
            currents = loads[net][row]
            strap_current = sum(currents)
            # Fed at x = 0 and x = width at the ideal supply: the current
            # from the west end is each load's share by its distance to
            # the east end.
            west = sum(i_k * (width_um - x_k) / width_um for i_k, x_k in zip(currents, xs))
            drop = 0.0
            peak = west
            flow = west
            voltage = 0.0
            previous = 0.0
            for i_k, x_k in zip(currents, xs):
                voltage += flow * ohm_per_um * (x_k - previous)
                drop = max(drop, voltage)
                flow -= i_k
                peak = max(peak, abs(flow))
                previous = x_k
            y = offset[net] + row * args.pitch
            if worst is None or drop > worst[0]:
                worst = (drop, y, strap_current, peak)
        net_current = sum(sum(r) for r in loads[net])
        crossing = max(max(r) for r in loads[net])
        drop, y, strap_current, peak = worst
        print("topmetal2_drop: %s %.1f mA in %d straps of %d crossings, %.2f mA at one crossing at "
              "most; worst strap y = %g um, %.1f mA, %.1f mA in one piece (%.2f mA/um), drop %.1f mV "
              "(%.2f%%)" % (net, net_current * 1e3, rows, len(xs), crossing * 1e3, y,
                            strap_current * 1e3, peak * 1e3, peak * 1e3 / args.width, drop * 1e3,
                            drop / args.supply * 100))


if __name__ == "__main__":
    main()
