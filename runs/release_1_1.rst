.. ==========================================================================
.. release_1_1.rst -- release 1.1: make signoff from a clean clone
.. ==========================================================================

=================================
koocanusa-ca Release 1.1 Run
=================================

1. Run
======

Release 1.1 is commit e7274b9. Its run (run 22) is one ``make signoff``
in a fresh clone of that commit, placed beside the project's folder so
that the sign-off command's lock check compares the locked limits, with
an empty build folder and an empty home folder. The run's stages, from
the run's own logs and file times, are given in the following table (8
threads for every flow stage, 4 for B and the views).

=====================================  ===========  ==========================
Stage                                  Time         Result
=====================================  ===========  ==========================
Synthesis to final database and GDS    1 h 34 min   0 router violations
(``make final``)
ECO round 1 (``make eco``): sign-off   2 h 12 min   variant ``base_eco1``, 0
extraction, repair, routing, two                    violations, 0 antenna
antenna rounds, report and GDS                      violations
A: sign-off with ``--record``          33 min       SIGNOFF PASS, 29 passed
A: own checks, views                   12 min       every own check and every
                                                    read-back passes
B: synthesis, metal-only ECO on A's    53 min       27 spare cells, 74 nets, 0
ECO database                                        violations
B: sign-off, scan shift, views         1 h 4 min    SIGNOFF PASS, 30 passed;
                                                    scan shift and every
                                                    read-back pass
=====================================  ===========  ==========================

A and B ran side by side once the ECO round had ended (``make -j2
signoff-a signoff-b``). The whole target took 5 h 43 min (22:46 to 04:29 on
the run's clock), and every step of it exited without an error.

The ECO round repeats the trial round of the same commit on release 1.0's
routed database (closure record, section 18, run 18j): the run's final
database before the round equals release 1.0's, and the database after
the round equals the trial's byte for byte (``6_final.odb``, DEF and
netlist; the GDS files differ only in their time stamps), so every A
figure below equals run 18j's.

2. A: koocanusa_ca
==================

.. code-block:: text

    SIGNOFF PASS koocanusa_ca: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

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
routing      pass    6 of 6, 0 of 105,064 signal nets open
antenna      pass    1 of 1
power        pass    91.78 mW at typical on the workload run
ir           pass    0.130% of the supply at most (static, VSS; VDD
                     0.090%)
drc          pass    3 of 3, the kit's main rules
lvs          pass    11 of 11 (SRAMs as the kit's black boxes)
corners      pass    12 of 12
parasitics   pass    3 of 3
slack        pass    42 of 42: setup +0.044 ns at slow (func),
                     ``u_readout.u_neighbour_queue.head[26]`` to
                     ``u_readout.readout_tdata[49]``; hold +0.157 /
                     +0.095 / +0.0048 ns at slow / typical / fast, the
                     last on the scan input ``u_sequencer.flag_saturation``
                     to ``u_builder2.current[62]`` (SCD)
clocks       pass    16 of 16: clock-pin slew 140.9 ps at typical at
                     most (150 ps); port registers 0.271 ns from their
                     mean at slow (0.5 ns)
electrical   pass    19 of 19: no slew, capacitance or fanout pin over
                     its limit in either mode at any corner (worst slew
                     0.544 ns against 0.595 ns at an SRAM input)
sdc          pass    21 of 21
constrained  pass    19 of 19
exceptions   pass    3 of 3
goals        pass    die area 6,180,429 um2 (at most 6,200,000),
                     slice cycles 477 (at most 2,560)
record       n/a     16 figures written to runs/signoff.csv
===========  ======  ====================================================

The figures that ``--record`` wrote are in runs/signoff.csv (setup
+0.044 ns, hold +0.0048 ns, cell area 2,050,762 um2, wire length
7,476,745 um, power 91.78 mW).

The own checks passed on the same database: utilization 51.4% with spares
(band 50% to 54%), spares 2.90% of 113,142 instances (252 flops, 3,024
gates; 131.7 um to a flop and 132.6 um to the tenth gate at most), pins
north 180, south 67, west 103, no shape on TopMetal2, 15,367 scan flops on
8 chains, 79 of 79 B provisions in the final netlist, the four-state reset
check and the scan shift of all eight chains. The views of A were built (about 7 minutes on 4 threads) and every read-back passed. The database
holds 4,400 hold cells (``sg13g2_dlygate4sd3_1``, counted with
``scripts/probes/hold_cells.py``).

3. B: koocanusa_ca-b
====================

.. code-block:: text

    SIGNOFF PASS koocanusa_ca-b: 30 passed; not applicable: rebuilt, levels, faults, record

B's metal-only ECO ran on A's ECO database (variant ``base_eco1``): 27
spare cells reconnected (23 ``sg13g2_buf_2``, 3 ``sg13g2_mux2_1`` and the
flop ``spare_203_flop`` for STATUS bit 7), 74 nets with changed pins (the
ECO's count), no cell added, moved or removed. The sign-off command's
frozen check counts 107 nets rerouted (``nets_rerouted``), nets whose
wiring differs from A's. The 33 nets between the two counts were not
listed one by one. On release 1.0's A database, B used 24
spare cells (20 buffers) and changed 68 nets. Free spares after B: 481 of 504 buffers, 249 of 252
mux2 and 251 of 252 flops, every other kind untouched (3,249 of 3,276 in
all).

B's sign-off (``signoff/koocanusa_ca_b.toml``) passed 30 checks: lock,
design, bench (16 of 16 on B's bench), coverage, mutants, gatesim, size,
equiv (B's layout netlist against B's RTL), rtl, structure, crossings,
frozen (7 of 7: base layers, placement, clock tree, ports, pins and
outline unchanged from A, and no listed exception unused), placement,
macros, grid, routing, antenna, power (91.79 mW), ir (0.130%), drc, lvs,
corners, parasitics, slack (setup +0.046 ns at slow, hold +0.157 /
+0.095 / +0.0048 ns), clocks (140.9 ps), electrical, sdc, constrained,
exceptions and goals. Its record wrote B's 16 figures to runs/signoff.csv.

B's scan shift simulation passed on every chain with the new register on
one of them (15,368 flops), and B's views were built with every read-back
passing; their clock-to-output of ``readout_tvalid`` is 5.847, 3.727 and
2.536 ns at slow, typical and fast.

4. Open Items
=============

Release 1.1 has no open row: signoff/pending was removed in commit
e7274b9, so every check of either stepping had to pass or have nothing to
judge. What is thin or was not done (closure record, section 20):

* Hold at fast is +0.0048 ns on one scan input
  (``u_sequencer.flag_saturation`` to ``u_builder2.current[62]``, SCD),
  and setup at slow +0.044 ns. The flow's session and the sign-off command
  time that scan input about 0.05 ns apart, for a cause not found, so the
  ECO round's hold margin does not reach it.
* The second ECO round on sign-off parasitics (``ECO_ROUNDS = 2``,
  closure record, section 19) was tried on one trial database only and is
  not part of this release.
* The sign-off command's layout decks ran the kit's main rules; the extra
  rules are off (``[decks] extra_rules = false``), as in release 1.0.
