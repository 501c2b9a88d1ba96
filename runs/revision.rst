.. ==========================================================================
.. revision.rst -- release 1.2 revision, parts and first trials
.. ==========================================================================

=====================================================
koocanusa-ca Run Record: Release 1.2 Revision
=====================================================

1. Parts
========

Release 1.1 closes only through its ECO round, which buffers hundreds of
weak drivers and routes the whole design again. The revision removes the
causes in the layout, and lowers the clock power. It is built with
``KCA_REVISION = 1``, which is off by default, so that every make target
still builds release 1.1. Each part has a setting of its own and a record,
as given in the following table.

=============================  ======================  ===================================
Part                           Setting                 Record
=============================  ======================  ===================================
Column for each linker and     ``KCA_UNIT_PLAN``       Run Record: Unit Plan
the readout, macro rows 2 and
3 from unit areas, repair at
global routing
Own clock trunk, SRAM clock    ``KCA_CLOCK_TRUNK``     Clock tree record, sections 6 to 12
pins as sinks
Decap before detailed          ``KCA_DECAP``           Power grid record, section 1
routing, kept by the ECO
Sign-off's cell views in       ``KCA_SIGNOFF_TIMING``  Run Record: Flow and Sign-off
every timing step, ECO                                 Timing
constraints read on the
extraction
ECO round routes only the      ``KCA_ECO_ROUTE_ALL``   Closure record, section 21
nets it changes                (0 in the revision)
=============================  ======================  ===================================

The TopMetal2 feed points of the sign-off's IR check (Integration Notes,
section 4.2) are in the sign-off configuration and apply to both
releases.

2. Trials r12a and r12b
=======================

Two trials built the revision from synthesis to the final database in
build folders of their own, at 8 threads, side by side with other jobs.
Both ran the clock trunk of trial clk_f (clock tree record, section 9),
before its supply connection and the changes of trial ck_g (sections 13
to 18).
Trial r12a ran every part but the unit plan on release 1.1's floorplan.
Trial r12b ran every part, with the unit plan of trial ``up_mid2``. The
final database of each was judged by a subset of the sign-off command
(placement, routing, antenna, power, IR, DRC, parasitics, slack, clocks,
electrical, corners), without an ECO round and without a record. The
stage figures are the flow's own at the slow corner, and are given in the
following table beside run 22 (release 1.1).

==================================  ==============  ==============  ==============
Figure                              Run 22          r12a            r12b
==================================  ==============  ==============  ==============
Setup after the tree                +0.005 ns       +0.010 ns       -0.450 ns
Hold cells inserted at the tree     --              934             2,012
Setup at global routing, after its  no repair       no repair       -0.305 ns,
repair                                                              5 endpoints
Global routing overflow             none            none            none
Decap cells, area, capacitance      none            67,618,         66,949,
                                                    0.828 mm2,      0.827 mm2,
                                                    2,300 pF        2,300 pF
Rows used after decap               --              56.4%           56.4%
Detailed routing, first pass        32 min 25 s     44 min 28 s     49 min 42 s
Antenna diodes by round             404, 20         389, 23         342, 26, 1
Routing stage in all                1 h 6 min       1 h 31 min      1 h 43 min
Router violations after routing     0               0               0
==================================  ==============  ==============  ==============

The routed design of trial r12b is shown in runs/r12b.png, coloured as
the README's picture (linkers red, readout brown, builders green). Each
linker and the readout keep to their column between rows 2 and 3.

In trial r12b the tree left the readout's cell read from builder 0 at
-0.450 ns (``u_builder0.cell_count[1]`` to
``u_readout.cell_read_address[5]``): the launching flop's clock arrives
at 3.78 ns and the capturing flop's at 2.60 ns. The own trunk does not
balance the gated branches against each other, and in the unit plan the
readout's path to cell bank 0 is 2.4 mm long. The repair at global
routing took it to -0.305 ns.

3. Sign-off of the Final Databases
==================================

The sign-off figures of both final databases, before any ECO round, are
given in the following table. Run 22's column holds its ECO database,
except for the setup figure before the round (closure record, section
10).

==================================  ==============  ==============  ==============
Figure                              Run 22          r12a            r12b
==================================  ==============  ==============  ==============
Setup at slow, before the ECO       -4.057 ns       -4.262 ns       -0.053 ns (5
round                                                               endpoints)
Hold, worst corner                  +0.0048 ns      -0.152 ns       -0.016 ns
                                    (after ECO)     (fast, 21       (fast, 1
                                                    endpoints)      endpoint)
Power at typical, workload run      91.78 mW        70.83 mW        70.33 mW
Clock network power                 44.92 mW        24.48 mW        24.03 mW
Mean clock insertion, port          4.33 ns         2.83 ns         2.65 ns
registers, slow
Port-register clock spread, slow    0.271 ns        1.038 ns        1.169 ns
Clock-pin slew, worst               140.9 ps        205.2 ps (50    172.5 ps (18
                                                    pins)           pins)
SRAM input slew, worst (slow)       met after ECO   1.654 ns (114   met
                                                    pins over)
Cell area                           2.051 mm2       1.899 mm2       1.900 mm2
Utilization                         51.4%           48.9%           48.9%
Wire length                         7.48 m          7.30 m          not read
DRC, antenna, routing               pass            pass            antenna only
IR                                  0.130%          error (below)   error
==================================  ==============  ==============  ==============

The clock power of trial r12a splits as follows
(``scripts/probes/clock_power.py`` on its sign-off): trunk and long
branches 8.43 mW, leaf buffers 11.06 mW, sink clock pins 2.06 mW,
balancing and branching buffers 2.23 mW and clock gates 0.70 mW. Release
1.1's tree spent 13.58 mW in its trunk and long branches and 19.69 mW in
its leaves (clock tree record, section 6).

Trial r12b's sign-off left DRC and the routing check out for time, and
its antenna check passed. Its setup misses are clock gating checks in
linker 1 (``u_linker1.outer_fresh`` to the ``GATE`` pin of slot 7's clock
gate, -0.053 ns), its one hold miss is a scan input of builder 1 at fast
(-0.016 ns), and no SRAM input is over its slew limit. Three read
registers of cell bank 1 drive up to 319.6 fF against 300 fF. The ECO
round is meant to mend such misses, and did not run.

The IR check could not count the current of the own trunk's buffers (45 in
r12a, 43 in r12b), whose supply pins were on no net, because the trunk
script made them after the grid's connection rules had run. It now
connects them (``global_connect`` in ``flow/clock_trunk.tcl``), which
neither trial has run. In trial r12a the parasitics check found three
spare tie nets (``spare_68_low1``, ``spare_195_low0``, ``spare_146_low1``)
with partial parasitics, while the routing check passed every net. The
cause was not found, and r12b's parasitics check passed.

4. Against the Targets
======================

The following table sets the best trial figure against each target of
release 1.2. None of them is a release figure.

==================================  ==============  ============================
Target                              Limit           Best trial figure
==================================  ==============  ============================
Setup at slow before the ECO round  -0.30 ns        -0.053 ns (r12b), met
Power at typical                    84 mW           70.33 mW (r12b), met
Clock network power                 36 mW           24.03 mW (r12b), met
Mean insertion, port registers      3.0 ns          2.65 ns (r12b), met
Clock-pin slew                      150 ps          172.5 ps (r12b), missed
Port-register spread                0.5 ns          1.038 ns (r12a), missed
Decap cells                         reported, DRC   67,618, DRC passes (r12a)
                                    clean
Utilization, routed                 50% to 54%      48.9% (r12a), missed
==================================  ==============  ============================

With the unit plan the final database reads -0.053 ns before any ECO
round, against -4.26 ns on release 1.1's floorplan with every other part
(r12a), so the ECO round starts near closure. The own trunk takes 20 mW
off the clock network and 0.15 mm2 off the cell area. Utilization then falls under 50%, because the outline was derived
from release 1.1's routed content at 52% (Floorplan Derivation, section
2). The outline, the trunk's balance of the gated branches and the port
registers' spread are the work that comes next.

5. Not Done
===========

No ECO round ran on either trial, so hold, electrical and setup after the
round were not measured, and neither was the round's run time. The bench,
function, logic, LVS and record checks of the sign-off were left out of
both runs. B was not built on either trial. The trials ran side by side
with other jobs, so their run times are not those of a release run.

6. Trials r12c and r12d
=======================

Trial r12c is the first build on the revision's own outline (Floorplan
Derivation, section 8) with the port-register balance of the tree step
(clock tree record, section 19). It ran from synthesis to the final
database at 8 threads, alone but for short probes, in 1 h 15 min from the
tree step (placement 11 min, tree 3 min 46 s, global routing 5 min 53 s,
detailed routing with two antenna rounds 59 min, final report 6 min).

=====================================  ====================================
Figure                                 r12c
=====================================  ====================================
Utilization at global placement        46.1% (band 44.6% to 48.2%)
Unit rows (``unit_rows.py --check``)   PASS, every linker and readout
                                       register on one side of every row
Port registers after the tree          48 early groups, 48 delay stages
Setup at global routing, after the     +0.002 ns (flow), no overflow
stage's repair
Port registers on the global route     293, -0.313 to +0.140 ns off the
                                       mean of 2.994 ns, none over 0.5 ns
Routing: first pass, antenna rounds    0 violations; 165 and 6 antenna
                                       violations, then 0
Decap                                  67,698 cells, 0.828 mm2, 2,300 pF
=====================================  ====================================

The sign-off command's timing of r12c's final database, before any ECO
round (``signoff run --only timing``, 7 min at 4 threads), read setup
-0.299 ns at slow on 22 endpoints (TNS -3.563 ns), the flow's own figure
on the same extraction to the picosecond. The worst endpoints are the
clock-gate enables of linker 1's slots (``u_linker1.outer_fresh`` to
``g_slot[15].u_slot_gate``) and builder 2's ``scale_dphi[11]``, whose
launching register is doubly gated and drives 224 fF with 1.41 ns of
slew. Hold read -0.0014 ns at fast on one endpoint. Two SRAM inputs were
over their slew limit (``u_cell_bank2`` ``A_ADDR[3]`` at 0.789 ns and
``A_ADDR[0]`` at 0.681 ns against 0.595 ns), three cell-bank read
registers over 300 fF (328.8 fF at most), and the parasitics check found
one spare tie net, ``spare_8_low0``, with partial parasitics.

Causes and changes:

* The two address pins are driven by a ``sg13g2_nand2_1`` from
  placement on, 0.76 and 0.84 ns already on the global route after the
  stage's repair: ``repair_design`` judges the driver's limits, not the
  macro pin's. With ``KCA_GRT_MACRO_SLEW`` (0.476 ns, a fifth under the
  limit) every SRAM input over it on the first global route now gets a
  ``sg13g2_buf_2`` beside its pin (``flow/grt_setup.tcl``), as the ECO
  round does on the extraction.
* On the global routes the repair left +0.002 ns, and the routed design
  read 0.30 ns less. ``KCA_GRT_SETUP_MARGIN`` (0.30 ns) makes that
  stage's repair keep the difference in hand.
* ``spare_8_low0`` is routed: its DEF wires join at (1510.56, 100.38)
  um, where a branch starts from the end of another segment on a via,
  and the extraction leaves the two parts unjoined. The ECO round now
  reads the partly annotated nets off the sign-off SPEF
  (``report_parasitic_annotation``) and routes them again
  (``kca_partial_nets`` in ``flow/eco_common.tcl``); on r12c's database
  it finds this net and no other.

r12c's ECO round ran its repair (420 weak drivers, 3 slow clock sinks, 8
far leaves, 2 macro inputs; 1,286 nets touched) and its routing, and then
stopped on an error: the round's script had been edited while it ran,
and OpenROAD reads a script as it goes. A later ``make eco`` on r12c
found its global-routing stage stale after those changes and cleaned it
before it was stopped, so r12c's routed database is gone. Its figures
above come from its logs and from the sign-off run on it.

Trial r12d is r12c's tree database (copied, with stage stamps for
synthesis to the tree computed on the same inputs and checked against
r12c's) taken through the new global-routing stage, detailed routing, the
ECO round of commit 0165a5b and the whole sign-off, at 8 threads. Its
stage figures are given in the following table.

=====================================  ====================================
Figure                                 r12d
=====================================  ====================================
SRAM inputs buffered on the first      99 (cell banks 91, hit buffers 3,
global route                           neighbour banks 5)
Setup at global routing, after the     +0.241 ns against the margin of
stage's repair (flow)                  0.30 ns, 3 endpoints under it
Global routing stage                   5 min 57 s, no overflow
Detailed routing stage                 about 52 min: first pass 0
                                       violations, antenna rounds 160 and
                                       3, then 0
Final report                           5 min 21 s
=====================================  ====================================

The sign-off command's timing of the final database before the ECO round
(``signoff run --only timing``, 4 threads) reads setup -0.234 ns at slow
on 7 endpoints (TNS -1.01 ns; target -0.30 ns, met) with no SRAM input
over its slew limit (target met), hold -0.0004 ns at fast on one
endpoint, a mean clock arrival of 2.632 ns at slow (target 3.0 ns, met),
clock-pin slew 129.2 ps (150 ps, met), and two flop outputs over 300 fF.
The port-register spread misses at slow: 4 of 305 port registers lie
over 0.5 ns from the mean, the latest ``u_builder0.u_cell_queue``
entry registers at +0.616 ns. They are the first and last registers of
scan chains 3 to 6, which the sign-off's functional mode times at the
scan ports and which sit behind two clock gates in builder 0. The tree
step's balance had left scan ports out. The ECO round now balances the
port registers on the extraction before its other repairs
(``kca_eco_port_registers``, clock tree record, section 19): on r12d it
moved 6 late registers up their branches to their inner gate's buffer
net and gave 6 early groups 2 or 3 delay stages.

The ECO round (``make eco``: extraction, repair, routing of the 1,237
nets it touched and of ``spare_8_low0``, two antenna rounds of 25 and 1
violations, final report and GDS) took 51 min 8 s at 8 threads (target
under 1 h, met). Before its repair it read -0.234 ns and after it +0.207
ns of setup and +0.100 ns of hold on its own estimates. It buffered 392
weak drivers and split 2 clock nets with slow sinks and 8 far leaves.

The whole sign-off of the round's database (22 min 52 s at 8 threads)
ended ``SIGNOFF FAIL``: 24 checks passed (among them bench, coverage,
mutants, gatesim, equiv, rtl, crossings, structure, placement, macros,
antenna, DRC, slack, clocks, electrical, power and goals), and grid,
routing, IR, LVS, parasitics and record failed:

* Grid and IR: 86 supply pins of 43 trunk cells are on no supply net.
  ``flow/clock_trunk.tcl`` marks the trunk inverters dont_touch before
  its ``global_connect``, and ``global_connect`` skips dont_touch
  instances (ODB-0383 in every later stage's log). The connection of
  commit 14f7786 therefore never took effect. The IR check cannot count
  those cells' current.
* Routing, LVS and parasitics: 50 of the trunk's nets on the
  ``clock_trunk`` rule are open after the ECO round (``clktrunk_*_tap_net``
  and others, each in 2 pieces), with 95 minimum-area markers on the
  same nets, and 51 nets have partial parasitics. Before the round the
  same nets were whole (the timing run on r12d found only
  ``spare_8_low0`` partial). The round's router rerouted parts of the
  trunk's wide nets next to the changed nets and left them in pieces
  without a connectivity error; ``clktrunk_entry_net`` lost its Metal3
  run from the entry inverter and kept a point segment at its end. The
  B stepping's ECO on this database stopped on the same nets
  (DRT-0206, pins not visited).
* Record: cell area, core, die and power differ from release 1.1's
  record, as a new outline and trunk must; the release run's
  ``--record`` writes the new figures.

Figures of the round's database that do not rest on the trunk: power
71.85 mW at typical (sequential 24.39, macros 16.35, combinational 5.83),
clock network 25.27 mW, utilization 51.9% (cell area 1.911 mm2), routed
wire 7.33 m, 1,951 hold cells (sg13g2_dlygate4sd3_1 less the 4 of the
port-register stages), and the decap of r12c's table. Its setup (+0.171
ns), hold (+0.0092 ns at fast), mean clock arrival (2.131 ns) and the
clocks check were taken with the 51 trunk nets partly annotated and are
not counted.

Changes after r12d (commit 9169dfd):

* ``flow/clock_trunk.tcl`` marks the trunk inverters dont_touch after its
  ``global_connect``. The tree step run again on r12d's placement
  (variant r12e, tree step only) leaves no trunk supply pin on no net,
  keeps the 43 inverters dont_touch, and prints the same tree-stage
  figures as r12c and r12d.
* The ECO round's supply connection lifts the dont_touch marks while
  ``global_connect`` runs (``kca_global_connect``); on r12d's ECO
  database it connects the 86 open supply pins and restores the marks.
* The ECO round destroys the wires of the 75 nets on the trunk's rule
  before its routing, so that they are routed afresh with the changed
  nets (``kca_trunk_net_names``).

The round of commit 9169dfd was run again on r12d's final database with
the same extraction (variant r12d_eco2, the round's script alone, 41 min
26 s at 8 threads, without the final report and GDS). It touched the same
1,237 nets, routed the 75 trunk nets afresh with them (0 router
violations, antenna rounds of 25 and 1), and left no trunk supply pin on
no net. The sign-off's parasitics check on its database (the round's
``6_1_fill.odb`` taken as the final one) finds no trunk net partial any
more, and one net still: ``spare_8_low0``, which the round had routed
again and which comes out in the same pieces. It was not among the 50
opens of r12d's LVS check, so the extraction, not the layout, parts it.
Its cause is open. The routing, LVS and whole sign-off of r12d_eco2 were
not run.

7. Trial r12d_eco3
==================

``spare_8_low0`` is split by the extraction at one point. The detailed
router writes every wire segment as a path of its own, and the extraction
joins the paths where their ends meet. At (1510.56, 100.38) um four Metal2
segment ends and a Via1 meet, and the branch from there to the two
``nand2`` spares came out of the extraction on its own, with a dangling
node at the junction (1.57 ohm from the first spare pin). Fourteen nets of
r12d_eco2's database have a point where four or more segment ends of one
layer meet; only this one was split. The ECO rounds now write such nets
again with each straight run of collinear segments as one path
(``kca_join_junctions`` in ``flow/eco_common.tcl``, also in B's ECO). The
shapes do not change. On r12d_eco2's database it rewrote 14 nets (62
joins, 11 s), and an extraction with the sign-off's rules file and via
resistances found no partly extracted net (1 before). Twelve of the 14
nets read the same resistance and capacitance, and two read up to 0.15%
less, since the overlap at a joined end is counted once.

Trial r12d_eco3 is r12d_eco2's round database with that step, then the
flow's final report and GDS, and the whole sign-off (26 min at 6
threads). It ended ``SIGNOFF FAIL`` with 29 checks passed and only
``record`` failed, whose figures are release 1.1's (die area and power
differ, as the revision intends). The figures are given in the following
table.

=====================================  ====================================
Figure                                 r12d_eco3
=====================================  ====================================
Setup at slow (func)                   +0.173 ns,
                                       ``u_builder2.u_cell_queue.successor``
Hold, slow / typical / fast            +0.195 / +0.066 / +0.0047 ns
Power at typical, workload run         72.39 mW (sequential 24.40, macros
                                       16.35, combinational 5.84)
Clock network power                    25.81 mW
Mean clock arrival of clk, slow        2.660 ns
Port registers from their mean         0.272 ns at slow, 0 of 305 over
                                       0.5 ns
Static IR drop                         0.356% (VDD), 0.059% (VSS)
Utilization (own check)                51.9%
Die, cell area, wire length            5,844,600 um2, 1,910,700 um2,
                                       7.333 m
Parasitics, grid, LVS, DRC             pass
=====================================  ====================================

The flow's timing of the same database on the sign-off's extraction
(``scripts/probes/flow_timing.tcl`` and ``compare_timing.py``, correlation
record, section 4) equals the sign-off's ten worst setup and hold
endpoints at slow and fast within 0.0014 ns.

The own checks passed but for the scan check of ``check_floorplan``,
which read 4 flops of chain 3 as off ``clk``: the ECO round's port
balance puts ``sg13g2_dlygate4sd3_1`` stages on early port registers'
clock pins, and the check's clock trace went through buffers, inverters
and gates only. It now goes through delay cells too. It passes on
r12d_eco3 and still fails when one flop's clock pin of chain 3 is moved
to ``pclk`` (1 flop off ``clk``).

B on r12d_eco3 (``make b-eco``) failed the parasitics check on 50 trunk
nets left in pieces, as A's round did before its trunk nets were routed
afresh (section 6). B's ECO now gives every net a global route and routes
the trunk's 75 nets afresh. Run again so on r12d_eco3 (B's synthesis and
ECO 32 min, sign-off 38 min, 4 threads), B ended ``SIGNOFF PASS`` with 30
checks passed (frozen 7 of 7, parasitics, LVS, DRC, IR among them),
setup +0.173 ns and hold +0.0096 ns. It used 24 spare cells with
``spare_204_flop`` as STATUS bit 7, changed the pins of 71 nets, and the
frozen check counts 145 nets rerouted, the 75 trunk nets among them. B's
scan shift passed on all eight chains.

Hold at fast misses the target by 0.015 ns on one endpoint,
``u_control.u_core_regs.slope_cut[17]`` to ``u_linker1.slope_limit[7]``
(D). The sign-off read it at -0.0004 ns before the round. The round's
hold repair read it at +0.107 ns after its first pass, with no cell added
on the path: the launching net ``slope_cut[17]``, which the repair had
tried and left, was timed on its placement estimate of 0.121 pF against
0.053 pF extracted. A second round on the sign-off extraction
(``flow/eco_touch.tcl``, margin 0.03 ns) read the worst hold at +0.005
ns before and +0.050 ns after its repair, and changed no cell at all.
``KCA_ECO_REFRESH`` makes the round read the extraction again on every
net that no new, resized or moved cell touches and whose pins match the
extraction's (``kca_refresh_parasitics``, which writes the SPEF without the
other nets by ``flow/spef_drop_nets.py``), and put a
``sg13g2_dlygate4sd3_1`` at each hold endpoint still under 0.05 ns whose
setup slack at the pin is at least 1.5 ns (``kca_hold_delay_cells``).
With the extraction read again, r12d's round reads its worst hold at
-0.196 ns where its repair had reported +0.100 ns, and two more passes of
the repair's hold step inserted 4 buffers and left that figure as it was.
On r12d_eco3's final database and sign-off extraction, the delay-cell
step alone put one cell on ``slope_limit[7]`` (+0.244 ns after), and the
worst hold read +0.050 ns. The results are given in the following table.

=====================================  ============  ============  ============
Figure                                 r12d_eco3     r12d_eco4     r12d_eco5
=====================================  ============  ============  ============
``KCA_ECO_REFRESH``                    0             1             1
Repair passes after the extraction     --            3             0
is read again
Hold delay cells                       0             91            140
Nets touched by the round              1,237         1,414         1,428
Round's script, threads                41 min, 8     58 min, 4     40 min, 6
Setup at slow (sign-off)               +0.173 ns     +0.145 ns     +0.166 ns
Hold at fast (sign-off)                +0.0047 ns    +0.058 ns     +0.062 ns
Parasitics, electrical, clocks         pass          pass          pass
=====================================  ============  ============  ============

r12d_eco4 was judged by the sign-off command's timing group
(``--only timing``) on the round's database. r12d_eco5 then went through
the flow's final report and GDS and the whole sign-off (8 threads), which
passed 29 checks and failed only ``record`` (power 72.44 mW and the areas
differ from release 1.1's record), and its own checks passed
(utilization 51.9%). The repair passes
between the two reads of the extraction (a setup pass and two hold
passes) added 4 buffers and 18 minutes, so the round keeps r12d_eco5's
form: the extraction read again, then delay cells. The script times come
from runs that shared the machine. B on r12d_eco4 (the fresh trunk
routing of B's ECO, 4 threads) ended ``SIGNOFF PASS`` with 30 checks
passed, setup +0.145 ns and hold +0.058 ns, 72.43 mW, 72 nets with
changed pins and 149 nets rerouted. The setting follows
``KCA_REVISION``.

8. Rehearsal Run of Commit 61bf519
==================================

One ``make signoff`` ran in a fresh clone of commit 61bf519 beside the
project's folder, with an empty build folder and an empty home folder, 8
threads for each flow stage. That commit has the revision on by default,
the joined segments and the scan check's trace through delay cells, but
neither the hold step of the ECO round nor B's fresh trunk routing. It is
not a release run. Its B part was stopped in B's ECO, because B's ECO of
that commit leaves the trunk's nets in pieces (section 7), so the target
ended with an error. The stages took the times given in the following
table, from the logs' file times.

=====================================  ===========  ==========================
Stage                                  Time         Result
=====================================  ===========  ==========================
Synthesis to final database and GDS    1 h 24 min   --
ECO round (``make eco``): sign-off     53 min       1,245 nets touched, 75
extraction, repair, routing, report                 trunk nets routed afresh,
and GDS                                             14 nets joined
A: sign-off with ``--record``          21 min       SIGNOFF PASS, 29 passed
A: own checks, views                   9 min        every own check and
                                                    read-back passes
=====================================  ===========  ==========================

A's figures are close to r12d_eco3's, whose tree database was copied
from another trial: setup +0.169 ns at slow (``u_linker1`` candidate
tally), hold +0.191 / +0.063 / +0.0037 ns at slow, typical and fast, the
last on ``slope_cut[17]`` to ``slope_limit[7]`` as in r12d_eco3, power
72.40 mW with 25.81 mW in the clock network, a mean clock arrival of
2.670 ns at slow, port registers 0.275 ns from their mean, clock-pin
slew 97.6 ps, utilization 51.9%, die 5,844,560 um2. Hold at fast misses
the target of +0.02 ns, which the ECO round's hold step (section 7)
addresses. The record that the run wrote stays in its clone.

9. Release Run
==============

The release run of the revision, one ``make signoff`` of commit 3e3bd2d
in a fresh clone with the round's hold step and B's fresh trunk routing,
signed off A (29 passed) and B (30 passed) with every own check, scan
shift and view passing, and met every target of section 4. It is
recorded in the release 1.2 record ("koocanusa-ca Release 1.2 Run").
