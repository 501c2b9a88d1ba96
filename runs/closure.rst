.. ==========================================================================
.. closure.rst -- outline, readout region, hold, tree and ECO (run 17)
.. ==========================================================================

=====================================
koocanusa-ca Closure Runs
=====================================

1. Outline
==========

Run 16 filled 65.9% of the core that had been sized from synthesis
content. The outline was derived again from that run's routed content
(floorplan record, section 2): the die is now 4,939.68 x 1,251.18 um
(6.18 mm2) and the core 4,919.52 x 1,228.50 um. The macro rows, channels,
pins and spare lattice are placed by query on the core and the macros, so
nothing else was edited for the new size. ``check_floorplan`` accepts
50% to 54% on the routed design and fails run 16's database:

.. code-block:: text

    utilization                          65.9 %  (target 52.0, band 50.0 to 54.0)
    FAIL: utilization 65.9% outside 50.0% to 54.0%
    check_floorplan: FAIL (1)

2. Readout Region
=================

Run 16's worst path ran from ``u_readout.u_neighbour_queue.head[4]``
through the evolution engine's state lookup to ``readout_tdata[48]``
(-4.587 ns). Of the engine's registers, 780 of 2,103 lay above the middle
macro row, and the lookup nets detoured round cell bank 2 on drive-1 gates
(0.2 to 0.3 pF each).

``flow/evolution_region.tcl`` builds a group of every ``u_readout``
register (the evolution engine, both queues and the output registers) and
of the logic that feeds only them, found by tracing each register's fan-in
back to registers, macros and ports and leaving out any cell that also
feeds something outside the readout. That is 9,301 cells (162,478 um2).
The region lies between the neighbour-bank row and the cell-bank row,
centred between neighbour banks 1 and 2, and is as wide as its cells need
at a density of 0.48. It holds only during global placement, because the
legalizer treats a region as a fence and the tree and repair buffers join
no group. Run 17's placement put every readout register below the cell
banks (evolution engine at y = 230 to 529 um against the cell row at
567 um in the first attempt).

Placement needed four attempts, recorded in the following table.

=========  ===================================  ================================
Attempt    Setting                              Outcome
=========  ===================================  ================================
1          even band split, region 937 um,      placement -0.006 ns; first global
           timing-driven placement off          route overflowed on 1,414 edges
                                                round hit buffer 1
(before)   timing-driven placement on           stopped in its first kept
                                                resizing pass (RSZ-2008)
2          lower band 0.41, partial blockages   diverged (GPL-0305)
           in the edge bands, region 0.55
3          lower band 0.43, blockages, region   diverged (GPL-0305)
           0.48
4          lower band 0.43, no band blockages,  converged; global route 127
           region 0.48                          overflowing edges, all in the
                                                edge bands
=========  ===================================  ================================

In attempt 1 the region took the middle of the lower band. Linker 1 spilled
above the cell banks, builder 1 was pushed over its hit buffer into the
north band, and global routing overflowed there. The band above the cell
banks held 931,000 um2 and the band below 720,000 um2, so the cell-bank
row now splits the free height 0.57 to 0.43 (``macro_place.tcl``). The
region's placement diverged whenever partial blockages lay in the edge
bands, and converged without them. The remaining overflow of attempt 4 sat
in the 40 um bands behind the outer macro rows (Metal3 37, Metal5 67
edges), which now keep a smaller routing reserve (``grt_setup.tcl``).

Timing-driven placement stays off: run 17 stopped in its first kept
resizing pass with ``RSZ-2008 buffering pin _156559_/Y: wire step options
empty``, a tool failure in rebuffering.

3. Hold Cells
=============

The run table of run 12 gave 6,148 hold buffers and that of runs 13 and 14
about 920. Counting ``hold*`` instances in the databases gives 6,148,
5,952 and 5,801: the repair's closing message counts only its last pass,
and its buffer counter restarted several times in runs 13 and 14. The
figure of about 920 was therefore never real.

The cause lay in the scan chains. In run 16, 3,346 of the 6,147 hold
buffers drove scan inputs. The chains were stitched by location alone, and
9,270 of 15,359 shift hops joined flops on different clock nets, whose
gated branches of the tree arrive up to a nanosecond apart. The chains now
take the flops of one clock net one after another (``scan_stitch.tcl``),
which leaves 1,155 hops between clock nets on the same placement.

The hold cells of run 16 and run 17 after the tree are compared in the
following table, by the pin that each drives.

=====================  ==========  ==========
Load                   Run 16      Run 17
=====================  ==========  ==========
Scan input (SCD)       3,346       216
Flop data input        1,062       922
Logic                  1,648       1,455
SRAM inputs            508         513
Another hold cell      887         758
Hold cells             6,147       3,615
=====================  ==========  ==========

4. Clock Tree
=============

The plan of the tree is written down in the clock tree record, section 4:
a trunk buffer every 200 um in place of 100 um, leaves and subtree roots
within the fanout limit of 8 (13 roots split after the tree in run 17),
and every spare flop on a leaf in A.

5. Global Routing and Repair
============================

The first global route of run 17 needed four settings, recorded in the
following table. Each was judged at global routing, before any detailed
routing.

=========  ======================================  ===========================
Attempt    Setting                                 Overflowing edges
=========  ======================================  ===========================
1          flow reserves, Metal5 0.10              127 (edge bands, hit
                                                   buffer 1 and 3 corners)
2          Metal3 0.20 and Metal5 0.0 in the edge  1,392 (the router reported
           bands only (region adjustment)          eight times Metal5's
                                                   resources)
3          Metal3 0.40, Metal5 0.05 everywhere     2
4          Metal3 0.35, Metal4 0.10, Metal5 0.0    1 (Metal3, 27 wires for 26
                                                   tracks, north-west corner
                                                   of hit buffer 1)
=========  ======================================  ===========================

The last edge lies where hit buffer 1's write data comes round the
macro's corner from the north band, in which the placer left ingress 1's
registers. The route is accepted with that edge (``-allow_congestion``),
and the flow's own incremental updates accept it too (``grt_setup.tcl``
wraps ``global_route``), because the stock stage's power-recovery update
stopped on it (GRT-0116). The antenna repair at global routing stopped on
the same edge after two rounds of diodes (GRT-0232), so antennas are
repaired after detailed routing, as in run 16. The repair on global routes
moved to the ECO stage (section 6): with the router's incremental mode
unable to finish on an overflowing edge, the stage could not run it.

The tree builder's non-default rule is taken off the 688 clock nets before
global routing. GRT-0183 (a heap underflow inside the router's incremental
maze routing) stopped run 16's repair with the rule in place. In the ECO
trial on run 16's database, whose clock nets still had the rule, the same
repair and incremental routing ran to the end, so the rule is not proved to
be the cause. It is taken off on the evidence that the tool's failure was
met with it before.

6. ECO Stage
============

``make eco`` reads the routed database, gives every net a global route, and
repairs electrical limits, setup and hold on those routes with the fitted
wire values. After each repair the unchanged cells are locked while the new
and resized ones are legalized, and the router follows. Every net on a
changed cell loses its detailed wires, the router lays them again, antenna
violations are repaired, fillers go back in, and the flow's final report
and GDS are made for the variant ``base_eco``. Buffer removal is left out
of the setup repair, because it merged a net that the router did not hold
(``GRT-0013``) in the first trial. On run 16's routed database (4 threads)
the stage ran to a filled database in about 85 minutes, as shown in the
following table (global-route estimate, slow corner, flow constraints).

====================  ==========  ==========
Figure                Before      After
====================  ==========  ==========
Setup WNS             -3.881 ns   -1.761 ns
Setup TNS             -749.9 ns   -187.1 ns
Hold WNS              -0.541 ns   +0.048 ns
Nets routed again     --          3,485
Router violations     --          0
Antenna violations    --          0
====================  ==========  ==========

7. Detailed Routing
===================

Detailed routing of run 17 (8 threads) came to 0 violations in 33 minutes
and then stopped in its antenna repair on a spare cluster's tie net:

.. code-block:: text

    [INFO GRT-0012] Found 239 antenna violations.
    [ERROR ODB-0373] Attempt to connect iterm to dont_touch net spare_179_low1

The tie nets carry a don't-touch mark against logic repair. They now lose
it for the routing stage and get it back after (``route_spares.tcl``), and
the ECO stage does the same round its antenna repair. The stage was run
again from global routing's result and took 1 h 28 min: 0 violations after
the first pass, then five antenna rounds (17, 3, 1 and fewer net
violations), each routed again to 0 violations, with one antenna net left
at the end. On the routed database ``check_floorplan`` passes:

.. code-block:: text

    utilization                          50.9 %  (target 52.0, band 50.0 to 54.0)
    spares                       252 flops, 3024 gates, 2.94% of 111529 instances
    check_floorplan: PASS

The readout's lookup nets, from the neighbour queue head through the logic
to the registers it feeds, are compared in the following table.

==========  ========  ===========  ===========
Run         Nets      Routed (mm)  Longest (um)
==========  ========  ===========  ===========
16          4,137     340.3        2,095
17          4,045     247.8        1,045
==========  ========  ===========  ===========

8. Not Done
===========

Run 17's final database, its ECO stage and its sign-off run had not
finished when this record was written, so it has no sign-off verdict and no
routed timing. The B stepping's metal-only ECO was
tried on run 16's database only, and its run record is not written yet.
Timing-driven placement stays off because of a tool failure (RSZ-2008).
The one overflowing global-route edge at hit buffer 1's north-west corner
is not removed at its cause (ingress 1's registers in the north band); a
placement change there was not tried.
