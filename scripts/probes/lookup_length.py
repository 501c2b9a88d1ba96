"""Routed length of the readout's lookup nets.

Run with OpenROAD's Python:
    openroad -python -no_init -no_splash -threads 2 scripts/probes/lookup_length.py DB.odb

Follows every net from the Q pins of u_readout.u_neighbour_queue.head
through combinational cells up to the next registers or macros, and sums the
routed length of those nets.
"""
import re
import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()


def is_register(master):
    return master.isBlock() or re.match(r"sg13g2_(s?df|s?dl|slgcp|lgcp)", master.getName())


pending = [inst.findITerm("Q") for inst in block.getInsts()
           if inst.getName().startswith("u_readout.u_neighbour_queue.head") and inst.findITerm("Q")]
seen = set()
total = 0.0
nets = 0
longest = 0.0
while pending:
    iterm = pending.pop()
    net = iterm.getNet()
    if net is None or net.getId() in seen:
        continue
    seen.add(net.getId())
    length = net.getWire().getLength() / 1000.0 if net.getWire() else 0.0
    total += length
    nets += 1
    longest = max(longest, length)
    for load in net.getITerms():
        if load.isInputSignal() and not is_register(load.getInst().getMaster()):
            pending += [out for out in load.getInst().getITerms() if out.isOutputSignal()]
print("lookup nets from u_readout.u_neighbour_queue.head: %d nets, %.0f um routed, longest %.0f um"
      % (nets, total, longest))
