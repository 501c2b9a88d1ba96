.. ==========================================================================
.. release_1_2.rst -- release 1.2: make signoff from a clean clone
.. ==========================================================================

=================================
koocanusa-ca Release 1.2 Run
=================================

1. Run
======

Release 1.2 is commit 3e3bd2d, the revision of the layout of release 1.1
(revision record) with its setting ``KCA_REVISION`` on by default. The
RTL is release 1.1's. Its run, the release 1.2 run, is one ``make
signoff`` in a fresh clone of that commit, placed beside the project's
folder so that the sign-off command's lock check compares the locked
limits, with an empty build folder and an empty home folder. The run's
stages, from the run's own logs and file times, are given in the
following table (8 threads for every flow stage, 4 for B and the views).

=====================================  ===========  ==========================
Stage                                  Time         Result
=====================================  ===========  ==========================
Synthesis to final database and GDS    1 h 18 min   0 router violations,
(``make final``)                                    67,680 decap cells
ECO round 1 (``make eco``): sign-off   44 min       variant ``base_eco1``,
extraction, repair, routing, two                    1,445 nets touched, 147
antenna rounds, report and GDS                      delay cells, 0 violations,
                                                    0 antenna violations
A: sign-off with ``--record``          20 min       SIGNOFF PASS, 29 passed
A: own checks, views                   10 min       every own check and every
                                                    read-back passes
B: synthesis, metal-only ECO on A's    50 min       25 spare cells, 72 nets
ECO database                                        with changed pins, 0
                                                    violations
B: sign-off, scan shift, views         44 min       SIGNOFF PASS, 30 passed;
                                                    scan shift and every
                                                    read-back pass
=====================================  ===========  ==========================

A and B ran side by side once the ECO round had ended (``make -j2
signoff-a signoff-b``). The whole target took 3 h 36 min (01:58 to 05:34
on the run's clock) and exited with status 0. The only failing verdict in
its log is that of the extraction at the start of the ECO round, which
the round reads for its SPEF and whose parasitics check fails on
``spare_8_low0`` by design (section 3).

Beside the target, once the final database was written, the sign-off
command's timing group ran on it (``signoff run signoff/koocanusa_ca.toml
-D variant=base --only timing -j 4``, 6 min 17 s, in its own output
folder) to measure the revision's first target before the ECO round.

2. Before the ECO Round
=======================

The final database before the ECO round (variant ``base``) came out of
the same stages as trial r12d (revision record, section 6): 99 SRAM
inputs buffered on the first global route, 266 clock leaves split and 14
clock nets split to the fanout limit, 48 early port-register groups
given a delay stage each (mean arrival 3.027 ns at slow on the placement
estimate), 67,680 decap cells (827,845 um2, 2.3 nF) before detailed
routing with 63,556 sites held for diodes, and a detailed routing of 51 min
39 s whose first pass ended with 0 violations and whose two antenna rounds
found 160 and 3 violations, then 0.

The sign-off command's timing group on that database read the figures of
the following table.

=====================================  ====================================
Figure                                 Final database, before the round
=====================================  ====================================
Setup at slow (func)                   -0.230 ns on 7 of 31,639 endpoints
                                       (TNS -0.988 ns), ``u_linker1``
                                       ``outer_fresh`` to
                                       ``g_slot[12].u_slot_gate``; target
                                       -0.30 ns, met
SRAM inputs over their slew limit      none; the worst slew pin is
                                       ``u_neighbour_bank2`` ``A_DIN[2]``
                                       at 0.570 ns against 0.595 ns
                                       (target met)
Hold, slow / typical / fast            +0.149 / +0.048 / -0.0003 ns, the
                                       last on ``u_control.u_core_regs``
                                       ``.slope_cut[17]`` to
                                       ``u_linker1.slope_limit[7]``
Mean clock arrival of clk, slow        2.632 ns
Clock-pin slew, typical                131.8 ps
Port registers from their mean         0.617 ns at slow, 4 of 305 over
                                       0.5 ns (builder 0's
                                       ``u_cell_queue`` entries)
Flop outputs over 300 fF               3 (329.4 fF at most)
Parasitics                             ``spare_8_low0`` partly extracted
=====================================  ====================================

The hold, port-register, capacitance and parasitics misses are those
that the ECO round mends (revision record, sections 6 and 7); the
release's figures are those after it.

3. A: koocanusa_ca
==================

.. code-block:: text

    SIGNOFF PASS koocanusa_ca: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The sign-off command's checks on the database after the ECO round
(variant ``base_eco1``) are given in the following table.

===========  ======  ====================================================
Check        Result  Figure or cause
===========  ======  ====================================================
lock         pass    3 of 3, 132 locked files (limits, testbench and
                     its cases) beside the clone unchanged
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
routing      pass    6 of 6, 0 of 103,011 signal nets open
antenna      pass    1 of 1
power        pass    72.45 mW at typical on the workload run
ir           pass    0.356% of the supply at most (static, VDD, 4.27 mV;
                     VSS 0.059%), fed at the 282 TopVia2 crossings of
                     each net and nowhere else
drc          pass    3 of 3, the kit's main rules
lvs          pass    11 of 11 (SRAMs as the kit's black boxes)
corners      pass    12 of 12
parasitics   pass    3 of 3
slack        pass    42 of 42: setup +0.176 ns at slow (func),
                     ``u_linker1.u_outer_stream.head[4]`` to
                     ``u_linker1.candidate_tally[6]``; hold +0.231 /
                     +0.157 / +0.062 ns at slow / typical / fast, the
                     last on ``u_builder0.current_z_high[5]`` to
                     ``u_builder0.u_cell_queue.g_entry[0].stored[158]``
                     (D)
clocks       pass    16 of 16: clock-pin slew 97.7 ps at typical at most
                     (150 ps); port registers 0.275 ns from their mean
                     at slow (0.5 ns), mean clock arrival of ``clk``
                     2.669 ns at slow
electrical   pass    19 of 19: no slew, capacitance or fanout pin over
                     its limit in either mode at any corner (worst slew
                     0.502 ns against 0.595 ns at an SRAM input)
sdc          pass    21 of 21
constrained  pass    19 of 19
exceptions   pass    3 of 3
goals        pass    die area 5,844,560 um2 (at most 6,200,000),
                     slice cycles 477 (at most 2,560)
record       n/a     16 figures written to runs/signoff.csv
===========  ======  ====================================================

The figures that ``--record`` wrote are in runs/signoff.csv (setup
+0.176 ns, hold +0.062 ns, cell area 1.91311e+06 um2, wire length
7.34082e+06 um, power 72.4478 mW). The exact figures of this record come
from the sign-off's own report of the same run.

The own checks passed on the same database: utilization 51.9% with spares
(band 50% to 54%), spares 2.84% of 109,553 instances (239 flops, 2,868
gates; 130.8 um to a flop and 132.8 um to the tenth gate at most), pins
north 180, south 67, west 103, no shape on TopMetal2, 15,367 scan flops on
8 chains, 79 of 79 B provisions in the final netlist, the four-state reset
check and the scan shift of all eight chains. The views of A were built
(about 4.5 minutes on 4 threads) and every read-back passed.

The ECO round (``flow/eco_spef.tcl``) balanced the port registers on the
extraction (6 late registers moved up their branches, 6 early groups
given 2 or 3 delay stages), buffered or sized 394 weak drivers, split 2
clock nets with slow sinks and 8 far leaves, and buffered no macro
input. Its hold repair inserted buffers on estimates; it then read
the extraction again on the nets it had left unchanged and put 147
``sg13g2_dlygate4sd3_1`` delay cells at the hold endpoints still under
0.05 ns with 1.5 ns of setup. It touched 1,445 nets, routed them, the
partly extracted ``spare_8_low0`` and the 75 trunk nets afresh (0
router violations, antenna rounds of 28 and 0 violations), and joined
58 collinear segments on 13 nets. The extraction that the round starts
from is the sign-off command's parasitics group, whose own verdict fails
on ``spare_8_low0`` by design: the round reads that net off the SPEF and
routes it again.

The database holds 2,104 hold cells (``sg13g2_dlygate4sd3_1``, counted
with ``scripts/probes/hold_cells.py``), 1,778 of them in the final
database before the round. The round added 326: the 147 delay cells of
its delay-cell step (``holddly*``) and 179 cells of its hold repair
(``hold*``), whose own message counts only its last pass (21).

4. Against Release 1.1 and the Targets
======================================

The targets of the revision are measured by this run. The following
table sets them against release 1.1 (run 22, release 1.1 record).

=====================================  ============  ==================  ==============  ======
Figure                                 Release 1.1   Release 1.2         Target          Result
=====================================  ============  ==================  ==============  ======
Setup at slow, final database before   -4.06 ns      -0.230 ns, no SRAM  -0.30 ns, no    met
the ECO round (``--only timing``)                    input over its      SRAM input
                                                     slew limit          over
Setup at slow after the ECO round,     +0.044 ns     +0.176 ns           +0.10 ns        met
func
Hold after the ECO round, every        +0.0048 ns    +0.062 ns (fast;    +0.02 ns        met
corner and mode                                      slow +0.231, typ
                                                     +0.157)
Power at typical, workload run         91.78 mW      72.45 mW            84 mW           met
Clock network power                    44.9 mW       25.81 mW            36 mW           met
(``clock_power_mw``)
Mean clock insertion at the port       4.33 ns       2.669 ns            3.0 ns          met
registers, slow
ECO round run time (``make eco``)      2 h 12 min    43 min 57 s         under 1 h       met
Hold cells                             4,400         2,104 (147 of them  reported        --
                                                     delay cells of the
                                                     round's last step)
Decap cells                            none          67,680 cells,       reported, DRC   met
                                                     827,845 um2,        clean
                                                     2.3 nF; DRC passes
=====================================  ============  ==================  ==============  ======

The ECO round's time runs from the start of its extraction (03:16:40) to
its GDS (04:00:37) on the run's clock, at 8 threads, with the timing
group of section 2 beside it at 4 threads for its first 6 minutes.

The other figures of the two releases are given in the following table.

=====================================  ======================  ======================
Figure                                 Release 1.1 (run 22)    Release 1.2
=====================================  ======================  ======================
Die                                    6,180,429 um2           5,844,560 um2
                                       (4,939.68 x 1,251.18)   (4,772.16 x 1,224.72)
Cell area (sign-off)                   2,050,762 um2           1,913,112 um2
Utilization with spares (own check)    51.4%                   51.9%
Wire length                            7,476,745 um            7,340,815 um
Power: clock network, the rest (mW)    44.9, 46.9              25.8, 46.6
ECO round: weak drivers buffered      523 and 6               393 and 1
and sized
ECO round: nets touched                2,875                   1,445
ECO round: nets routed again           every net               the touched nets,
                                                               ``spare_8_low0`` and
                                                               the 75 trunk nets
Clock-pin slew, worst                  140.9 ps                97.7 ps
Port registers from their mean, slow   0.271 ns                0.275 ns
Worst slew (SRAM input, slow)          0.544 ns                0.502 ns
Static IR drop, worst rail             0.130% (every strap     0.356% (282 TopVia2
                                       fed over its length)    crossings per net)
Spares                                 252 clusters, 3,276     239 clusters, 3,107
                                       cells, 2.90%            cells, 2.84%
B: spare cells, nets with changed      27, 74, 107             25, 72, 152
pins (ECO), nets rerouted (frozen)
=====================================  ======================  ======================

Release 1.2 saves 19.3 mW, 19.1 mW of them in the clock network. The
rest (sequential 24.4, macros 16.4 and combinational 5.9 mW in release
1.2) is within 0.3 mW of release 1.1's, as the same RTL on the same
workload should be. Release 1.1's weak-driver figures are those of the
round that its run repeated (closure record, section 18).

5. Flow and Sign-off Timing
===========================

The flow's timing of A's database after the ECO round was read by
``scripts/probes/flow_timing.tcl`` through the ORFS ``run`` target (1
thread, the flow's own ``constraints/flow.sdc``, the sign-off's SPEF of
each corner, the sign-off's order of reading) and set beside the sign-off
command's by ``scripts/probes/compare_timing.py`` (correlation record,
section 4). Every pair of the ten worst setup and hold endpoints at slow
and fast is within 0.0020 ns, against the 0.02 ns that the comparison
allows, and 0.0037 ns over every endpoint that both time. The flow's
own ten worst are the same endpoints in each view. The
comparison's output is given below (the Liberty lines are left out).

.. code-block:: text

    flow session order: signoff
    flow port reference, clk: u_linker0.collect[19]$_DFFE_PN1P_/CLK
    flow port reference, pclk: u_control.u_apb_regs.cut_word[57]$_DFFE_PN0P_/CLK
    sign-off port reference, slow, pclk: u_control.u_apb_regs.cut_word[57]$_DFFE_PN0P_/CLK
    sign-off port reference, slow, clk: u_linker0.g_slot[14].curv_q[7]$_DFF_PN0_/CLK

    setup, slow corner (ns)
    rank flow   sign-off       flow      diff  endpoint
       1    1    +0.1759    +0.1759   +0.0000  u_linker1.candidate_tally[6]$_DFFE_PN0P_/D
       2    2    +0.1902    +0.1902   +0.0000  u_builder2.u_cell_queue.successor$_DFF_PN0_/D
       3    3    +0.2185    +0.2185   +0.0000  u_linker1.candidate_tally[7]$_DFFE_PN0P_/D
       4    4    +0.2310    +0.2310   +0.0000  u_linker1.candidate_tally[8]$_DFFE_PN0P_/D
       5    5    +0.2576    +0.2576   +0.0000  u_linker1.g_slot[3].u_slot_gate.u_cell/GATE
       6    6    +0.2684    +0.2683   -0.0000  u_readout.readout_tdata[48]$_DFF_PN0_/D
       7    7    +0.2772    +0.2772   +0.0000  u_linker1.candidate_tally[5]$_DFFE_PN0P_/D
       8    8    +0.2862    +0.2862   +0.0000  u_linker1.g_slot[2].u_slot_gate.u_cell/GATE
       9    9    +0.2883    +0.2883   +0.0000  u_linker1.u_window_gate.u_cell/GATE
      10   10    +0.3031    +0.3031   +0.0000  u_builder2.u_cell_queue.filled[0]$_DFF_PN0_/D
    all endpoints: 45732 timed by both, 15657 by one only, largest difference 0.0037 ns

    hold, slow corner (ns)
    rank flow   sign-off       flow      diff  endpoint
       1    1    +0.2309    +0.2309   -0.0000  u_hit_buffer0.u_macro/A_DIN[5]
       2    2    +0.2349    +0.2349   -0.0000  u_hit_buffer0.u_macro/A_DIN[3]
       3    3    +0.2560    +0.2560   -0.0000  u_hit_buffer1.u_macro/A_DIN[7]
       4    4    +0.2618    +0.2617   -0.0000  u_hit_buffer0.u_macro/A_DIN[16]
       5    5    +0.2952    +0.2952   -0.0000  u_builder0.u_cell_queue.g_entry[1].stored[67]$_DFF_PN0_/D
       6    6    +0.2970    +0.2969   -0.0000  u_hit_buffer0.u_macro/A_DIN[18]
       7    7    +0.3044    +0.3044   -0.0000  u_hit_buffer1.u_macro/A_DIN[8]
       8    8    +0.3055    +0.3055   -0.0000  u_neighbour_bank1.u_macro/A_DIN[11]
       9    9    +0.3117    +0.3116   -0.0000  u_builder2.phi_max_q[4]$_DFF_PN0_/D
      10   10    +0.3123    +0.3123   -0.0000  u_hit_buffer0.u_macro/A_DIN[1]
    all endpoints: 45726 timed by both, 15238 by one only, largest difference 0.0034 ns
    sign-off port reference, fast, clk: u_linker0.g_slot[6].curv_q[3]$_DFF_PN0_/CLK
    sign-off port reference, fast, pclk: u_control.u_apb_regs.request_data[24]$_DFFE_PN0P_/CLK

    setup, fast corner (ns)
    rank flow   sign-off       flow      diff  endpoint
       1    1    +2.6917    +2.6937   +0.0020  u_readout.u_beat_gate.u_cell/GATE
       2    2    +2.7597    +2.7616   +0.0020  u_readout.readout_tdata[45]$_DFF_PN0_/D
       3    3    +2.7600    +2.7620   +0.0020  u_readout.u_neighbour_queue.g_entry[3].u_entry_gate.u_cell/GATE
       4    4    +2.7603    +2.7622   +0.0020  u_readout.readout_tdata[55]$_DFF_PN0_/D
       5    5    +2.7663    +2.7683   +0.0020  u_readout.readout_tdata[32]$_DFF_PN0_/D
       6    6    +2.7703    +2.7722   +0.0020  u_readout.u_neighbour_queue.g_entry[1].u_entry_gate.u_cell/GATE
       7    7    +2.7774    +2.7794   +0.0020  u_readout.readout_tdata[23]$_DFF_PN0_/D
       8    8    +2.7937    +2.7957   +0.0020  u_readout.readout_tdata[42]$_DFF_PN0_/D
       9    9    +2.7945    +2.7964   +0.0020  u_readout.readout_tdata[58]$_DFF_PN0_/D
      10   10    +2.7945    +2.7964   +0.0020  u_readout.readout_tdata[54]$_DFF_PN0_/D
    all endpoints: 45732 timed by both, 15657 by one only, largest difference 0.0020 ns

    hold, fast corner (ns)
    rank flow   sign-off       flow      diff  endpoint
       1    1    +0.0625    +0.0624   -0.0000  u_builder0.u_cell_queue.g_entry[0].stored[158]$_DFF_PN0_/D
       2    2    +0.0626    +0.0626   -0.0000  u_linker2.curv_limit[3]$_DFFE_PN0P_/D
       3    3    +0.0705    +0.0705   -0.0000  u_builder0.u_cell_queue.g_entry[0].stored[142]$_DFF_PN0_/SCD
       4    4    +0.0761    +0.0761   -0.0000  u_builder0.u_cell_queue.g_entry[1].stored[161]$_DFF_PN0_/D
       5    5    +0.0789    +0.0789   +0.0000  u_hit_buffer3.u_macro/B_ADDR[1]
       6    6    +0.0811    +0.0811   -0.0000  u_builder0.u_cell_queue.g_entry[1].stored[14]$_DFF_PN0_/D
       7    8    +0.0836    +0.0836   +0.0000  u_builder0.u_cell_queue.g_entry[1].stored[46]$_DFF_PN0_/SCD
       8    7    +0.0845    +0.0828   -0.0018  u_control.u_core_reset_sync.stage1$_DFF_PN0_/RESET_B
       9    9    +0.0850    +0.0850   -0.0000  u_builder3.u_inner_fifo.g_entry[4].stored[10]$_DFF_PN0_/D
      10   10    +0.0851    +0.0851   -0.0000  u_builder1.z_max_q[6]$_DFF_PN0_/D
    all endpoints: 45726 timed by both, 15238 by one only, largest difference 0.0018 ns

    COMPARISON PASSED: every pair within 0.02 ns

6. Clock Power by Group
=======================

``scripts/probes/clock_power.py`` splits the sign-off's clock network
power by position in the tree (clock tree record, section 6). The
following table gives release 1.2 beside run 22 (typical corner,
workload activity), free and gated cells together.

===============================  ==============  ==============
Group (mW, cells)                Release 1.1     Release 1.2
===============================  ==============  ==============
Trunk and long branches          13.58 (936)     9.38 (1,030)
Balancing buffers                4.98 (243)      1.14 (293)
Branching buffers                2.10 (269)      1.60 (229)
Clock gates                      0.74 (281)      0.74 (281)
Dummy loads of the tree builder  1.77 (1,116)    none
Leaf buffers                     19.69 (3,133)   10.90 (3,352)
Sink clock pins                  2.06            2.06
Total                            44.92 (5,978)   25.81 (5,185)
===============================  ==============  ==============

The probe's groups add up to the sign-off's ``clock_power_mw`` (PASS).
The leaves and the trunk take most of the saving: the own trunk is an
``sg13g2_inv_16`` chain on the non-default rule in place of the tree
builder's buffer every 200 um, and the leaves are short, with no leaf
over 250 um across (clock tree record, sections 13 to 17).

``flow/clock_report.tcl`` on the same database (slow, parasitics of
global routes) counts no clock net over 8 loads, 3,335
leaf nets of which 150 hold 8 loads, none with sinks over 250 um apart
or on both sides of a macro, and all 239 spare flops on a leaf, none on
a leaf of 8 loads. Global routing kept the non-default rule on the 75
trunk nets and took it off no clock net (flow messages FLW-0971 and
FLW-0973), and the ECO rounds route those nets afresh on the same rule.

7. Floorplan
============

``scripts/probes/unit_rows.py --check`` on A's database after the ECO
round finds every register of the three linkers and of the readout south
of rows 1 and 2 and north of or level with row 3 (PASS), and
``scripts/probes/loop_rows.tcl`` (propagated clocks) finds none of the 100
worst paths of the three linker windows and the evolution loop crossing a
macro row, with no SRAM input over 0.595 ns (PASS). The units' routed
areas and regions are in the specification, section 10.1. The picture
runs/final.png and the track usage map runs/congestion.png are made from
this database; no Metal2 to Metal5 tile of 20 um is over 90% of its
tracks (worst 0.87 on Metal5).

8. B: koocanusa_ca-b
====================

.. code-block:: text

    SIGNOFF PASS koocanusa_ca-b: 30 passed; not applicable: rebuilt, levels, faults, record

B's metal-only ECO ran on A's ECO database (variant ``base_eco1``): 25
spare cells reconnected (21 ``sg13g2_buf_2``, 3 ``sg13g2_mux2_1`` and the
flop ``spare_204_flop`` for STATUS bit 7), 72 nets with changed pins (the
ECO's count), no cell added, moved or removed. The 75 trunk nets were
routed afresh with them, and one antenna round mended one net. The
sign-off command's frozen check counts 152 nets rerouted
(``nets_rerouted``), nets whose wiring differs from A's. The 75 trunk
nets, routed afresh, account for most of the difference between the two
counts; the rerouted nets were not listed one by one. Free spares after B: 457 of 478 buffers, 236 of 239
mux2 and 238 of 239 flops, every other kind untouched (3,082 of 3,107 in
all).

B's sign-off (``signoff/koocanusa_ca_b.toml``) passed 30 checks: lock,
design, bench (16 of 16 on B's bench), coverage, mutants, gatesim, size,
equiv (B's layout netlist against B's RTL), rtl, structure, crossings,
frozen (7 of 7: base layers, placement, clock tree, ports, pins and
outline unchanged from A, and no listed exception unused), placement,
macros, grid, routing, antenna, power (72.45 mW), ir (0.356%), drc, lvs,
corners, parasitics, slack (setup +0.175 ns at slow, hold +0.231 /
+0.157 / +0.062 ns), clocks (97.7 ps, port registers 0.273 ns from their
mean), electrical, sdc, constrained, exceptions and goals. Its record
wrote B's 16 figures to runs/signoff.csv.

B's scan shift simulation passed on every chain with the new register on
one of them (15,368 flops), and B's views were built with every read-back
passing; their clock-to-output of ``readout_tvalid`` is 3.500, 2.282 and
1.595 ns at slow, typical and fast (A: 3.506, 2.288 and 1.600 ns).

The B configuration's default spare name is set to ``spare_204_flop``
after this run, for a sign-off of B by hand; the run itself took the
name from the ECO log, as ``make b-signoff`` does.

9. Open Items
=============

Release 1.2 has no open row: there is no signoff/pending, so every check
of either stepping had to pass or have nothing to judge, and every target
of the revision is met. What is thin, was noticed or was not done:

* Hold at fast is +0.062 ns (``u_builder0.current_z_high[5]`` to a cell
  queue entry of builder 0) and setup at slow +0.176 ns (linker 1's
  candidate tally). Both rest on the ECO round: before it the final
  database read hold -0.0003 ns at fast and setup -0.230 ns.
* The port registers of the final database before the round spread
  0.617 ns at slow (4 of 305 over 0.5 ns), because the tree step's
  balance leaves out the registers that the functional mode times at the
  scan ports. The round's port-register step mends it (0.275 ns).
* The round's hold repair (``repair_timing -hold``) works on estimates
  and reports its margin met while the extraction reads otherwise
  (revision record, section 7). The delay-cell step after it does the
  work; the second round (``ECO_ROUNDS = 2``) uses the same repair and is
  not part of the release.
* The static drop on VDD (0.356%, at a clock buffer at the bottom edge of
  macro row 1, y = 1,036 um) is six times that on VSS (0.059%). Both are
  far below the 3%, and the cause of the difference was not looked for.
* The drop along the chip's TopMetal2 straps (0.64%) is an estimate made
  outside the sign-off command (``scripts/probes/topmetal2_drop.py``),
  whose ``ir`` check holds the feed points at the ideal supply. Dynamic
  drop was not analysed.
* The sign-off command's layout decks ran the kit's main rules; the extra
  rules are off (``[decks] extra_rules = false``), as in release 1.1.
* The views' read-backs do not compare the timing models with flat timing
  of the netlist and SPEF, nor run LVS of the netlist with supply pins
  against the GDS.
* Flow message IDs FLW-0941 and FLW-0951 are each used by two different
  messages (in the flow and in the views' scripts), and FLW-0903 is
  written from two places of the macro placement.
