.. ==========================================================================
.. integration.rst -- chip integration datasheet
.. ==========================================================================

================================
koocanusa-ca Integration Notes
================================

These notes describe release 1.2 (commit 3e3bd2d). Their figures come
from the release 1.2 run, release 1.2's ``make signoff`` from a clean
clone (run record "koocanusa-ca Release 1.2 Run"), in which both
steppings were signed off. Release 1.2 is a new layout of the same RTL on
a smaller outline, with the block's own clock trunk and decap cells. Its
ports, budgets, clocks, resets, supply pin pattern and scan chains are
those of release 1.1 (commit e7274b9, run record "koocanusa-ca Release
1.1 Run"). The outline, the pin positions, the number of supply straps,
the clock insertion and the spare pool differ, and the figures below are
release 1.2's.

1. Placement in the Chip
========================

The block is a hard macro of about 4:1 placed in the strip between the hit
clusterer (north) and the track fitter (south). Its long edges face those
two neighbours. The hit input pins are on the north edge, each layer's group
near its hit buffer, and the readout pins are on the south edge. Clocks,
resets, APB and scan pins are on the west short edge, toward the control
block.

The outline is the die area of the stepping's final database and is given
as SIZE in its abstract LEF, with the origin at the lower left corner. It is
at most 6.2 mm2. Release 1.2 measures 4,772.16 x 1,224.72 um (5.845
mm2; release 1.1: 4,939.68 x 1,251.18 um).

The block uses Metal1 to Metal5 for signals and Metal5 and TopMetal1 for its
grid. The abstract obstructs each layer from Metal1 to TopMetal1 over the
extent of the block's shapes on it. TopMetal2 is free over the whole block
for the chip's own routing and supply.

2. Pins
=======

2.1 Edges
---------

The signal pins are placed by edge as listed in the following table. The
exact positions are those of the abstract LEF. Pins of one edge are at least
four routing tracks apart.

=======  ===========================  =====  =======  =========================
Edge     Ports                        Pins   Layer    Placement
=======  ===========================  =====  =======  =========================
North    ``hitN_*``, N = 0 to 4       180    Metal2   Each layer's 36 pins
                                                      within 160 um above the
                                                      channel west of its hit
                                                      buffer
South    ``readout_*``                67     Metal2   Within 400 um,
                                                      centred under the
                                                      readout column (x
                                                      about 2,948 um)
West     Clocks, resets, APB, scan    103    Metal3   Along the edge
         and test pins
=======  ===========================  =====  =======  =========================

2.2 Port budgets
----------------

The functional port budgets are given in the following table. Each counts
from the mean clock arrival at the block's port registers (2.669 ns after the
``clk`` pin at the slow corner in the release 1.2 run; 4.33 ns in
release 1.1), and every minimum is 0 ns. The
timing models include the insertion delay and the arrival at each port
register, so a chip that times the block by its models needs no further
allowance.

===========================  =========  =====  ===========  ================
Ports                        Direction  Clock  Budget (ns)  Driver or load
===========================  =========  =====  ===========  ================
``hitN_tdata``,              in         clk    3.3          sg13g2_buf_4
``hitN_tuser``,
``hitN_tlast``,
``hitN_tvalid``
``hitN_tready``              out        clk    3.3          10 fF
``readout_tready``           in         clk    2.9          sg13g2_buf_4
``readout_tdata``,           out        clk    2.9          10 fF
``readout_tlast``,
``readout_tvalid``
``psel``, ``penable``,       in         pclk   11.0         sg13g2_buf_4
``pwrite``, ``paddr``,
``pwdata``
``prdata``, ``pready``,      out        pclk   11.0         20 fF
``pslverr``
``rst_n``,                   in         clk    2.9          sg13g2_buf_4
``scan_in[6:0]``
``scan_en``                  in         clk,   10.0 in      sg13g2_buf_4
                                        pclk   shift; low
                                               in func
``test_mode``                in         --     static,      sg13g2_buf_4
                                               held for
                                               the whole
                                               test; no
                                               budget
``scan_out[6:0]``            out        clk    2.9          10 fF
``presetn``, ``scan_in[7]``  in         pclk   2.9          sg13g2_buf_4
``scan_out[7]``              out        pclk   2.9          10 fF
===========================  =========  =====  ===========  ================

In scan shift every port has a budget of 10 ns against the 40 ns shift
clock of its side, with the same drivers and a 10 fF load. ``scan_en``
drives the scan enable pins of both sides, so its budget holds against
each shift clock, and ``test_mode`` is held at 1. In the scan-enable run
(the release 1.2 layout signed off with these constraints), ``scan_en``
met setup by at least 22.906 ns at slow and hold by at least 0.212 ns at
fast at each of A's 15,648 scan enable pins (15,367 scan flops and 281
clock gates), and by at least 22.907 ns and 0.215 ns at B's 15,649
(``spare_204_flop`` on a chain).

3. Clocks and Resets
====================

The clocks and resets the chip must supply are listed in the following
table.

===========  ==========  ==================================================
Pin          Value       Requirement
===========  ==========  ==================================================
``clk``      137.5 MHz   Core clock (7.272 ns). Signed off with an
                         sg13g2_buf_8 driving the pin
``pclk``     50 MHz      APB clock, asynchronous to ``clk``. Signed off
                         with an sg13g2_buf_8 driving the pin
``rst_n``    low active  Asserted asynchronously, held at least 3 ``clk``
                         cycles
``presetn``  low active  Asserted asynchronously, held at least 3 ``pclk``
                         cycles
===========  ==========  ==================================================

Each reset clears only its own domain. The two may be applied in any order
and at any time. After either reset the APB side sends the cut set again,
and no slice is built until the core holds the whole set. Software can read
CUT_STATE to see when a new set is in use.

The timing models give the insertion delay from each clock pin to the
registers as a range, and the load of the pin. The figures of the views of
the release 1.2 run are listed in the following table.

===============  ==================  ==================  ===================
Corner           ``clk`` (ns)        ``pclk`` (ns)       Pin load (fF),
                                                         clk / pclk
===============  ==================  ==================  ===================
slow_1p08V_125C  1.34 to 3.49        1.02 to 1.15        51 / 62
typ_1p20V_25C    0.91 to 2.31        0.64 to 0.73        55 / 58
fast_1p32V_m40C  0.67 to 1.64        0.43 to 0.49        60 / 55
===============  ==================  ==================  ===================

4. Supply
=========

4.1 Supply pins
---------------

The supply pins VDD and VSS are the block's TopMetal1 straps. They run
north to south over the full height, 4 um wide at a pitch of 100.8 um per
net, with VDD and VSS straps 50.4 um apart. Their centrelines are at
x = 85.68 + 100.8k um for VDD and x = 35.28 + 100.8k um for VSS, with k
from 0 to 46, so each net has 47 straps (49 in release 1.1). The block
draws nothing on TopVia2 or TopMetal2. Release 1.2 holds 67,680
decap cells (0.828 mm2) between its standard cells; release 1.1
had none.

4.2 TopMetal2 feed
------------------

The chip feeds the block from east-west TopMetal2 straps that cross every
TopMetal1 strap of their net and join it through TopVia2. The required
straps are listed in the following table, in block coordinates.

===========================  ==========================================
Item                         Requirement
===========================  ==========================================
Direction and length         East to west over the full 4,772.16 um,
                             fed by the chip at both short edges
Width                        20 um (at least 15 um)
VDD centrelines              y = 52 + 208k um, k = 0 to 5
VSS centrelines              y = 156 + 208k um, k = 0 to 5
Pitch per net                208 um (at most), VDD to VSS 104 um
TopVia2 at each crossing     2 by 10 cuts in the 4 by 20 um overlap
                             (at least 1)
Spacing to other TopMetal2   5 um to any line wider than 5 um that runs
                             beside a strap for more than 50 um (TM2.bR)
===========================  ==========================================

The sizes follow from the block's supply current of 60.4 mA per net
(72.45 mW at 1.2 V, workload run at typical, release 1.2 run). The drop
along the straps is limited to half of the block's 3% (18 mV), and the
other half is left to the crossings and the block's own grid. Each strap
is taken to carry every cell of its band (the cells nearer it than any
other strap of its net), and each crossing the cells of the band that lie
nearest its TopMetal1 strap (``scripts/probes/topmetal2_drop.py`` on the
release run's database and the sign-off command's instance power). A
20 um strap of 0.0145 ohm per square (the kit's typical is 0.011), fed at
both ends, then drops at most 7.6 mV (0.64%), on the VDD strap at
y = 884 um, which carries 14.7 mA with at most 7.7 mA in one piece (VSS:
7.6 mV, 0.63%, at y = 780 um). The figures are given in the following
table. The TopMetal2 and TopVia2 rows are this estimate; the TopVia2
current is the most that the division gives one crossing, while the
sign-off's current tables, in which the block's grid shares the load
between straps, carry at most 0.34 mA in one TopMetal1 piece beside a
crossing. The other rows come from those tables (``ir/NET.current.csv``
of the release run's sign-off).

=============================  ==============  ================  ==========
Element                        Worst current   Limit             Drop
=============================  ==============  ================  ==========
TopMetal2 strap, 20 um         0.39 mA/um      16 mA/um          7.6 mV
TopVia2, per crossing          1.79 mA         10 mA per cut     0.1 mV
TopMetal1 strap, 4 um          0.08 mA/um      15 mA/um          (block)
Metal1 rail, 0.44 um           0.18 mA/um      1 mA/um           (block)
=============================  ==============  ================  ==========

The VDD and VSS straps cover 20% of the block on TopMetal2, so the
chip's fill must bring the layer to the kit's density.

4.3 Static drop
---------------

The drop inside the block, from the TopVia2 crossings to the cells, is
given in the following table. The sign-off figures are from the ``ir``
check of the release 1.2 run on A's database after its ECO round, whose
feed points are the crossings of section 4.2 and nothing else (the
``[power]`` sources of the sign-off configuration). The chip's own drop
to the straps' ends comes on top.

=================================  ==============  ==========================
Figure                             Value           Source
=================================  ==============  ==========================
Block's share of the static drop   3% (36 mV at    Specification
                                   1.2 V)
Static drop, VDD                   0.356%          Release 1.2 run, sign-off
                                   (4.27 mV)
Static drop, VSS                   0.059%          Release 1.2 run, sign-off
                                   (0.71 mV)
TopMetal2 straps across the block  0.64% (VDD),    Section 4.2
                                   0.63% (VSS)
Sum, worst rail                    1.00% (VDD)     --
Power at typical, workload run     72.45 mW        Release 1.2 run, sign-off
=================================  ==============  ==========================

Release 1.1 was signed off with every TopMetal1 strap fed over its whole
length (0.090% on VDD, 0.130% on VSS), and read 0.096% and 0.134% fed at
its crossings alone (run record "koocanusa-ca Power Grid Trials",
section 2).

5. Test
=======

5.1 Modes
---------

The test pins set the mode as given in the following table.

===============  =====================  ======================================
Pin              Functional             Scan shift
===============  =====================  ======================================
``scan_en``      0                      1, every scan flop takes its scan
                                        input and every clock gate is open
``test_mode``    0                      1, the reset synchronizers are
                                        bypassed and the reset pins drive
                                        every flop directly
``clk``          137.5 MHz              25 MHz from the tester
``pclk``         50 MHz                 25 MHz from the tester
===============  =====================  ======================================

5.2 Scan chains
---------------

The block has eight chains, from ``scan_in[k]`` to ``scan_out[k]``. They
are stitched by location after placement, so their lengths change with each
layout. Chains 0 to 6 are clocked by ``clk`` and chain 7 by ``pclk``. The
chains of the release 1.2 run, 15,367 scan flops in all, are listed in the
following table. The spare flops are on no chain in A.

=======  =========  ========
Chain    Clock      Length
=======  =========  ========
0        ``clk``    2,136
1 to 6   ``clk``    2,137
7        ``pclk``   409
=======  =========  ========

The longest chain sets the shift length of a pattern, 2,137 cycles. The
scan shift simulation of the release 1.2 run after its ECO round returned
each chain's pattern at its length.

6. Spare Pool
=============

Spare clusters for metal-only changes are spread over the core, including
over the macros, so that every point lies within 150 um of a spare flop and
of ten spare gates. A cluster holds one scan flop and twelve gates: two
each of NAND2, NOR2, inverter and buffer, and one each of A21OI, A22OI, XOR2
and MUX2. The gate inputs are tied by tie cells of at most eight loads. The
flop's clock is on ``clk``.

The pool of the A stepping is given in the following table.

==================================  ==================================
Figure                              A stepping (release 1.2)
==================================  ==================================
Clusters                            239
Spare cells                         3,107 (239 flops, 2,868 gates)
Tie cells of the pool               1,195
Share of all instances              2.84% of 109,553
Worst distance to a spare flop      130.8 um
Worst distance to the tenth gate    132.8 um
==================================  ==================================

The B stepping uses part of this pool. The pool left after B is given in
the ECO run record of the B stepping.

7. Views
========

7.1 Files
---------

``make views VARIANT=base_eco1`` (A after its ECO round) or ``VARIANT=b``
(B) writes the hand-off views of one stepping to ``build/views/VARIANT``
from its final database and the parasitics of its sign-off run. Each view
is read back by a tool as part of the target, and ``manifest.txt`` (size
and hash of every view) is written only after every read-back has passed.
The views are listed in the following table.

==================================  ========================  ======================  ============================
File                                Content                   Use                     Read back
==================================  ========================  ======================  ============================
``koocanusa_ca.gds``                Layout, copy of the       Chip assembly, DRC      KLayout, top cell and
                                    flow's GDS                and LVS                 bounding box against the
                                                                                      LEF's SIZE
``koocanusa_ca.lef``                Abstract with pins,       Chip floorplan and      OpenROAD, pins, supply
                                    supply pins and           routing                 layers and obstructions,
                                    obstructions                                      a small top timed with the
                                                                                      models
``koocanusa_ca_CORNER.lib``         Timing model, one per     Chip timing with the    OpenROAD, pins against the
                                    corner                    block as a cell         LEF, one output and one
                                                                                      input path at each corner
``koocanusa_ca.v``                  Netlist without supply    Flat timing, gate-      Yosys, cells as black boxes,
                                    pins, fillers and decaps  level simulation        ``hierarchy -check``
                                    left out
``koocanusa_ca_pg.v``               Netlist with supply       LVS, power-aware        Yosys, as above, with the
                                    pins, every placed cell   simulation              supply ports
``koocanusa_ca_CORNER.spef``        Routed parasitics, one    Flat timing             OpenROAD on the netlist,
                                    per corner                                        every loaded net annotated
``koocanusa_ca_func.sdc``,          Constraints of the two    Flat timing             OpenROAD, read on the
``koocanusa_ca_shift.sdc``          modes                                             netlist with a SPEF
==================================  ========================  ======================  ============================

The corners are slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C. The
kit's SRAM views at the fast corner are those at -55 C.

7.2 Timing models
-----------------

Each model is written by ``write_timing_model`` in an OpenROAD session of
its own, from the routed database with the SPEF of its corner and
propagated clocks. With several corners loaded in one session, the fast
model would take the slow clock-to-output and hide hold misses at the chip.
The models are written from the functional SDC without its
``set_driving_cell`` and ``set_load`` commands. The tool counts the clock
driver into every arc, and the model's tables are indexed by load, so the
chip applies its own drivers and loads.

The models describe functional mode and carry no derate. A fast model
written without the SDC's derates was identical to the view (run 16's views), so
the chip derates the block's arcs like its own cells. The block was signed
off with 0.95 early and 1.05 late. ``scan_en`` and ``test_mode`` are held
low by the functional SDC and carry no arcs, while ``scan_in`` keeps the
setup and hold checks of the first flop of its chain. VDD and VSS appear as
inputs without arcs. Scan shift is timed flat, with the netlist, the SPEF
and the shift SDC, which holds ``test_mode`` at 1 and times ``scan_en``
against both shift clocks at every scan enable pin, as the block's
sign-off does (section 2.2).

7.3 Parasitics and constraints
------------------------------

The SPEF files are copies of the sign-off extraction, not a new one, and
must be newer than the database. Each carries the corner's capacitance
scaling in its C_UNIT (1.12, 1.0 and 0.88 pF from slow to fast), which a
reader must apply. The netlist without supply pins keeps the antenna diodes,
whose pins the SPEF names.

The SDC files are those of sign-off. Their port budgets take the mean
clock arrival from the sign-off installation's ``sdc.tcl``, so a flat run
needs that file and ``::clock_tree_built`` set to 1 before ``read_sdc``.

7.4 Views of the release 1.2 run
--------------------------------

The views of the release 1.2 run's database after its ECO round were
built with ``make views VARIANT=base_eco1`` (about 4.5 minutes on 4 threads)
and every read-back passed. The clock-to-output of
``readout_tvalid`` through the models at the small top is given in the
following table, and falls from slow to fast as the read-back requires.

=================  ==================
Corner             Clock to output
=================  ==================
slow_1p08V_125C    3.506 ns
typ_1p20V_25C      2.288 ns
fast_1p32V_m40C    1.600 ns
=================  ==================

Not checked by the target are the models against flat timing of the
netlist and SPEF, and LVS of the netlist with supply pins against the GDS.
``make views-selftest`` runs each read-back on a damaged copy of a view and
passes only when every one fails. The B views were built the same way
from B's database on A's ECO round (``make views VARIANT=b``), and every
read-back passed. Their clock-to-output of ``readout_tvalid`` is within 6 ps
of A's (3.500, 2.282 and 1.595 ns).

8. Steppings
============

8.1 Differences
---------------

The B stepping is made from the A layout by a metal-only change. The
differences are listed in the following table.

=====================  ===========================  ================================
Item                   A                            B
=====================  ===========================  ================================
Split-half link        Computed in every lane, not  Links (Segment Linker
                       linked                       Specification, section 5.4,
                                                    B stepping)
STATUS bit 7           Reserved, reads 0            Sticky link overflow
                                                    (Interface Specification,
                                                    section 4.4, STATUS bit 7 in
                                                    the B stepping)
ID register            0x4B43_0A01                  0x4B43_0A01
Flow variant           ``base_eco1``                ``b``
Views                  ``build/views/base_eco1``    ``build/views/b``
Spare pool left        Section 6                    3,082 of 3,107 in release
                                                    1.2 (21 buffers, 3 mux2 and
                                                    1 flop used, 72 nets with
                                                    changed pins, 152 nets
                                                    rerouted)
=====================  ===========================  ================================

8.2 Choosing a stepping
-----------------------

A chip takes the complete view set of one stepping, as listed in one
manifest. The netlists, SPEF and models of one stepping must not be mixed
with those of the other, because the SPEF names the nets of its own
netlist. A metal-only change keeps the outline and the base layers, so the
chip floorplan can stay when it moves from A to B. The pin and supply
shapes of the two LEF files should still be compared before the change.

Software cannot tell the steppings apart by the ID register. A probe slice
does it, as given in the Interface Specification, section 4.4.

9. Software Sequence
====================

After power-up both resets are applied. Software then writes the cut
registers, optionally inside a CUT_CONTROL.hold window so that a partial set
is never committed, and waits for CUT_STATE bit 1. The hit streams can start
at any time. Slices are built once the cut set is committed.
