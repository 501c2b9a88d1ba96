.. ==========================================================================
.. clock_tree.rst -- clock tree runs 7 to 10, the tree plan, the own trunk
.. ==========================================================================

=====================================
koocanusa-ca Placement and Clock Tree
=====================================

1. Placement With the Builder Change
====================================

Run 7 placed commit 416697c, in which the builder drop counter keeps its
nonzero flag in a flop and no longer adds a popcount in the same cycle.
Every builder path left the worst list. Placement setup at the slow corner
improved from -1.459 ns (run 6) to -0.723 ns. The worst paths were now
readout_tdata[48] and [49] (-0.72 ns) and the sequencer's slice sample
from ingress 1 (-0.59 ns). In both, a single-drive gate drove a long net
(a221oi_1 into 0.11 pF, 1.87 ns), which the placement repair pass did not
resize.

2. First Clock Tree
===================

Run 8 built the tree on run 7's placement with the SRAM clock pins taken
off the tree builder and joined to register-tree leaves afterwards, the SDC
sourced again with the tree built, and setup and hold repair at both
corners. Repair stalled at -2.562 ns on 9,038 endpoints. The worst paths
ended on scan enable pins. The flow's SDC leaves scan_en free so that shift
paths get hold repair, and so its own tree was timed at 7.272 ns.

.. code-block:: text

    repair_timing -setup_margin 0.0 -hold_margin 0.05 -repair_tns 100 -match_cell_footprint
        final |  183 resized | 19 inserted |  -2.562 | -3566.6 | u_control.u_apb_regs.prdata[17]/SCE
    [WARNING RSZ-0062] Unable to repair all setup violations.

The functional view of the same database (func.sdc, scan_en at 0) read
-1.351 ns. Its worst paths ran through flops and two-input gates left at
drive 1 on long nets with about 1 ns of slew, because the platform limits
repair to cells of the same footprint.

Three changes followed, each on its own cause:

* flow.sdc bounds the paths from scan_en at 20 ns. In func the pin is held
  at 0 and in shift the 40 ns period of shift.sdc times it at sign-off.
* The flow runs with MATCH_CELL_FOOTPRINT = 0, so repair may change a
  cell's drive strength.
* The bound from rst_n to the pclk copy of the core reset is one pclk
  period instead of one clk period. Its input budget counts from the mean
  clk arrival at the registers, about 5 ns after the tree, which
  ``-ignore_clock_latency`` does not remove, so the old bound left under
  3 ns for the wire and failed by 1.57 ns at any placement.

Run 9 placed again with the first two changes and built the tree. Run 10
also carried the third change and the don't-touch marks that keep the
B-stepping provisions through the floorplan's removal of dead logic (15
nets and 27 cells). Without them the split terms, the links-over-four nets
and 18 split flags of the linkers were removed at the floorplan, although
the synthesised netlist held them, and the provision check had read only
that netlist. Run 10 is the database that goes on to routing.

3. Results
==========

The following table gives the slow-corner setup figures at placement (ideal
clocks) and after the tree and its repair (propagated clocks, func.sdc).
Hold is the flow's own worst figure over both corners after repair.

======  ======================  ==========  ==========  =======  ============
Run     Change                  Placement   After tree  Hold     Hold buffers
======  ======================  ==========  ==========  =======  ============
7 / 8   builder counter         -0.723 ns   -1.351 ns   +0.017   4,496
9       scan_en bound,          -0.652 ns   -0.714 ns   +0.034   4,574
        footprints free
10      rst_n bound, kept       -0.850 ns   -0.486 ns   +0.046   2,386
        provisions
======  ======================  ==========  ==========  =======  ============

TNS after the tree fell from -331 ns (run 8) to -13.6 ns (run 9) and
-8.2 ns (run 10). In run 10 the worst paths after the tree are the
sequencer's own clock gate enable (-0.49 ns) and its step and hit-count
registers (-0.37 to -0.19 ns). The gate enable loses about 2 ns because the
gate sits near the middle of the tree while the registers that launch its
enable sit at the leaves.

Placement setup in run 10 reads -0.850 ns, from readout_tready through
eleven drive-1 gates to the neighbour queue's write pointer, a path that
the light placement repair pass leaves and the repair after the tree
removes.

The tree of ``clk`` reaches its 15,201 register clock pins between 4.40
and 5.71 ns at the slow corner, and the SRAM clock pins between 4.97 and
5.34 ns, inside the register spread. The tree of ``pclk`` reaches its 409
registers between 0.93 and 1.10 ns. The SRAM clock pins were joined to
leaf nets 9 to 152 um from their drivers.

4. Tree Plan From Run 17
========================

From run 17 the tree follows this plan.

* Trunk. ``clk`` and ``pclk`` enter on the west edge. The tree builder's
  trunk crosses the 4.9 mm strip with ``sg13g2_buf_16`` every 200 um
  (``CTS_BUF_DISTANCE``), half as many stages as the 100 um of run 16,
  whose port registers saw a mean insertion of 4.43 ns at the slow corner
  and a spread of 0.708 ns about it.
* Layers and rules. The tree is routed on Metal2 to Metal5 with the
  signals. Its non-default rule is taken off before global routing
  (closure record, section 5).
* Leaves. At most 8 sinks a leaf (``CTS_CLUSTER_SIZE``), the Liberty
  fanout limit. Any tree net still above 8 loads after the tree is split by
  x among buffers of its driver's kind (``cts_post.tcl``). In run 17 that
  was 13 subtree roots with 16 branch buffers each.
* Gated branches. Each clock gate's output gets a subtree of its own. The
  tree builder balances the gated subtrees against the ungated leaves with
  delay buffers, which sets the insertion of the port registers, most of
  which sit behind the ingress and readout gates.
* SRAM clock pins are taken off before the tree and joined to the nearest
  register leaf below 8 loads after it (``cts_sram_detach.tcl``,
  ``cts_post.tcl``).
* Spare flops are clocked from ``clk`` in A and sit on the tree as sinks,
  so the flop that B uses is already on a leaf and adds no load.
* Scan order follows clock nets (closure record, section 3), so shift hops
  between gated branches are few.

5. Not Done
===========

The depth of the ``clk`` tree (about 5 ns of insertion, 25 to 41 cells)
comes from the many gated branches, each balanced against the deepest. It
was not reworked. The hold repair here used the estimated parasitics of
placement, so the hold figures are repeated after routing.

The runs were made with ``make place``, ``make cts`` and the reports of
``flow/report_place.tcl`` on 8 threads.

6. Clock Power of Release 1.1
=============================

The sign-off of run 22 puts 44.92 mW of the 91.78 mW workload power at
the typical corner into the clock network, which it counts as every cell
whose output carries a clock. ``scripts/probes/clock_power.py`` splits
that figure by position in the tree. It reads the sign-off's instance
power, its clock group and its typical SPEF, traces the routed database
(``base_eco1``) from ``clk`` and ``pclk``, and sorts each cell as follows.

* A leaf buffer drives at least one register or SRAM clock pin.
* A trunk buffer drives no sink and a net at least 100 um across
  (half-perimeter).
* A shorter net with several loads makes a branching buffer, one with a
  single load a balancing buffer.
* Clock gates and the tree builder's dummy loads are groups of their own.
* A cell below a clock gate is gated, any other cell is free.

A leaf's switching power is shared between its wire and its load pins in
proportion to their capacitance (SPEF for the wire, Liberty for the pins),
which gives the sink clock pins a figure of their own. The probe fails
unless every cell of the sign-off's clock group lies below a clock port
and the groups add up to the sign-off's ``clock_power_mw`` within
0.01 mW.

The following table gives the split of run 22 (typical corner, workload
activity).

===============================  =====  =========  =========  =========
Group                            Cells  Internal   Switching  Total
                                        (mW)       (mW)       (mW)
===============================  =====  =========  =========  =========
Trunk and long branches, free      224       4.50       3.95       8.45
Trunk and long branches, gated     712       2.50       2.63       5.13
Balancing buffers, free            194       3.77       0.80       4.57
Balancing buffers, gated            49       0.33       0.08       0.41
Branching buffers, free             32       0.64       0.19       0.83
Branching buffers, gated           237       0.84       0.43       1.27
Clock gates, free                  173       0.41       0.06       0.47
Clock gates, gated                 108       0.21       0.06       0.27
Dummy loads, free                  158       1.16       0.00       1.16
Dummy loads, gated                 958       0.61       0.00       0.61
Leaf buffers, free                 313       6.05       2.94       8.99
Leaf buffers, gated              2,820       8.36       2.34      10.70
Sink clock pins, free                                   0.77       0.77
Sink clock pins, gated                                  1.29       1.29
Total                            5,978                            44.92
===============================  =====  =========  =========  =========

Of the 15,639 sink clock pins, 14,264 sit behind the 281 clock gates. The
4,680 ``sg13g2_buf_16`` cells carry 43.6 mW. A free-running
``sg13g2_buf_16`` takes about 20 uW of internal power alone, so the 418
trunk and balancing buffers above the gates cost 13.0 mW, more than the
2,820 gated leaves together. The sink clock pins themselves take 2.1 mW.

The probe was seen to fail twice. Its first Liberty reader missed the
SRAM views' pin syntax, and with a copy of the sign-off's report whose
clock figure was set to 40.0 mW it stops on the sum:

.. code-block:: text

    clock_power: FAIL, no Liberty capacitance for ('RM_IHPSG13_2P_256x32_c2_bm_bist', 'B_CLK')
    clock_power: FAIL, the groups add up to 44.916 mW, the sign-off reads 40.000 mW

7. Own Trunk
============

With ``KCA_CLOCK_TRUNK = 1`` the flow builds its own trunk for ``clk``
before the tree builder runs (``flow/clock_trunk.tcl``, sourced as
``PRE_CTS_TCL``). The tree builder then grows only the tap nets, the
nets below the clock gates and ``pclk`` (``-clk_nets``), so it neither
buffers the trunk again nor pads the ungated leaves to the depth of the
gated ones. Everything is found by query on the core, the macros, the
clock ports and the clock gates, so the script serves any floorplan.

7.1 Topology
------------

The clock pin lies at the north-west corner (x = 0, y = 1,211 um). The
trunk runs down the west edge to the middle row of the core (y = 626 um)
and east along it to the core's centre, 3.04 mm in all. From there a
binary tree in x splits four times to 16 columns (offsets 1,230, 615,
307 and 154 um), and each column splits north and south to a tap at a
quarter of the core's height (307 um). Every tap is 5.65 mm of wire from
the pin. The sinks of ``clk`` (registers, clock gates and SRAM clock
pins) join the tap of their column and half, 308 x 614 um each.

Repeaters share each run evenly at no more than ``KCA_TRUNK_SPACING``.
A run that leaves a branching cell starts with half a span, because that
cell drives two runs. A cell that would fall on a macro or its 5 um
margin is moved to the nearer edge in y. The settings are given in the
following table, with the values of trial clk_e, which are the defaults
once the trunk is on.

=====================  ===============  ==================================
Setting                Value            Use
=====================  ===============  ==================================
KCA_CLOCK_TRUNK        1 (default 0)    own trunk on or off
KCA_TRUNK_BUFFER       sg13g2_inv_16    trunk cell
KCA_TAP_BUFFER         sg13g2_buf_16    tap cell (never an inverter)
KCA_TRUNK_SPACING      700              largest span between cells (um)
KCA_TRUNK_COLUMNS      16               columns of taps (power of two)
KCA_ROOT_BUFFER        sg13g2_buf_8     root and tree cell of the builder
KCA_TREE_BUFFERS       sg13g2_buf_8     builder's buffer list
KCA_LEAF_BUFFER        sg13g2_buf_8     builder's leaf cell
KCA_GATE_BUFFER        sg13g2_buf_16    buffer beside each clock gate
KCA_GATE_CLUSTER       100              cluster diameter of gates (um)
=====================  ===============  ==================================

Each path from the pin to a tap passes the same number of cells. With
inverters the count must be even, and the script doubles the entry cell
when it comes out odd (14 inversions in clk_e). The flow clones a clock
inverter once for each load (``repair_clock_inverters``). On the placed
database that added 1,454 cells with inverting taps and 31 with buffer
taps, so the trunk inverters are don't-touch and the taps are buffers.

Each clock gate (``sg13g2_slgcp_1``, drive 1) gets a buffer on its own
site, and the tree builder grows that buffer's net. Without it the gate
drove the builder's first buffer, which sits at the centre of the gated
registers (359 um away and 555 ps of slew for ``u_builder1``'s gate in
trial clk_a). The builder also moves a net's driver to the root of its
tree, which took ``u_linker2``'s gate buffer 950 um from its gate in
trial clk_b (967 ps), so the gate buffers are FIRM while it runs and
PLACED again in ``cts_post.tcl``.

7.2 Rule and Stage Delay
------------------------

The trunk and tap nets carry the rule ``clock_trunk`` (``create_ndr``,
double width and double spacing), which the tree builder's nets do not
get (``-apply_ndr none``). At 0.40 um the kit's 0.103 ohm per square
gives 0.26 ohm/um, taken as 0.30 ohm/um at 125 C. The flow's fitted
capacitance of Metal4 and Metal5 is 0.20 fF/um at the default rule, taken
as 0.22 fF/um for the wider wire.

The stage delays below come from the slow Liberty tables of the cell
driving a span of wire into its own kind, with the wire as an Elmore
load. They are the derivation's figures, not measured ones.

=========  ================  ================  ================  ================
Span (um)  buf_16 delay      buf_16 slew       inv_16 delay      inv_16 slew
=========  ================  ================  ================  ================
400        0.149 ns          61 ps             0.087 ns          67 ps
600        0.181 ns          81 ps             0.120 ns          91 ps
800        0.216 ns          105 ps            0.158 ns          121 ps
1,000      0.255 ns          134 ps            0.204 ns          157 ps
=========  ================  ================  ================  ================

The intrinsic delay of ``sg13g2_buf_16`` (about 0.1 ns) dominates every
span, so an inverter, which is one stage instead of two, is 0.06 ns
faster a span. A span of 700 um keeps the slew near 105 ps at the slow
corner, below the 150 ps limit with margin for the router's detours. With
700 um the path to a tap passes 14 inverters and the tap buffer: the
entry pair, four repeaters on the entry run, the centre cell, two
repeaters and the cell of the first split, one repeater and the cell of
the second, and the cells of the third split and of the column. The
model, which leaves out the short entry pair, gives the tap buffer's
output at 1.50 ns with inverters and 2.32 ns with ``sg13g2_buf_16`` at
slow.

The router put the trunk on Metal2 and Metal3 (12.2 and 16.6 mm of guides
in trial clk_e, 0.5 mm on Metal4). The kit gives Metal2 to Metal5 the same
sheet resistance, so the derivation holds for them too. The router offers
a layer range only for every clock net at once (``set_routing_layers
-clock``), so no range was set for the trunk.

The flow's own estimate times every clock net with its clock wire values
(2.49 ohm/um, 0.145 fF/um) whatever the layer and rule. In trial clk_e it
reads the tap cells' outputs at 1.67 to 1.68 ns at slow and the slew at
the entry repeaters at 148 to 155 ps, so the flow's figures for the trunk
are about 0.18 ns and 50 ps above the model.

7.3 Levels Below the Taps
-------------------------

Below a tap, an ungated register sees the tree builder's root buffer, its
tree and a leaf, 0.23 ns at slow for ``spare_58_flop`` in clk_e. A gated
register sees the leaf that clusters the gates, the gate (0.24 ns for
``u_sequencer``'s), the gate buffer and the gated net's own tree, whose
depth follows the spread of the gated registers. ``u_sequencer``'s gate
clocks registers across 3.3 mm, and its tree of nine levels ends at the
latest register of the design (4.04 ns at slow in clk_e).

The mean insertion of the 15,210 ``clk`` registers in clk_e is 3.11 ns at
slow with the flow's estimate. With the trunk at the model's figure it
would be about 2.93 ns, against the 3.0 ns target. Of the 15,639 sink
clock pins, 14,264 sit behind a gate, so the gated trees set the mean
more than the trunk does.

8. SRAM Clock Pins
==================

Under the setting the SRAM clock pins are not taken off the tree. They
join their tap like the registers, and the tree builder clusters them
with the clock gates (``-macro_clustering_size 8``, diameter 100 um).
The following table compares each SRAM clock pin with the registers that
capture its outputs, in trial clk_e at slow (flow estimate).

===========================  =========  ==========  =================
Pin                          Arrival    Registers   Their arrivals
===========================  =========  ==========  =================
u_cell_bank0 A_CLK           1.892 ns   48          1.970 to 2.248 ns
u_cell_bank1 A_CLK           1.937 ns   48          2.206 to 2.243 ns
u_cell_bank2 A_CLK           1.979 ns   48          2.201 to 2.258 ns
u_cell_bank3 A_CLK           1.989 ns   48          1.982 to 2.249 ns
u_hit_buffer0 B_CLK          1.904 ns   28          2.092 to 2.307 ns
u_hit_buffer1 B_CLK          1.925 ns   28          2.003 to 2.262 ns
u_hit_buffer2 B_CLK          1.974 ns   28          1.991 to 2.247 ns
u_hit_buffer3 B_CLK          1.959 ns   28          2.101 to 2.258 ns
u_hit_buffer4 B_CLK          1.903 ns   28          1.984 to 2.120 ns
u_neighbour_bank0 B_CLK      2.042 ns   32          2.219 to 2.235 ns
u_neighbour_bank1 B_CLK      2.062 ns   32          2.213 to 2.249 ns
u_neighbour_bank2 B_CLK      2.093 ns   32          2.210 to 2.248 ns
===========================  =========  ==========  =================

Every SRAM clocks 0.0 to 0.3 ns ahead of its read registers, because the
registers sit one clock gate deeper. The lead adds to the read path's
setup, which binds at the SRAMs (closure record), and takes from hold on
paths whose data leaves the SRAM after its long clock-to-output time.

9. Trials
=========

Every trial starts from release 1.1's placed database (``3_place.odb`` of
run 22) and runs ``make cts`` with the setting, on 1 to 3 threads. The
trials differ as follows.

=====  ===================================================================
Trial  Setting against the one before
=====  ===================================================================
clk_a  ``sg13g2_buf_16`` trunk every 400 um, builder buffers
       ``sg13g2_buf_8`` and ``sg13g2_buf_16``, dummy loads on
clk_b  600 um, builder buffers ``sg13g2_buf_8`` only, no dummy loads, a
       buffer beside each clock gate, gates clustered to 100 um
clk_c  gate buffers FIRM while the tree is built
clk_d  repeaters spread evenly (700 um), builder root and tree cells
       ``sg13g2_buf_8``
clk_e  ``sg13g2_inv_16`` trunk, gate buffers ``sg13g2_buf_16``
clk_f  leaves whose sinks read over 150 ps get ``sg13g2_buf_16`` after
       the tree (36 leaves), the setting's defaults
=====  ===================================================================

``flow/clock_report.tcl`` measured each database the same way, one corner
a session (``ODB_FILE=... CORNER=slow PROJECT_DIR=. openroad -exit
flow/clock_report.tcl``, with ``ACTIVITY_FILE`` for power at typical). It
uses the flow's placement estimate, ``func.sdc`` and the sign-off's
clock-arrival procedures for register latency (the mean over every
register's active edge, as the port budgets count it). Port registers are
those that an input other than clocks, resets, test and scan pins
reaches, or that reach an output. That gives 296 for ``clk``, where the
sign-off counts 304. Clock power is
``report_power``'s figure for the clock cells at typical, with every
clock pin switching at the activity that the workload run recorded for
its own clock gate output or port (run 22's activity). Release 1.1's
tree (``4_cts.odb`` of run 22) was measured the same way.

The following table gives the figures after the tree. Insertion, spread
and slew are at the slow corner unless marked, and the clock wire is the
sum of the clock nets' half-perimeters. Setup and hold are the flow's
own (both corners, ``flow.sdc``) after the repair in ``cts_post.tcl``.

==============================  ========  =======  =======  =======  =======  =======  =======
Figure                          Rel. 1.1  clk_a    clk_b    clk_c    clk_d    clk_e    clk_f
==============================  ========  =======  =======  =======  =======  =======  =======
Clock buffers                      4,502    4,316    4,576    4,576    4,536    4,537    4,537
Clock buffer area (um2)          204,211  183,755  169,726  169,726  108,646  114,320  115,104
Dummy loads                        1,116    1,088        0        0        0        0        0
Clock wire (mm)                    647.3    634.2    672.7    671.5    668.7    667.8    667.8
Mean insertion, registers (ns)     4.815    4.284    4.154    3.905    3.692    3.113    3.111
Max insertion, registers (ns)      5.118    5.501    5.351    4.820    4.634    4.042    4.031
Registers min to max (ns)          0.621    2.423    2.577    2.046    2.112    2.137    2.126
Mean insertion, port regs (ns)     4.844    3.826    3.683    3.569    3.353    2.779    2.774
Max insertion, port regs (ns)      4.981    4.911    4.746    4.326    4.119    3.563    3.563
Port regs off the mean (ns)        0.176    0.627    0.679    0.438    0.470    0.462    0.460
Worst sink clock-pin slew (ps)     327.4    266.5    339.9    339.9    342.8    342.8    279.4
Sink pins over 150 ps                 61       36       98       98      147      146       42
Worst slew, tree cells (ps)        627.2    569.7    966.7    348.0    309.9    278.9    278.9
Clock nets over 8 loads                0        0        0        0        0        0        0
Spare flops on a leaf (of 252)       252      252      252      252      252      252      252
Spare flops on a full leaf            36        4        0        0        0        0        0
Setup after repair (ns)           +0.005   +0.002   -0.050   +0.005   +0.012   +0.006   +0.005
Hold after repair (ns)            +0.099   +0.098   -0.252   +0.081   +0.098   +0.093   +0.093
Hold buffers                       1,916      464      109    1,223    1,082    1,285    1,289
Mean insertion at typ (ns)         3.422    2.890    2.834    2.689    2.527    2.242    2.241
Clock power at typ (mW)            49.07    41.52    37.75    36.74    28.46    28.78    28.98
==============================  ========  =======  =======  =======  =======  =======  =======

The estimate reads release 1.1's clock at 49.07 mW where its sign-off
reads 44.92 mW, so the trials' figures are scaled by 0.915 for a
sign-off estimate: 26.5 mW for clk_f against the 36 mW target. The saving
comes from the cell sizes and the balancing that is gone. In clk_f the
``sg13g2_buf_8`` leaves and tree cells take 20.4 mW, the clock gates
4.6 mW, the 349 ``sg13g2_buf_16`` (taps, gate buffers and resized
leaves) 2.5 mW and the 45 trunk inverters 1.5 mW.

Trial clk_b's hold miss came from the gate buffers that the tree builder
had moved to its tree roots (``u_linker2``'s gate 950 um from its
buffer): the repair stopped with RSZ-0064 at -0.252 ns on
``u_linker2.tests_held[2]``. Making them FIRM (clk_c) removed it.

10. Global Routing With the Rule
================================

The non-default rule stays on the trunk through global routing.
``grt_setup.tcl`` takes every other rule off as before and, with the
setting, keeps ``clock_trunk`` (``FLW-0973``). The tree builder sets no
rule of its own under the setting, so nothing else is taken off. The
stage log of trial clk_f reads as follows.

.. code-block:: text

    [INFO FLW-0971] Non-default rule taken off 0 clock nets.
    [INFO FLW-0973] Non-default rule kept on 77 trunk nets.

The repair at global routing stopped run 16 with GRT-0183 while the tree
builder's rule was on 869 nets. With the setting and
``SKIP_INCREMENTAL_REPAIR=0`` on the command line, global routing ran its
repair twice with the rule on the trunk: in trial clk_c, and on clk_e's
tree as variant clk_e_rep. GRT-0183 did not return, and every
incremental route finished. The following table gives the repair's
figures from the stage logs.

=========================  =======================  ========================
Step                       clk_c                    clk_e_rep
=========================  =======================  ========================
Trunk nets on the rule     116                      77
repair_design              176 buffers on 144 nets  185 buffers on 146 nets
repair_timing              56 buffers, 78 resized   59 buffers, 106 resized
Hold buffers               14                       1
Setup after repair (flow)  +0.001 ns                -0.187 ns on 6 endpoints
Hold after repair (flow)   +0.100 ns                +0.052 ns
Overflow, GRT-0183         none, none               none, none
Stage time (2 threads)     23.7 min                 26.2 min
=========================  =======================  ========================

Release 1.1's flow routes without that repair, so the following table
compares the global routes as the flow builds them (``5_1_grt.odb`` of
run 22 and of trials clk_e and clk_f), with clk_e_rep beside them. The
figures come from ``flow/clock_report.tcl`` with the global route's
parasitics. The clock wire is the guides' length less one gcell each.

==============================  ========  =============  =============  =============
Figure                          Rel. 1.1  clk_e          clk_f          clk_e_rep
==============================  ========  =============  =============  =============
Clock wire, guides (mm)            755.6          785.0          784.5          785.1
Trunk guides, Metal2/3/4 (mm)         --  12.2/16.6/0.5  12.1/16.6/0.7  12.2/16.6/0.5
Mean insertion, registers (ns)     4.716          3.259          3.256          3.259
Max insertion, registers (ns)      5.114          4.485          4.393          4.485
Mean insertion, port regs (ns)     4.727          2.900          2.892          2.900
Port regs off the mean (ns)        0.184          0.486          0.485          0.486
Same at fast (ns)                  0.139          0.226          0.227          0.226
Same at typ (ns)                   0.137          0.325          0.326             --
Mean insertion at typ (ns)         3.233          2.312          2.310             --
Worst sink clock-pin slew (ps)     445.8          431.3          390.4          431.3
Sink pins over 150 ps                171            354            271            354
Same at typ                          143            177            173             --
Worst slew, tree cells (ps)        792.5          367.1          343.7          367.1
Clock nets over 8 loads                0              0              0              0
Setup at slow, func (ns)          -4.461         -5.264         -4.920         -0.177
Hold at fast, func (ns)           -0.207         -0.301         -0.297         +0.053
Clock power at typ (mW)            50.79          30.50          30.68             --
==============================  ========  =============  =============  =============

The global route's estimate gives Metal2 and Metal3 the platform's
resistance (2.54 and 1.54 ohm/um, against 0.68 on Metal5), so it reads the
trunk, which lies on those layers, slower than the placement estimate did
(clk_e's mean 3.26 against 3.11 ns), while release 1.1's tree reads faster
(4.72 against 4.82 ns). Without repair, setup at slow misses by 4.5 to
5.3 ns in all three builds. In clk_e the worst path is the core reset
synchronizer's recovery path through a chain of ``sg13g2_buf_2`` fanout
buffers to ``u_builder3``, not a clock path, and the repair takes it to
-0.177 ns in clk_e_rep. The
estimate of clock power at global route reads release 1.1 at 50.79 mW, so
clk_f scales to 27.1 mW at sign-off.

11. Against the Targets
=======================

The following table sets trial clk_f, the setting's defaults, against the
targets of release 1.2. Power is scaled to the sign-off by release 1.1's
ratio. Insertion is the flow's estimate, which reads the trunk about
0.18 ns slower than the derivation after the tree.

================================  ==========  ==============  =============
Target                            Limit       After the tree  Global route
================================  ==========  ==============  =============
Clock power at typical            36 mW       26.5 mW         27.1 mW
Mean insertion at slow            3.0 ns      3.11 ns         3.26 ns
Port registers off the mean       0.5 ns      0.460 ns        0.485 ns
Sink clock-pin slew, slow         150 ps      42 pins over    271 pins over
Sink clock-pin slew, typical      150 ps      26 pins over    173 pins over
Clock nets over 8 loads           none        none            none
Spare flops on a leaf, free load  252 of 252  252, 0 full     252, 0 full
================================  ==========  ==============  =============

Power, spread, fanout and the spare flops meet their targets in the
estimate. The mean insertion misses by 0.11 ns in the flow's estimate and
meets it at the derivation's trunk delay (2.93 ns). Sink clock-pin slew
does not meet its target in either estimate.

12. Not Done
============

No trial was routed in detail or signed off, so every figure above is an
estimate. The flow's placement estimate times the trunk with its clock
wire values whatever the layer and rule, and the global route's estimate
times it at the default width with the platform's Metal2 and Metal3
resistance. Insertion, slew, spread and power are to be judged on a
sign-off run with the extracted trunk.

Sink clock-pin slew is the weak figure. In clk_f, 42 sink pins read over
150 ps at slow after the tree, but 271 at slow and 173 at typical on the
global route, against 171 and 143 for release 1.1's tree read the same
way. The leaves are ``sg13g2_buf_8`` and the tree builder leaves some leaf
nets long (1,309 um for ``u_sequencer.read_half[0]``). Release 1.1 met the
limit at sign-off through the ECO round's split of slow clock sinks, which
was not run here. The leaf resizing after the tree judges the placement
estimate only.

The port registers stay within 0.5 ns of the register mean (0.485 ns at
slow on clk_f's global route), with far less margin than release 1.1's
balanced tree (0.184 ns). The gated trees are not balanced against each
other, so registers from the earliest (1.95 ns) to the latest (4.39 ns)
exchange data across that difference. Hold at fast reads -0.297 ns on
clk_f's global route without repair (release 1.1: -0.207 ns), which the
repair at global routing (clk_e_rep, +0.053 ns) or the ECO round must
take.

The SRAM clock pins lead their read registers by up to 0.3 ns and were
not delayed to match them.

``flow/stage_stamps.py`` lists the tree stage's inputs by name and does
not include ``flow/clock_trunk.tcl``, so an edit to it alone does not make
the tree stage stale. The trials were rebuilt under new variant names.
Runs with the setting were made at 1 to 3 threads, so their placement
legalization may differ from an 8-thread run.
