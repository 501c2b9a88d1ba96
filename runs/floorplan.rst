.. ==========================================================================
.. floorplan.rst -- first synthesis, outline, macro rows and power grid
.. ==========================================================================

=====================================
koocanusa-ca Floorplan Derivation
=====================================

1. First Synthesis
==================

The outline is sized from the first synthesis of the full RTL at
``LANES = 4`` (``make synth``, flat, ``ABC_AREA = 1``, slow-corner Liberty).
ABC leaves about one buffer for every logic cell on this kit, and the flow
strips them at the floorplan, so the counts are given both ways in the
following table.

=================================  ===========  ==============
Figure                             Cells        Area (um2)
=================================  ===========  ==============
As mapped, ABC buffers included    154,216      1,994,657
Without ABC buffers                72,703       1,163,355
of which flops (sg13g2_dfrbpq_1)   13,036       638,618
of which logic                     59,667       524,737
Clock gates (sg13g2_slgcp_1)       138          4,257
SRAM macros                        12           1,053,533
=================================  ===========  ==============

Flops keep their unit's name through flat synthesis and logic cells do not,
so logic is counted by the unit whose flop or macro input it feeds first.
The split is given in the following table.

=========================  ========  ========  ==============
Unit (instances)           Flops     Logic     Area (um2)
=========================  ========  ========  ==============
kca_builder (4)            5,552     29,652    541,005
kca_linker (3)             3,831     15,473    321,851
kca_readout, evolution     1,531     6,422     130,671
kca_control                921       3,185     72,130
kca_ingress (5)            520       1,252     36,330
kca_sequencer              180       1,651     23,163
SRAM read registers        428       0         20,967
Arbiters and cell ports    41        111       2,928
Top level and unowned      32        2,824     29,493
=========================  ========  ========  ==============

Note that 72,703 cells before the tree and the repairs already lie above the
cell ceiling of 62,000 in the sign-off limits.

The RTL changed after this run (builder queue rework), and the outline
follows the current RTL until it is frozen. The same synthesis on the
current RTL is given in the following table.

=================================  ===========  ==============
Figure                             Cells        Area (um2)
=================================  ===========  ==============
As mapped, ABC buffers included    157,631      1,941,615
Without ABC buffers                74,165       1,189,659
of which flops                     13,529       662,769
of which logic                     60,636       526,890
=================================  ===========  ==============

2. Outline
==========

The first outline was sized from synthesis content: every flop with scan
(sg13g2_sdfrbpq_1, 63.50 um2 against 48.99 um2), the logic, the spare
clusters and the macros at 52%, which gave a core of 4,370.88 x 1,092.42 um.
The routed design of run 16 filled 65.9% of that core, because the clock
tree, the fanout trees for the Liberty limit of 8, about 6,150 hold buffers,
the antenna diodes and setup repair took the standard-cell area from 1.53 to
2.05 mm2. The outline is therefore derived again from the routed content of
run 16, as given in the following table.

=================================  ==============  ==============
Item (um2)                         Synthesis       Routed (run 16)
=================================  ==============  ==============
Standard cells                     1,386,036       2,050,426
Spare clusters                     43,988          42,725
SRAM macros                        1,053,533       1,053,533
Total                              2,483,557       3,146,684
Core at 52%                        4,776,071       6,051,315
=================================  ==============  ==============

At 4:1 the core is about 4,920 x 1,230 um. It is snapped to 10,249 sites of
0.48 um and 325 rows of 3.78 um, and the die adds 10.08 um in x and 11.34 um
in y on each side for the pins. The outline is given in the following table.

=========  ============  ============  ===========================
Box        Width (um)    Height (um)   Corners (um)
=========  ============  ============  ===========================
Die        4,939.68      1,251.18      (0, 0) to (4939.68, 1251.18)
Core       4,919.52      1,228.50      (10.08, 11.34) to (4929.60, 1239.84)
=========  ============  ============  ===========================

The die is 6,180,429 um2, below the goal of 6,200,000 um2. The core is
6,043,630 um2, so the routed content of run 16 would fill 52.07% of it.
``check_floorplan`` accepts 50% to 54% on the routed design, with spares and
macros counted and fillers left out. On run 16's routed database it fails
(65.9%). After global placement the content in run 16 was 0.835 of the
routed content, so the same check accepts 41.7% to 45.1% at that stage,
which CI uses.

3. Macro Rows
=============

The macro rows are placed by query on the wrapper instance names, never by
copied coordinates. Row 1 leaves the north band of about 40 um, row 3 sits
on the south band, and row 2 splits the space between them evenly. Five
hit buffers and six equal channels fill the width, which gives channels of
234.3 um in row 1. The rows are listed in the following table.

=====  ===========================  ===========  ======  ============
Row    Macros                       Orient       Pins    Bottom (um)
=====  ===========================  ===========  ======  ============
1      u_hit_buffer0..4 (2P)        R0           south   926.10
2      u_cell_bank0..3 (1P)         R0           south   498.96
3      u_neighbour_bank0..2 (2P)    MX           north   52.92
=====  ===========================  ===========  ======  ============

Cell bank p is centred under the channel between hit buffers p and p+1,
where builder p sits, and neighbour bank j under the gap between cell banks
j and j+1, where linker j sits. The builders therefore fill the band
between rows 1 and 2 (308 um), and the linkers, the evolution engine and
the readout the band between rows 2 and 3.

Rows are cut 10 um from the macro sides and 6 um from the pin and back
edges, which keeps the read registers close to the pins. The gaps between
macros of one row carry partial placement blockages at 50% density during
global placement. They are removed when global placement ends, since the
detailed placer takes any blockage as full: in run 17, which kept them,
every channel was empty after detailed placement (closure record, section
8).

4. Pins
=======

Pins are placed by ``place_pins`` inside regions found by port name. Each
hit group spreads over 160 um of the north edge above the channel west of
its hit buffer, the readout stream over 400 um in the middle of the south
edge, and clocks, resets, APB and test pins along the west edge. Signal
pins use Metal2 on the north and south edges and Metal3 on the west edge.

5. Power Grid
=============

The grid is made of Metal1 rails, TopMetal1 vertical straps that are the
block's supply pins, and Metal5 horizontal straps over every SRAM. The rails
run parallel to Metal5, so they rise through stacked vias straight to
TopMetal1, and Metal5 outside the SRAMs stays free for east-west buses.

The first power estimate was taken on the placed design at the typical
corner with ideal clocks and 20% toggle activity: 148 mW, of which 25 to
48 mW in the SRAMs. The derivation allows 200 mW for the tree and margin,
and twice the average density in the builder band, which gives
6.8e-8 A/um2 of standard-cell current at 1.2 V. The estimate is given in
the following table.

==================================  =================  ==============
Element                             Current            Drop
==================================  =================  ==============
Metal1 rail, 0.44 um, half span     13 uA per end      0.1 mV
  50.4 um between VDD straps
Via stack Metal1 to TopMetal1,      26 uA              0.3 mV
  about 10 ohm
Metal5 SRAM strap, 2 um, fed every  1.1 mA per strap   0.1 mV
  100.8 um
Sum against the 36 mV limit (3%)                       below 1 mV
==================================  =================  ==============

Drop therefore sets no bound here. The TopMetal1 pitch of 100.8 um (4 um
wide, VDD and VSS 50.4 um apart) is kept so that each net offers 43 straps
to the chip's TopMetal2 grid, and rail current stays far below the Metal1
limit of 1 mA/um. Over the SRAMs, Metal5 straps of 2 um at a pitch of
40.32 um cross every VDD!, VDDARRAY! and VSS! pin column. They take 11% of
the Metal5 tracks over the macros and none elsewhere. Nothing is drawn on
TopMetal2.

6. Scan and Spares
==================

After the floorplan every flop is swapped for its scan twin by an odb
script, with SCE on ``scan_en``. After global placement the flops are
stitched by location: seven chains of equal length on ``clk``, each running
east along the upper half of its horizontal band and back west along the
lower half, and chain 7 on ``pclk``. No chain ends on a synchronizer's first
stage.

Spare clusters of one scan flop and twelve gates (two each of NAND2, NOR2,
inverter and buffer, and one each of A21OI, A22OI, XOR2 and MUX2) are
placed on a square lattice of 176 um, 25 um inside the 150 um spare
distance, snapped to the nearest free row, with patches over the macros
and two extra clusters beside each linker. Inputs go to tie cells of at
most eight loads, gates and ties are dont_touch, and the flop stays free
with its clock on ``clk``.

7. Placement Density
====================

The free rows (core less macros and keep-outs) are about 3.6 mm2 and the
standard cells about 1.45 mm2 at placement, a mean density near 0.4.
``PLACE_DENSITY = 0.60`` lets the builders and linkers crowd toward their
macro pins, and still leaves 40% of each bin for the clock tree and the
hold buffers that follow.

8. Outline of the Revision
==========================

The release 1.2 revision (``KCA_REVISION = 1``) replaces the tree
builder's trunk with its own (clock tree record, sections 6 to 18), which
takes about 0.15 mm2 of clock cells off the routed content. Trial r12b,
the revision on release 1.1's outline, filled 48.9% of that outline, below
the band of 50% to 54% (run record of the revision, section 3). The
requirement sets 52% utilization of the routed content, spares included,
so the outline of the revision is derived again from r12b's routed
content, as given in the following table.

=================================  ==============
Item (um2)                         Routed (r12b)
=================================  ==============
Standard cells and spares          1,900,426
SRAM macros                        1,053,533
Total                              2,953,959
Core at 52%                        5,680,690
=================================  ==============

The ECO round and its hold repair add some area after the final database,
so the core is rounded up. At about 4:1 it is snapped to 9,900 sites of
0.48 um and 318 rows of 3.78 um, with the same margins for the pins as
before. The outline (setting ``KCA_OUTLINE``, which follows
``KCA_REVISION``) is given in the following table.

=========  ============  ============  ===========================
Box        Width (um)    Height (um)   Corners (um)
=========  ============  ============  ===========================
Die        4,772.16      1,224.72      (0, 0) to (4772.16, 1224.72)
Core       4,752.00      1,202.04      (10.08, 11.34) to (4762.08, 1213.38)
=========  ============  ============  ===========================

The die is 5,844,560 um2 (3.90:1), below the goal of 6,200,000 um2, and
r12b's routed content fills 51.7% of the core. The strip is 167.5 um
narrower than release 1.1's, which the picture of r12b shows nearly empty
at both ends, and 26.5 um lower, 7 rows. The macro rows, columns, pins,
grid and spares follow it by query. The TopMetal1 grid then has 47 straps
of each net in place of 49, and the sign-off's feed points are generated
for it (``scripts/power_sources.py 208 --die 4772.16 1224.72``).

At global placement r12b held 43.6% of release 1.1's core against 48.9%
routed, a ratio of 0.892, so ``check_floorplan`` holds a revision's global
placement to 44.6% to 48.2% (0.892 of 50% to 54%). The first build on this
outline, trial r12c, read 46.1% there, and the release 1.1 band of 41.7% to
45.1% fails it. Trial r12d's database after its ECO round reads 51.9% in
the sign-off command (cell area 1.911 mm2 with the macros' 1.054 mm2 on
the core of 5.712 mm2), inside the band of 50% to 54%.
