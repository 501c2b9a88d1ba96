.. ==========================================================================
.. release.rst -- release 1.0: make signoff from a clean clone
.. ==========================================================================

=================================
koocanusa-ca Release 1.0 Run
=================================

1. Run
======

Release 1.0 is commit 822ac78. Its run is one ``make signoff`` in a fresh
clone of that commit, placed beside the project's folder so that the
sign-off command's lock check compares the locked limits, with an empty
build folder and an empty home folder. The run's stages, from the
run's own logs, are given in the following table (8 threads for every
flow stage, 4 for B and the views).

=====================================  ===========  ==========================
Stage                                  Time         Result
=====================================  ===========  ==========================
Synthesis to final database and GDS    1 h 30 min   detailed routing 63 min,
(``make final``)                                    0 violations
ECO round 1 (``make eco``): sign-off   1 h 18 min   variant ``base_eco1``, 0
extraction, repair, routing, report                 violations, 0 antenna
and GDS                                             violations
A: sign-off with ``--record``          27 min       SIGNOFF OPEN, 26 passed
A: own checks, views                   14 min       every own check and every
                                                    read-back passes
B: synthesis, metal-only ECO on A's    48 min       24 spare cells, 68 nets, 0
ECO database                                        violations
B: sign-off, scan shift, views         53 min       SIGNOFF OPEN, 27 passed;
                                                    scan shift and every
                                                    read-back pass
=====================================  ===========  ==========================

A and B ran side by side once the ECO round had ended (``make -j2
signoff-a signoff-b``). The whole target took 4 h 30 min (11:16 to 15:46 on the run's clock), and
every step of it exited without an error. The record that ``--record``
wrote equals the committed runs/signoff.csv byte for byte.

The run repeats run 18 exactly. The flow writes a checksum of each stage's
database in its log, and those of floorplan, global placement, detailed
placement, the tree, global routing and detailed routing equal run 18's
(for example ``76823255ff3471e4d5d9`` after detailed routing, against
run 18's build of commit 3382bc3). The ECO round made the same changes as
run 18's round (66 clock leaves split, 44 macro inputs buffered, 895 nets
touched), and every sign-off figure below equals the figure of run 18's
ECO database (closure record, section 13).

2. A: koocanusa_ca
==================

.. code-block:: text

    SIGNOFF OPEN koocanusa_ca (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

The sign-off command's checks are given in the following table.

===========  ======  ====================================================
Check        Result  Figure or cause
===========  ======  ====================================================
lock         pass    2 of 2, against the locked limits beside the clone
design       pass    14 of 14
bench        pass    16 of 16 (slice cycles 477, 1,950, 1,902)
coverage     pass    99.5% lines, 98.8% branches
mutants      pass    2 of 2
gatesim      pass    24 of 24
size         pass    75,900 logic cells against the ceiling of 93,000
equiv, rtl   pass    6 of 6 each
structure    pass    7 of 7
crossings    pass    6 of 6
placement    pass    3 of 3
macros       pass    11 of 11
grid         pass    7 of 7
routing      pass    6 of 6
antenna      pass    1 of 1
power        pass    91.42 mW at typical on the workload run
ir           pass    0.133% of the supply at most (static)
drc          pass    3 of 3, the kit's main rules
lvs          pass    11 of 11 (SRAMs as the kit's black boxes)
corners      pass    12 of 12
parasitics   pass    3 of 3
slack        open    setup -1.952 ns at slow (func) on 6 endpoints, TNS
                     -2.693 ns, worst ``u_linker2.g_lane[1].pick_curv[3]``
                     to ``u_linker2.g_lane[1].link_q``; hold +0.161 /
                     +0.101 / +0.008 ns at slow / typical / fast
clocks       open    clock-pin slew 224 ps at typical on 13 of 15,619
                     pins (worst ``spare_116_flop``); port-register clock
                     spread met at every corner
electrical   open    slew over the limit on 39 pins at slow (worst
                     ``u_linker1.g_lane[3].pick_middle0`` D 3.491 ns
                     against 2.507 ns); typical, fast, capacitance and
                     fanout met
sdc          pass    21 of 21
constrained  pass    19 of 19
exceptions   pass    3 of 3
goals        pass    die area 6,180,429 um2 (at most 6,200,000),
                     slice cycles 477 (at most 2,560)
===========  ======  ====================================================

The figures that ``--record`` wrote are in runs/signoff.csv (setup
-1.952 ns, hold +0.008 ns, cell area 2,032,966 um2, wire length 7,462,410
um, power 91.42 mW).

The own checks passed on the same database: utilization 51.1% with spares
(band 50% to 54%), spares 2.93% of 111,957 instances (252 flops, 3,024
gates; 131.7 um to a flop and 132.6 um to the tenth gate at most), pins
north 180, south 67, west 103, no shape on TopMetal2, 15,367 scan flops on
8 chains, 79 of 79 B provisions in the final netlist, the four-state reset
check and the scan shift of all eight chains. The views of A were built
and every read-back passed.

3. B: koocanusa_ca-b
====================

.. code-block:: text

    SIGNOFF OPEN koocanusa_ca-b (not signed off): 27 passed; open: slack, clocks, electrical; not applicable: rebuilt, levels, faults, record

B's metal-only ECO ran on A's ECO database (variant ``base_eco1``) and
equals the run on run 18's ECO database (ECO record of the B stepping,
section 9): 24 spare cells reconnected (20 buffers, 3 mux2, 1 flop), 68
nets with changed pins, no cell added, moved or removed, 0 router
violations after its routing and 0 antenna violations after one antenna
round. The B paths on the flow's extraction met with +1.853 ns of setup
and +0.201 ns of hold.

B's sign-off (``signoff/koocanusa_ca_b.toml``) passed 27 checks: lock,
design, bench (16 of 16 on B's bench), coverage, mutants, gatesim, size,
equiv (B's layout netlist against B's RTL), rtl, structure, crossings,
frozen (7 of 7: base layers, placement, clock tree, ports, pins and
outline unchanged from A, and no listed exception unused), placement,
macros, grid, routing, antenna, power (91.42 mW), ir (0.133%), drc, lvs,
corners, parasitics, sdc, constrained, exceptions and goals. Its open
checks carry A's misses unchanged: setup -1.953 ns on A's 6 endpoints,
slew at slow on 39 pins and clock-pin slew 224 ps on 13 pins. B adds no
miss of its own.

B's scan shift simulation passed on every chain with the new register on
one of them (15,368 flops), and B's views were built with every read-back
passing.

4. Open Items
=============

The misses of release 1.0 are the rows of signoff/pending, each with its
figure and cause:

* Setup at slow (-1.952 ns on 6 endpoints) and slew at slow (39 pins):
  linker 2's window loop runs round cell bank 3, because the evolution
  region covered the gaps under the cell banks (closure record, section
  11). Attempts: the region in the band's lower part, a dense region
  without channel blockages (run 19), linker fences at 55% and at 45%
  (closure record, section 15), and a second ECO round (section 14).
* Clock-pin slew at typical (224 ps on 13 pins): spare flops hung on trunk
  nets and leaves whose buffer stands on the other side of cell bank 1
  (closure record, section 14). The ECO round's step that buffers slow
  clock sinks (commit 0ec00b2, after this release) passed every clock
  check in a trial second round on the same database (126 ps at most); it
  is not in release 1.0.
