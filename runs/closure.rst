.. ==========================================================================
.. closure.rst -- closure runs 17 to 19 and their ECO rounds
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

Run 17's routed database went through the same stage (8 threads, 1 h 48
min, ``flow/eco_timing.tcl`` as at commit 8671c32). Global routing the
routed design again gave -20.213 ns of setup, because of the detoured nets
of section 8. The stage's figures are in the following table (global-route
estimate, slow corner, flow constraints).

====================  ==========  ==========
Figure                Before      After
====================  ==========  ==========
Setup WNS             -20.213 ns  -1.319 ns
Setup TNS             -570.7 ns   -149.0 ns
Hold WNS              -1.314 ns   -0.218 ns
Buffers added         --          714 (443 electrical, 243 setup, 28 hold)
Nets routed again     --          3,413
Router violations     --          0
Antenna violations    --          1 net (hit3_tdata[3], ratio 231.7 against 200)
====================  ==========  ==========

The sign-off command's timing group on that database (``--only timing``,
not a sign-off run) read setup -0.650 ns at the slow corner (167
endpoints, TNS -61.8 ns) and hold +0.007 ns; 4 SRAM data inputs of hit
buffer 3 over their slew limit (1.015 ns against 0.595 ns) and one read
register over 300 fF (320.5 fF); the port registers' clock 1.891 ns from
their mean (ingress 3, in the north band) and 81 clock pins over 150 ps of
slew (629 ps at a spare flop); and no parasitics on 26 split clock nets,
whose names equal their buffers' and stop the netlist readers (now named
apart, ``cts_post.tcl``).

A second round on that database's extracted parasitics
(``flow/eco_spef.tcl``) read -0.776 ns of setup and -0.042 ns of hold
before its repair and -0.530 ns and +0.050 ns after it (extracted
parasitics on the unchanged nets), with 338 nets to route again. Its
detailed routing stopped in the third pass with ``DRT-0206
checkConnectivity error`` on 8 nets, a router failure; it was not run
again, because run 18 (section 10) removes the cause of the detours. The
flow now has this round only, on the final database (``make eco``).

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

8. Channel Blockages
====================

Run 17's ECO stage began at -20.2 ns of setup on global-route estimates,
with slews up to 10 ns at builder 1's window logic. The routed database
(``scripts/probes/route_detours.py`` on ``5_route.odb``) shows why:

.. code-block:: text

    nets 98716 routed 7258.6 mm half-perimeter 5960.3 mm
    detoured (over 3x half-perimeter + 200 um): 167 nets, 233.4 mm over their spans
      tile x 1750 y 1000: 63
      4440 um for 297 um  _011577_ at (1991, 1215)

Those nets lie in the north band, between the top of row 1 (y = 1199.15
um) and the core's edge, over the channel between hit buffers 1 and 2 and
the corners of both. The band's 40 um carry too few east-west tracks, so
the routers took the nets round the hit buffers.

The cells came there in detailed placement.
``scripts/probes/channel_fill.py`` gives the share of each box that cells
fill (fillers left out), before and after detailed placement of run 17:

.. code-block:: text

                                3_4_place_resized   3_place
    channel y=1062 x=1884       33.1%               0.0%
    channel y=514 x=2300        29.4%               0.0%
    channel y=53 x=1884         20.7%               0.0%
    band over gap x=1884        55.1%               88.7%
    band over macro x=1181       9.4%               15.5%

Every one of the nine macro channels was empty after detailed placement.
The partial blockages that hold the channels at half density for global
placement are taken as full blockages by the detailed placer, so it moved
every cell out of them: builder 1's logic from the channel between hit
buffers 1 and 2 into the band above it and over the hit buffers, linker 1
out of the gap between cell banks 1 and 2 (the spill over the cell banks
noted in section 2), and ingress 1's registers into the north band
(section 5's overflowing edge). The blockages are now removed once global
placement ends (``place_global_post.tcl``), and ``check_floorplan`` wants
them on the floorplan and gone once cells are placed; it fails run 17's
placed database on that item:

.. code-block:: text

    keep-outs                    0 rows inside halos, 9 blockages at 50% for 9 channels
    FAIL: 9 channel blockages left on placed cells

9. Placement Attempts (Run 18)
==============================

Each attempt below was judged at placement or after the tree, on the same
synthesis as run 17, and the first three treated the symptom (the north
band) before the cause was found.

=========  ===================================  ===================================
Attempt    Setting                              Outcome
=========  ===================================  ===================================
1          rows of the north band cut over the  global placement ignored the
           hit buffers                          missing rows; detailed placement
                                                moved cells up to 435 um, and
                                                setup after the tree was -7.3 ns
                                                (builder paths of 11 ns); stopped
2          hard placement blockage over the     GPL-0301 in the readout region
           same boxes                           (the blockage counted as 306,374
                                                um2 of fixed area inside the
                                                region's 338,495 um2)
3          row 1 at the core's north edge       placement TNS -0.04 ns, after the
                                                tree -0.777 ns; the spare grid
                                                could not reach the edge over the
                                                hit buffers within 150 um and made
                                                14,418 spare cells (4,536 in run
                                                17), 45.6% at global placement;
                                                reverted
(retry)    timing-driven placement on           stopped again with RSZ-2008 at
                                                ``_156559_/Y`` (tool)
4          channel blockages removed after      placement TNS -0.01 ns (run 17
           global placement                     -0.19 ns); largest move in
                                                detailed placement 81.9 um (169.4
                                                um), in its last pass 4.3 um (30.5
                                                um); channels 6% to 34% full, band
                                                over the channel between hit
                                                buffers 1 and 2 53.6% (88.7%)
=========  ===================================  ===================================

Run 18 (attempt 4) went on to the tree and global routing; its figures are
in section 10.

10. Run 18
===========

Run 18 is attempt 4 of section 9 (commit 3382bc3), from the floorplan on,
with the same synthesis as run 17. The stages compare with run 17 as
follows (flow figures, slow corner, flow constraints).

==============================  ==============  ==============
Stage figure                    Run 17          Run 18
==============================  ==============  ==============
Placement TNS                   -0.19 ns        -0.01 ns
Setup WNS after the tree        -0.657 ns       +0.005 ns
Setup TNS after the tree        -4.649 ns       0.000 ns
Hold WNS after the tree         +0.065 ns       +0.099 ns
Hold buffers, tree stage        1,878           1,916
Global route, overflow          1 edge          0
Global route, run time          8 min 42 s      4 min 20 s
Detailed routing, run time      1 h 28 min      50 min 32 s
Antenna rounds after routing    5 (1 net left)  1 (0 left)
Routed length of signal nets    7,258.6 mm      6,749.8 mm
Detoured nets (section 8)       167, 233.4 mm   35, 23.4 mm
Lookup nets, routed             247.8 mm        247.9 mm
Hold cells                      3,615           3,690
Utilization, routed             50.9%           50.9%
==============================  ==============  ==============

The routed length, detours, lookup nets and hold cells are from the probe
scripts in ``scripts/probes`` on each run's ``5_route.odb`` (run 17's hold
cells on ``4_cts.odb``, run 18's on both, which agree); utilization is
``check_floorplan`` on ``5_route.odb``, which passes for run 18.

The sign-off command's timing group on run 18's final database before the
ECO round (``--only timing``, not a sign-off run) read setup -4.057 ns at
the slow corner on 36 endpoints (TNS -25.6 ns), all in linker 2 (worst
``u_linker2.pick_curv_high[3]`` to ``u_linker2.g_lane[1].link_q``, through
drive-1 gates on 150 to 200 fF), and hold -0.033 / -0.040 / -0.073 ns at
slow / typical / fast on 3 / 2 / 10 endpoints. The ECO round then read
-4.176 ns of setup and -0.114 ns of hold on the extracted parasitics before
its repair, and +0.043 ns and +0.050 ns after it (extracted parasitics on
the unchanged nets), with 615 nets to route again.

Its detailed routing stopped in the fourth pass with DRT-0206
(checkConnectivity, 20 nets named), as run 17's second round had. The
routing was then run again with those nets' wires destroyed
(``kca_detailed_route`` in ``flow/eco_common.tcl``); it ended with 5
violations left (two shorts and three spacing markers, at the south-east
corner of cell bank 1) and two antenna rounds to 0 antenna violations. The
sign-off run on that database (``make signoff-a``, stopped by hand after
the timing, routing and LVS checks, because the database is not usable)
read setup -1.638 ns on 3 endpoints (linker 2), hold met at every corner,
85 slew pins at slow (SRAM data inputs of cell bank 2 at 1.73 ns against
0.595 ns) and the same clock-pin slew (260 ps on 43 pins), but 54 open nets
(``routing`` and ``lvs`` fail, and ``parasitics`` on the same nets). The
retry leaves nets open that the first attempt had broken, so it does not
mend DRT-0206; the cause of DRT-0206 in the ECO rounds is not found. Reading
the database from before the final report (``6_1_fill.odb`` in place of
``6_final.odb``) did not change it. Run 18's final database before the ECO
round is therefore the best routed database, and the one signed off and
recorded.

11. Linker Placement (Run 19)
=============================

The setup misses of run 18 are all in linker 2's window loop. Its cells
lie on both sides of cell bank 3, north and south of the macro's body, so
each net of the loop that crosses the row goes round the macro. On run 18's
final database the worst path crosses it four times on drive-1 gates:

.. code-block:: text

    _242532_ (3827, 646) -> _242534_ (3835, 488)    routed  799 um
    _242534_ -> _242536_ (3815, 654)                routed  891 um
    _242690_ (3839, 696) -> _242692_ (3846, 261)    routed 1048 um
    cell bank 3: x 3577 to 4173, y 514 to 633

The evolution region caused it. The global placer keeps every other cell
out of a region, and it counts the blocked share of every partial channel
blockage in the core as fixed area inside each region (GPL-0017, 160,186
um2 in run 18 against 156,935 um2 of blockage at 50%). The region was
therefore sized at 48% of its own cells, 1,111 um wide (x 2383 to 3494),
and it covered the band under the gaps between cell banks 1, 2 and 3 where
linkers 1 and 2 belong. The following table gives the linkers' registers
north of the cell-bank row, in the row's gaps and south of it
(``scripts/probes/unit_rows.py`` on each ``3_3_place_gp.odb``).

=====================  =================  =================  =================
Global placement       Linker 0           Linker 1           Linker 2
=====================  =================  =================  =================
Run 18                 0 / 24 / 1512      533 / 69 / 934     352 / 59 / 1125
Lower half, 85%        0 / 24 / 1512      810 / 122 / 604    398 / 104 / 1034
Lower 60%, 85%         0 / 35 / 1501      907 / 173 / 456    526 / 116 / 894
No blockages, 60%      59 / 223 / 1254    429 / 191 / 916    314 / 116 / 1106
No blockages, 70%      43 / 231 / 1262    409 / 192 / 935    226 / 167 / 1143
No blockages, 80%      39 / 176 / 1321    358 / 208 / 970    107 / 182 / 1247
=====================  =================  =================  =================

A region in the band's lower part (its share of the band's height and
its density in the placer's terms given in the table) pushed more of
linkers 1 and 2 north. Without channel blockages the region keeps its real
size, and at 80% linker 2 stayed at its gap, in the gap itself and south
of it. The rows other than run 18 are trial settings at global placement
only, not committed. Run 19 took the last one from the floorplan on
(commit 838ba81, in a clean clone with 8 threads). Placement met setup
(WNS 0.00 ns), but after the tree setup was -0.613 ns and global routing
ended after 30 extra iterations (36 min) with 19,781 overflows, nearly all
inside the evolution region:

.. code-block:: text

    Metal2   48.79%   3299
    Metal3   45.41%   3507
    Metal4   23.55%   7789
    Metal5   25.75%   5186
    overflow by 250 um tile, x 2250 to 3500, y 0 to 750: 19,295 of 19,781

The evolution engine's lookup needs about half density to route, which is
what run 18's region gave it. Run 19 was stopped before detailed routing
and the change was reverted. The band between the cell-bank and
neighbour-bank rows cannot hold the evolution engine at that density and
the three linkers at their gaps. A fence of its own for each linker across
its gap, which the placer allows once the channel blockages are gone, was
tried next as a trial setting (4 threads, not committed): no channel
blockages, run 18's readout region at its real 48%, and a fence for each of
linkers 1 and 2 made of its gap and a box 250 um high north of the row
(878 um wide, 55% of the linker's own cells). At global placement linkers
1 and 2 kept 32 and 17 registers south of the row (run 18: 934 and 1125),
but builders 2 and 3 moved east (centroids x 3401 and 4334 um). Global
routing ended with 76 overflows (31 extra iterations, 21 minutes). After
the tree setup was -4.454 ns and hold -0.126 ns, after a hold repair that
added 2% of area, and on the global routes the worst path read -33.3 ns at
``u_linker1.candidate_tally[7]``, so some net of linker 1 runs far out of
its fence. That path was not analysed, and the trial was not routed. A
readout region away from the linkers' gaps has not been tried.

Linker 1's clock leaves share the cause: in run 18 some leaf buffers stand
south of cell bank 1 and their registers north of it (1,495 um of routed
leaf), which gives the clock-pin slew of 265 ps at typical. The ECO rounds
of section 12 split those leaves.

12. ECO Rounds on Run 18
========================

The ECO round of section 10 routed only the nets that its repair had
changed, and stopped twice with DRT-0206. A round now destroys the detailed
wires of every signal and clock net after its repair and routes the whole
design again on the global routes that it holds. On run 18's final database
that routing reached 0 violations in its fourth pass and 0 antenna
violations after the antenna rounds, and it has not stopped since.

Two trial rounds on run 18 showed three faults of the round, as summarized
in the following table (sign-off extraction, slow corner, flow
constraints). Each fault is now mended.

=======================  ===============  ===============  ===============
Figure                   Run 18 final     Trial round 1    Trial round 2
=======================  ===============  ===============  ===============
Setup WNS                -4.176 ns        -2.458 ns        -1.899 ns
Setup TNS                -31.36 ns        -4.850 ns        -2.307 ns
Hold WNS                 -0.114 ns        -0.029 ns        +0.014 ns
Nets touched by repair   --               615              107
Router violations        --               0                0
Unrouted nets            0                not checked      8
Clock-pin slew, typical  265 ps           not checked      238.6 ps
=======================  ===============  ===============  ===============

* The repairs ran outside an incremental global route, so the router took
  only the nets on cells that legalization moved. Eight new hold and
  rebuffer nets of the second round got no route and stayed open
  (``parasitics`` failed on them). Each repair step now runs inside
  ``global_route -start_incremental`` and ``-end_incremental``
  (``kca_repair_step``), and the round stops if ``design_is_routed`` finds
  an unrouted net after detailed routing, as it does on that database.
* Hold repair puts delay cells in front of the SRAM inputs, and their
  output ramp stayed over the SRAM pins' limit (1.80 ns at slow on cell bank
  2's A_DIN[20] against 0.595 ns), which ``repair_design`` did not mend.
  Such pins now get a buffer at the pin.
* Linker 1's clock leaves ran round cell bank 1 (section 11). The round
  now splits every clock leaf whose sinks lie over 300 um from its buffer,
  with a buffer of the tree's type at the far sinks.

The repair estimates the nets that it changes by placement. A trial with
global-route estimates stopped in ``repair_design`` with RSZ-0074
(``found route to 1 pins, expected 2`` on net ``_126854_``), as run 17's
first round had, so placement estimates stay. They take a net straight
across a macro while the router takes it round, which is why linker 2's
loop improves by round and not at once. A round takes about 75 minutes at
8 threads, and the second trial round gained 0.56 ns, so ``make eco`` runs
one round (``ECO_ROUNDS``) until linker 2's placement is mended.

The round with those changes ran on run 18's final database (commit
dd76008, 8 threads, 72 minutes), as given in the following table (flow
figures, extracted parasitics on unchanged nets).

=================================  ==============
Step                               Result
=================================  ==============
Clock leaves split                 66
Buffers from repair_design         127 in 231 nets
Macro inputs buffered              44
Setup repair                       5 buffers, 51 cells resized
Hold repair                        27 buffers
Setup / hold after repair          +0.043 / +0.050 ns
Nets touched                       895
Detailed routing                   0 violations
Antenna rounds                     50, 3, 1, then 0 nets
=================================  ==============

Its sign-off is in section 13.

13. Sign-off after the ECO Round
================================

The round's database (variant ``base_eco1``) was signed off with the A part
of ``make signoff`` (``make signoff-a``: ``signoff run
signoff/koocanusa_ca.toml -D variant=base_eco1 --record``, the own checks
and the views), in the clone of run 18 where the round had run. It gave:

.. code-block:: text

    SIGNOFF OPEN koocanusa_ca (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

The figures compare with run 18's final database as follows (sign-off
command).

==============================  ====================  ====================
Figure                          Run 18 final          After the ECO round
==============================  ====================  ====================
Setup, slow (func)              -4.057 ns, 36         -1.952 ns, 6
                                endpoints             endpoints
Setup TNS                       -25.6 ns              -2.693 ns
Hold (slow / typical / fast)    -0.033 / -0.040 /     +0.161 / +0.101 /
                                -0.073 ns             +0.008 ns
Slew pins over (slow)           151                   39
Slew pins over (typ / fast)     69 / 43               0 / 0
Capacitance pins over           6                     0
Clock-pin slew, typical         265 ps, 43 pins       224 ps, 13 pins
Static drop (VDD / VSS)         0.089% / 0.129%       0.090% / 0.133%
Power, workload                 90.93 mW              91.42 mW
Utilization (own check)         50.9%                 51.1%
==============================  ====================  ====================

The setup misses are linker 2's lanes 1 and 0 (-1.952 and -0.338 ns),
linker 1's lane 2 (-0.178 ns) and builder 1's window registers (-0.124 and
-0.055 ns). The worst still runs round cell bank 3 on the nets of
section 11. The slew misses are the same loop's gate outputs (worst
``u_linker1.g_lane[3].pick_middle0`` at 3.491 ns against 2.507 ns). The
worst clock pin is now a spare flop's (``spare_116_flop``, 224 ps). The
tree hung it on a trunk net (``clknet_6_24_0_clk_regs``, 1,425 um, 404 um
from its buffer, with five leaf buffers on the same net), which the split
leaves alone because it takes only leaves. The other 12 pins were not
looked at. Every
other check passes, the own checks included (utilization 51.1%, spares,
provisions, TopMetal2, four-state reset and the scan shift of all eight
chains).

14. Clock Pins after the ECO Round
==================================

The 13 clock pins over 150 ps at typical after run 18's ECO round were
listed on its final database (variant ``base_eco1``) with the sign-off
extraction at typical, and again at slow (OpenSTA, 2 threads, scratch
sessions). They fall into two kinds:

* Three spare flops hung on trunk nets of the register tree
  (``spare_116_flop`` at (815, 804) um on ``clknet_6_24_0_clk_regs``,
  whose buffer stands at (790, 1208) um and drives five leaf buffers;
  ``spare_40_flop`` and ``spare_101_flop`` likewise), 178 to 229 ps.
* Leaves of linker 1's slot registers (nine pins) and one of builder 1,
  whose buffer stands south of cell bank 1 and whose registers lie north of
  it (buffer at (2087, 505) um, sinks at (1969, 648) um), so that the wire
  runs round the macro, 157 to 220 ps.

The ECO round's distance rule (section 12) takes neither: a trunk net is no
leaf, and those leaves span under 300 um. The same pins read 188 to 276 ps
at slow, about 1.2 times their typical figure. The round now buffers every
clock sink whose slew at slow is over 0.150 ns, which keeps some 25 ps
under the typical limit: one buffer of the driver's type for each net, at
the slow sinks' centroid (``kca_split_slow_clock_sinks`` in
``flow/eco_common.tcl``, after the distance rule).

A second trial round with that step ran on the first round's database
(variant ``base_eco2``, commit 0ec00b2's ECO scripts in the clone of run
18, 6 threads). It buffered 22 clock nets, touched 301 nets, and routed
with 0 violations and 0 antenna violations. Its sign-off run (``signoff
run -D variant=base_eco2``, not recorded) gave the following figures.

==============================  ====================  ====================
Figure                          After round 1         After round 2
==============================  ====================  ====================
Clock-pin slew, typical         224 ps, 13 pins       126 ps, 0 pins
Setup, slow (func)              -1.952 ns, 6          -2.029 ns, 2
                                endpoints             endpoints
Setup TNS                       -2.693 ns             -2.353 ns
Hold (slow / typical / fast)    +0.161 / +0.101 /     +0.176 / +0.107 /
                                +0.008 ns             +0.012 ns
Slew pins over (slow)           39                    37
Power, workload                 91.42 mW              91.79 mW
==============================  ====================  ====================

Every clock check passed (its only failure was the clock row of
signoff/pending, which that clone still held). The setup misses are both
linker 2's lane 1 (``pick_curv[3]`` to ``link_q``), round cell bank 3 as
before, so a second round does not close setup while linker 2 straddles
the macro. ``ECO_ROUNDS`` stays at 1.

15. Linker Fences
=================

The linker-fence trial of section 11 (fences at 55%, north box 250 um
high) was read after the tree (``4_1_cts.odb``, placement estimates,
propagated clocks). Its -4.454 ns path runs from
``u_linker1.u_outer_stream.head[3]`` to ``u_linker1.slot_stale[11]``
through 31 ``rebuffer`` cells in a row, each on 30 to 40 fF of wire. The
trial's database held 388 ``rebuffer`` cells, 186 of them driving another
(run 18: 61 and 12). The tree step's own log shows how: the repair after
the tree reached -0.193 ns and its legalization moved cells up to 104 um
(-1.327 ns), and the second repair reached -0.153 ns and its legalization
moved cells up to 135 um (-4.454 ns), which strung the repair's new chain
apart. Run 18's same step moved cells up to 97 um and then 11 um, and
ended at +0.005 ns. The fences at 55% left too little room round the
linkers for the tree's and the repair's cells. The -33.3 ns read on the
global routes was not read again.

A second fence trial (4 and 6 threads, in a copy of the trial, not
committed) took the fences to 45% and the north box to 300 um (929 um
wide), with run 18's readout region and no channel blockages, and went on
to routing and the ECO round of commit 0ec00b2. The round was stopped in
its detailed routing when the machine's memory ran short beside the release
run (runs/release.rst), started again once the release run's A sign-off
had ended, and had not finished its detailed routing when this record was
written, so the trial has no sign-off run. The
linkers' registers by side of the cell-bank row (north / gaps / south,
``scripts/probes/unit_rows.py`` on ``3_place.odb``) and the stage figures
compare with run 18 as follows (flow figures, slow corner).

==============================  ==================  ==================
Figure                          Run 18              Fences at 45%
==============================  ==================  ==================
Linker 1 registers              531 / 70 / 935      1275 / 211 / 50
Linker 2 registers              351 / 60 / 1125     1360 / 133 / 43
Builder 2, 3 centroids (x)      3164, 4058 um       3535, 4415 um
Placement WNS / TNS             -0.01 ns (TNS)      -0.08 / -0.15 ns
Setup after the tree            +0.005 ns           -0.668 ns
Hold after the tree             +0.099 ns           -0.087 ns
Global route overflow           0                   0
Global route wirelength         9.62 m              10.08 m
Detailed routing                50 min, 0           72 min (6 threads),
                                violations          0 violations
ECO round, setup before repair  -4.176 ns           -3.560 ns
(extracted)                     (TNS -31.4 ns)      (TNS -113.8 ns)
ECO round, setup after repair   +0.043 ns           -0.513 ns
(unchanged nets extracted)
==============================  ==================  ==================

The fences keep linkers 1 and 2 north of the row and in their gaps, which
was their aim, but they push builders 2 and 3 east. After the tree the
worst path was the sequencer's clock-gate enable
(``u_sequencer.u_clock_gate.u_cell/GATE``), and before the ECO round's
repair the slew misses are builder and hit-buffer nets (SRAM data inputs
of hit buffers 2 to 4 at up to 1.91 ns against 0.60 ns), with three times
run 18's total negative slack. After its repair the round read -0.513 ns
(TNS -1.42 ns) against run 18's +0.043 ns, with slew misses left at
builders 1 and 2 and linker 2 (worst ``u_builder1.cell_wr_data[38]`` at
3.27 ns against 2.51 ns). The fences are therefore not taken into the
flow: they keep linker 2 on one side of the row, but the round's setup
before and after its repair is worse than run 18's, with the slew misses
moved to the builders and the hit buffers' inputs (the worst paths before
the repair were not read). The placement cause of section 11 stays open.

A third setting was taken to global routing (4 threads, not committed):
run 18's readout region moved west so that its east edge lies 10 um west
of the gap between cell banks 2 and 3 (x 2115 to 3226 um), linker 1's fence
as in the second trial (gap and a north box), and linker 2's fence made of
its gap and a box south of the row, east of the readout region (x 3236 to
4151 um, 45%). At global placement (``unit_rows.py`` on
``3_3_place_gp.odb``) every unit kept to one side of the row, and the
builders came back to run 18's places:

==============================  ==================  ==================
Figure                          Run 18              Readout west
==============================  ==================  ==================
Linker 1 registers              533 / 69 / 934      1292 / 219 / 25
Linker 2 registers              352 / 59 / 1125     29 / 331 / 1176
Builder 2, 3 centroids (x)      3164, 4058 um       3217, 4106 um
Control registers               902 / 21 / 28       937 / 14 / 0
Placement WNS / TNS             -0.01 ns (TNS)      -0.12 / -0.15 ns
Setup after the tree            +0.005 ns           -0.274 ns (one
                                                    endpoint, linker 2)
Hold after the tree             +0.099 ns           +0.098 ns
Global route overflow           0                   0
Global route wirelength         9.62 m              9.73 m
==============================  ==================  ==================

Both databases after global routing were then timed on global-route
parasitics in a scratch session (the flow's layer adjustments, slow
corner, flow constraints, register endpoints). Run 18 read -4.929 ns, all
four of linker 2's ``link_q`` lanes from -4.929 to -2.656 ns, then builder
3's drop counter at -1.424 ns. The third setting read -2.845 ns at linker
2's lane 3, linker 1's inner stream at -2.610 ns and builder 0's scale
registers at -1.611 ns: the worst linker 2 path is 2.1 ns better, and other
paths of linker 1 and builder 0 appear. Its total over all endpoints, the
ports included, was -261.6 ns against run 18's -234.0 ns. The setting was
not routed in this session, and it is the next placement to take to
routing and an ECO round.

Linker 1's new path was read on the same global routes: it starts at
linker 0's outer stream (``u_linker0.u_outer_stream.req``, linker 0 lies
south of the row) and ends at linker 1's inner stream
(``u_linker1.u_inner_stream.in_flight[1]``, now north of it), through
drive-1 gates on 0.19 to 0.22 pF (a nor2 at 1.98 ns, an o21ai at 2.77 ns).
The two streams meet at the port of cell bank 1, which both read (in
``rtl/koocanusa_ca.sv``, ``cb_link_req[1]`` joins linker 1's inner request
and linker 0's outer request), so a
fence that puts linker 1 on the other side of the row from linker 0 moves
the detour from linker 2 to that handshake. Keeping linker 1 south with
linker 0 leaves too little of the band for the readout region (the band
between the two gaps is 586 um wide, and the region needs 1,111 um at
48%); that trade is not settled.

The setting is now in the flow behind a switch that is off
(``KCA_LINKER_FENCES`` in ``flow/config.mk``, ``flow/linker_regions.tcl``),
and ``check_floorplan`` wants no channel blockage on the floorplan when it
is on (it fails the third setting's floorplan with the switch off: ``0
blockages at 50% for 9 channels, 9 wanted``). With the switch on, global
placement (4 threads) gave linker 1 1182 / 312 / 42 and linker 2 21 / 202
/ 1313 registers, builders 2 and 3 at x 3211 and 4116 um: close to the
trial's scripts, not equal to them.

17. Weak Drivers on Long Routed Nets
====================================

The ECO round's repairs choose their buffers on a Steiner tree of each
net's pins, which runs straight across a macro, while the routed net goes
round it. On release 1.0's ECO database (sign-off extraction at slow, flow
constraints, OpenSTA in a scratch session) the worst slew pin was a
``sg13g2_nand4_1`` at (2140, 677) um that drove linker 1's
``g_lane[3].pick_middle0`` register 196 um south of it, across cell bank
1, on 0.197 pF of extracted wire (3.49 ns); repair_design had found it
among its 146 slew violations and left it, because its tree gave the net
about 40 um of wire. Linker 2's worst path (-2.051 ns in that session)
spent 4.7 ns in two drive-1 gates, a ``sg13g2_a22oi_1`` on 0.177 pF and a
``sg13g2_o21ai_1`` on 0.159 pF, both round cell bank 3. Setup repair could
not size those cells up (the kit has no stronger nand4, a22oi or o21ai)
and its rebuffering saw the same short trees.

The round now reads such drivers on the extracted parasitics before any
of its steps (``kca_weak_drivers`` and ``kca_buffer_weak_drivers`` in
``flow/eco_common.tcl``): every driver pin whose slew at slow is over a
limit, and every driver on the worst path of an endpoint that misses setup
whose slew is over 0.8 ns, output ports left out. Each drives its net's
loads through a ``sg13g2_buf_4`` placed at its output (``sg13g2_buf_8``
over 2 ns), or, if it is a ``sg13g2_buf_1`` or ``_2``, is sized to
``sg13g2_buf_4``; clock nets, strong buffers, spare cells and nets to
ports are left alone. In the scratch session the step took the register
endpoints from -2.051 to -0.089 ns (new nets on placement estimates) and
left no slew pin over its limit.

Three trial rounds ran on release 1.0's routed database (variant ``base``,
equal to run 18's), each in a clone of the project with the scripts of the
commit named, and the first two were signed off (``signoff run -D
variant=...``, not recorded). The first (variant ``base_eco1``, 6 threads)
had the step after repair_design with a limit of 1.5 ns. It changed 190
drivers (181 buffers, 9 sized), and its sign-off run gave setup -0.093 ns
on 7 endpoints of the sequencer, slew misses on 6 SRAM data inputs of hit
buffer 2 and neighbour bank 2 (1.459 ns against 0.595 ns), and 7 clock
pins of linker 1's slot registers at 238 ps at typical. Two faults of the
round showed there, both from the incremental global route that each
repair step runs: a net that it reroutes gets placement estimates, which
hid six slow SRAM inputs from the macro-input step (38 buffered where a
4-thread session of the same steps buffered 44) and hid linker 1's slot
leaves round cell bank 1 (0.18 to 0.21 ns at slow) from the slow-sink step,
which ran after the leaf split. Commit 03e94db reads the weak drivers and
the slow SRAM inputs before any step, and commit fd513d2 splits the slow
clock sinks first.

The second trial (variant ``base_eco1b``, commit fd513d2, 6 threads)
buffered 24 clock nets' slow sinks, split 55 leaves, changed 224 weak
drivers (220 buffers, 4 sized) and buffered 77 SRAM inputs; its repair
ended at +0.201 ns (estimates on the changed nets), and it routed with 0
violations and 0 antenna violations. Its sign-off run gave:

.. code-block:: text

    SIGNOFF FAIL koocanusa_ca (not signed off): 27 passed; failed: record; open: slack, electrical; not applicable: frozen, rebuilt, levels, faults

The record check failed only because the run was not recorded (its setup
figure differs from the recorded -1.952 ns). The figures compare as
follows (sign-off command).

==============================  ====================  ====================
Figure                          Release 1.0           Trial, commit fd513d2
==============================  ====================  ====================
Setup, slow (func)              -1.952 ns, 6          +0.112 ns
                                endpoints
Hold (slow / typical / fast)    +0.161 / +0.101 /     +0.169 / +0.089 /
                                +0.008 ns             -0.0006 ns (1
                                                      endpoint)
Slew pins over (slow)           39                    0
Capacitance pins over (slow)    0                     1 (304.6 fF against
                                                      300 fF)
Clock-pin slew, typical         224 ps, 13 pins       138.7 ps, 0 pins
Power, workload                 91.42 mW              91.70 mW
Utilization (sign-off figure)   51.1%                 51.2%
==============================  ====================  ====================

The two misses left are small. The hold miss is a scan input,
``u_sequencer.flag_saturation`` to ``u_builder2.current[62]`` (SCD), at
fast: the round repairs hold with 0.05 ns in hand on its estimates, and
the routed path came 0.0506 ns shorter. The capacitance miss is neighbour
bank 0's read register ``rd_data[3]`` at (1245, 202) um, whose net runs
1.1 mm east along the neighbour-bank row: at the start of the round it
read 1.485 ns and 0.236 pF, under the step's limit of 1.5 ns, and after
routing 0.305 pF. Commit a131f6a therefore sets the
step's slew limit to 1.2 ns, a fifth in hand as ``SLEW_MARGIN`` keeps, and
the hold passes' margin to 0.1 ns. A third trial round with those settings
(variant ``base_eco1c``, 8 threads, as ``make signoff`` runs) was started
and is described in section 18.

A clean ``make signoff`` of commit 618d709 (run 21: the clock-sink step of
section 14 after the leaf split, no weak-driver step) was started at the
beginning of this work, in a fresh clone beside the project, before the
trials above showed the clock fault. Its A sign-off read setup -1.823 ns
on 4 endpoints, slew at slow on 37 pins and 6 clock pins of linker 1's
slot registers at 217 ps at typical, which failed the clocks check
because commit 618d709 had removed its row from signoff/pending on the
evidence of the second trial round of section 14, a round on a database
that already held the first round's splits. That sign-off run was then
killed by the kernel's out-of-memory killer (three heavy jobs at once:
the A sign-off, B's ECO routing and the second trial round's routing), so
it gave no verdict, and the rest of the run was stopped.

18. Not Done
============

* No clean ``make signoff`` has been made since release 1.0 with the ECO
  round of commit fd513d2 or later; run 21 (commit 618d709) was stopped
  without a verdict (section 17). Release 1.0's misses (setup -1.952 ns,
  slew on 39 pins, clock pins at 224 ps) stay its record.
* The trial round of commit fd513d2 left hold at fast -0.0006 ns on one
  scan input and one read register's load at 304.6 fF against 300 fF
  (section 17). The settings meant to mend both (weak-driver limit 1.2 ns,
  hold margin 0.1 ns) are in the flow from the commit after it, and their
  trial round (variant ``base_eco1c``) had not been signed off when this
  record was written.
* B has not been built on the new ECO round's database: its ECO step was
  run on the trial database of commit fd513d2 and not signed off.
* The readout region moved west of the gap under cell banks 2 and 3, with
  linker 2 fenced south of the row there and linker 1 north of it, was
  tried to global placement, the tree and global routing only (section
  15); it is not in the flow, and with the weak-driver step it is no
  longer needed for setup.
* Timing-driven placement stays off: it stopped again with RSZ-2008 on run
  18's synthesis (section 9).
* The ECO round's fanout report lists a distance-split clock buffer
  (``clkfar21282`` in release 1.0, ``clkfar21301`` in the trial) at 9
  loads against 8, while the sign-off command's fanout check passes; the
  difference was not read.
