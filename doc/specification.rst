.. ==========================================================================
.. specification.rst -- koocanusa-ca block specification
.. ==========================================================================

=========================================
koocanusa-ca Segment Linker Specification
=========================================

1. Design
=========

koocanusa-ca is the cellular-automaton segment linker of one azimuthal sector
of the heavy-ion tracker trigger chip. It receives phi-sorted hits from five
barrel layers for each time slice, builds cells (hit doublets) for the four
adjacent layer pairs, links cells of neighbouring pairs that share a middle
hit, evolves a 2-bit state per cell and streams every cell with its state to
the track fitter. The block is one flat level, ``koocanusa_ca``, in IHP
SG13G2, with the core clock ``clk`` at 137.5 MHz (7.272 ns) and the APB clock
``pclk`` at 50 MHz. Every memory is a kit SRAM macro.

A slice passes through four steps. Hit input of the following slices overlaps
all four, because each hit buffer has two halves.

1. Build. Doublet builder p (p = 0 to 3) pairs the hits of layer p (inner)
   with those of layer p+1 (outer) and writes the cells to cell bank p.
2. Link. Linker j (j = 0 to 2) tests each cell of pair j+1 (outer pair)
   against the cells of pair j (inner pair) and writes up to four links per
   outer-pair cell to neighbour bank j.
3. Evolve. The evolution engine sets the state of every cell of pairs 1 to 3,
   pair by pair, from the states of its linked inner neighbours.
4. Readout. Every cell of pairs 0 to 3 leaves on the 64-bit readout stream
   with its state, followed by one trailer beat.

The port list and the register map are in the interface specification. The
cell counts in this document are those of the first synthesis
(runs/ records the run).

1.1 Size
--------

The planned size is that of the first synthesis at ``LANES = 4``, about
76,000 logic cells (75,900 in the sign-off size count of run 16, ABC's
buffers left out). An earlier estimate of about 31,000 cells did not hold
the builder windows and linker slots at four lanes. ``LANES`` stays at 4,
because at 3 the count stays above 60,000, the link window falls to 12
slots (the 4 x 4 cluster of review row R1) and the stress slices lose most
of their margin. The split by unit of the first synthesis is given in the
following table.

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

2. Parameters and Formats
=========================

2.1 Parameters
--------------

The block has one sizing parameter. Every other size follows from it.

==============  =======  =================================================
Name            Value    Meaning
==============  =======  =================================================
``LANES``       4        Compare lanes per builder and per linker (3 to 6)
``W``           4*LANES  Builder window (outer hits) and linker window (slots)
``C``           2*LANES  Most candidates tested for one outer-pair cell
==============  =======  =================================================

2.2 Hit word
------------

Each hit beat carries one hit word. Hits of a layer must arrive in
non-decreasing phi. The field layout is given in the following table.

=========  ====================  =========================================
Bits       Field                 Format
=========  ====================  =========================================
[13:0]     phi                   unsigned, sector-local
[26:14]    z                     signed two's complement
[30:27]    cluster size          unsigned, not used by the block
[31]       split-half flag       set by the clusterer on both halves
=========  ====================  =========================================

2.3 Cell word
-------------

A cell is stored in its cell bank as one 48-bit word with the fields below.
Cells of a pair are stored at consecutive addresses from 0 in the order in
which the builder finds them.

=========  ====================  =========================================
Bits       Field                 Meaning
=========  ====================  =========================================
[7:0]      inner index           hit index in layer p
[15:8]     outer index           hit index in layer p+1
[23:16]    window start          first outer-hit index of the builder's
                                 window for this inner hit (section 4.2)
[33:24]    slope                 signed, section 4.3
[43:34]    curvature             signed, section 4.3
[44]       inner split           split-half flag of the inner hit
[45]       outer split           split-half flag of the outer hit
[46]       window saturated      the builder window was saturated
                                 for this inner hit (section 4.2)
[47]       reserved              written 0
=========  ====================  =========================================

The middle hit of a junction j is layer j+1. For an inner-pair cell it is the
outer index, and for an outer-pair cell it is the inner index.

3. Input and Slice Alignment
============================

3.1 Ingress
-----------

Each layer has one ingress unit and one hit buffer of 256 words. Address bit
7 selects the half. Each half holds one slice of up to 128 hits at addresses
0 to 127 of that half. A half is in one of four states: free, filling, closed
or in use.

A beat with both ``hitN_tuser`` and ``hitN_tlast`` low is a hit. It is
written at the next address of the filling half. Hits beyond 128 in one
slice are dropped, counted in HIT_DROPS, and mark the slice as having a hit
overflow.

A beat with ``hitN_tuser`` or ``hitN_tlast`` high is a closing beat. Its
``hitN_tdata[15:0]`` is the slice number. It closes the filling half with
that number and its hit count. If only one of the two flags is high, the beat
is still a closing beat and the framing-error bit of STATUS is set. After a
closing beat the ingress takes the other half, once that half is free.
``hitN_tready`` is low while no half is filling, and while ``rst_n`` is
asserted. After the closing beat that leaves no half free, ``hitN_tready``
stays high for one more cycle, and a beat taken in that cycle is held until
a half is free.

After ``rst_n`` is released, each ingress discards every beat up to and
including the next closing beat. This realigns a layer that was cut in the
middle of a slice. Discarded hits are not counted, and a discarded closing
beat with one flag still sets the framing-error bit.

3.2 Alignment
-------------

The sequencer looks at the oldest closed half of each layer. When all five
layers have a closed half, it compares their slice numbers. Slice numbers are
compared in serial-number arithmetic: number a is older than b when
(b - a) mod 65536 lies in 1 to 32768.

* If the five numbers are equal, the slice is built.
* Otherwise every layer whose number is older than that of some other layer
  has its half freed. Each freed half adds one to the dropped count of SLICES
  and sets the slice-dropped bit of STATUS. The trailer of the next slice
  that starts carries the slice-dropped bit. The sequencer then waits again
  for five closed halves.

A slice is built only when the previous slice's trailer has been accepted,
the reset trailer has been sent, and the core holds a complete cut set
(section 6.2).

4. Build
========

4.1 Cuts
--------

At the start of each slice every builder and linker copies its cuts from the
cut set that the core holds. A slice uses one cut set from start to end. The
builder cuts of pair p are the phi window [phi_min, phi_max] and the z window
[z_min, z_max], each bound a signed 16-bit number and each test inclusive.
The linker cuts of junction j are slope_cut and curv_cut, unsigned 10-bit
bounds on the absolute differences.

4.2 Builder window
------------------

For inner hit i, with dphi = phi(outer) - phi(inner) and dz = z(outer) -
z(inner) computed without overflow, the builder works as follows.

1. Advance. The window start ws (initially 0 for the slice) is increased
   while ws < n_outer and dphi of outer hit ws is below phi_min. ws never
   decreases within a slice.
2. Window. The window holds outer hits ws to ws+W-1 that exist (index below
   n_outer). Its phi-prefix is the run of window hits from ws up to, not
   including, the first hit whose dphi is above phi_max.
3. Saturation. The window is saturated when it holds W hits and all W are in
   the phi-prefix. Each saturated inner hit adds one to the builder-saturation
   count and sets bit 46 of each of its cells.
4. Cells. Each hit of the phi-prefix, in index order, whose dz lies in
   [z_min, z_max] gives one cell with window start ws.

A pair holds at most 255 cells. Cells beyond 255 are dropped, counted in
CELL_DROPS, and mark the slice as having a cell overflow. Dropped cells cost
no write cycles, so an overflowing build takes no longer than a full one.
Each builder passes its dropped cells to CELL_DROPS and STATUS bit 1 at one
per core cycle, so both trail by one cycle for each dropped cell not yet
counted, also into later slices.

The window start written into the cell lets the linker find every cell of one
middle hit without scanning the bank (section 5.2).

4.3 Slope and curvature
-----------------------

Because the layer radii are fixed, slope and curvature are differences
scaled by one constant per pair, with no divide. With M(p) the pair's
constant,

* slope = sat10((dz * M(p)) >>> 6)
* curvature = sat10((dphi * M(p)) >>> 6)

where >>> is an arithmetic shift (rounding toward minus infinity) and sat10
clamps to -512 to 511. M(p) is 2048 divided by the radial gap of the pair in
millimetres, rounded. The radii are taken as 39, 85, 155, 215 and 275 mm.

========  =============  ======
Pair p    Radial gap     M(p)
========  =============  ======
0         46 mm          45
1         70 mm          29
2         60 mm          34
3         60 mm          34
========  =============  ======

5. Link
=======

5.1 Link condition
------------------

Linker j links inner-pair cell X (pair j) to outer-pair cell Y (pair j+1)
when X's outer index equals Y's inner index, \|slope(Y) - slope(X)\| is at
most slope_cut and \|curvature(Y) - curvature(X)\| is at most curv_cut.

The B stepping adds a second condition, the split term: X's outer index and
Y's inner index differ only in bit 0, X's outer split and Y's inner split are
both set, and the same slope and curvature cuts hold. In the A stepping the
split term is computed in every lane but does not link.

5.2 Window rule
---------------

Each linker keeps a window of W slots. A slot holds one inner-pair cell: its
address in bank j, middle index, outer split flag, slope and curvature. The
outer-pair cells are taken in address order, which is also middle-index
order. For each outer-pair cell Y with middle index m:

1. Free. Every slot whose middle index shifted right by one is below m >> 1
   is freed.
2. Fill. While inner-pair cells remain and the window start of the next one
   is at most (m | 1), that cell is taken. If its middle index shifted right
   by one is below m >> 1, it is skipped. Otherwise it goes into the lowest
   free slot, or, with no slot free, it is dropped and counted as a linker
   window overflow.
3. Candidates. A slot is a candidate when its middle index equals m, or when
   its middle index differs from m only in bit 0 and both its outer split
   flag and Y's inner split flag are set. Candidates are taken in slot order.
   At most C are tested and the rest are dropped. An outer-pair cell that
   loses candidates this way counts one candidate overflow.
4. Links. Each tested candidate that meets the link condition is a link. The
   first four links, in slot order, are written to neighbour bank j at Y's
   address, one per byte from bits [7:0] up, and unused bytes hold 255. A
   link that arrives with all four bytes full is dropped in the A stepping.

Every outer-pair address below the pair's cell count is written once, so the
neighbour bank needs no clearing. Because window starts do not decrease with
address, every cell that can share a middle hit with Y, and its split-half
partner, has been taken when Y is tested. The bit-0 term of the fill bound
is needed for the partner (design review, row S1).

5.3 B stepping provisions
-------------------------

The A layout carries what the B changes need.

* Both split flags travel through the window slots, the candidate crossbar
  and the outer-cell register to every lane.
* Each lane computes the split term as a kept net (``split_term``).
* Each lane's link decision passes through a kept two-input OR whose second
  input is tied low in A (``split_link``). The B change ties it to the split
  term.
* Each linker keeps a net (``links_over_four``) that is high when a link
  arrives with all four slots full.
* STATUS bit 7 is reserved. Its clear-command bit crosses in full, and its
  read-back input is tied low in A.

5.4 B stepping
--------------

The B stepping is made from the A layout by a metal-only change. It differs
from A in the two rules below, and the rest of this document holds for both.

1. Split-half link. The split term of section 5.1 links. The clusterer writes
   the two halves of a split cluster at an even hit index and the next, both
   flagged, so an inner-pair cell on one half and an outer-pair cell on the
   other link when the slope and curvature cuts hold. A split-half link is a
   candidate and a link like any other (section 5.2). It takes its byte of the
   neighbour word in slot order and counts toward the four.
2. Link overflow. A link that arrives with all four bytes full is still
   dropped, and it sets STATUS bit 7. Every outer-pair cell with more than
   four links, equal-middle and split-half links together, sets the bit
   before the trailer of its slice is sent. The register behaviour of the bit
   is given in the interface specification, section 4.4.

In the B netlist the split term of each lane drives the second input of its
kept OR. The three ``links_over_four`` nets are joined in one OR into a new
arrival flop, which sets the kept STATUS bit 7 flop directly. Bit 7 therefore
has no reduction stage, and a clear executed in the cycle its event arrives
still meets the set at the flag, where the set wins.

6. Evolve and Readout
=====================

6.1 Evolution
-------------

Each cell of pairs 1 to 3 gets a 2-bit state, and every pair-0 cell has state
0. For pair p = 1, 2, 3 in turn and each cell c of pair p in address order,
the engine reads the neighbour word of c from bank p-1 and sets

* state(c) = min(3, 1 + the largest state among the linked cells), when the
  word holds at least one link, and
* state(c) = 0 otherwise.

States are held in two banks of 256 flop entries, current and previous.
The state of each cell of the pair being evolved is written into the
current bank one cycle after it is computed. The last write of pair 1 and
of pair 2 also copies the whole current bank into the previous bank, which
the next pair reads through 256-entry multiplexers. Pair 3 states are
streamed to readout and never read back. Each bank is gated in groups of 16
entries.

6.2 Readout
-----------

Readout sends every cell of pair 0, then of pairs 1, 2 and 3, in address
order, one cell per beat, and then one trailer beat with
``readout_tlast`` high. Each slice sends a trailer, an empty one too. Pair 0
readout starts when the build ends and reads cell bank 0 in cycles that
linker 0 leaves free. Readout of pair p (1 to 3) runs beside the evolution
of pair p, one cell per cycle, so each state is sent as it is computed.

The record and trailer formats are in the interface specification.

7. Clocks, Resets and Crossings
===============================

7.1 Clocks
----------

The clocks are listed in the following table. ``clk`` and ``pclk`` are
asynchronous to each other.

=========  ==========  ========  ==========================================
Clock      Period      Mode      Logic
=========  ==========  ========  ==========================================
``clk``    7.272 ns    func      Datapath, core side of every handshake
``pclk``   20 ns       func      APB register file, APB side of handshakes
both       40 ns       shift     Scan shift at 25 MHz
=========  ==========  ========  ==========================================

7.2 Crossings
-------------

Every transfer between the clocks uses one held request word and a four-phase
level handshake. The request and the acknowledge each pass a two-flop
synchronizer. The held word is stable from before the request rises until
after the acknowledge is seen, so the receiving side reads it as qualified
data. The reset state of both sides is idle, so a reset never leaves a
toggle to be lost or doubled.

The APB side sends three kinds of request: a cut word, a commit, and a core
access (a status read or a W1C clear, whose data crosses in full, 32 bits).
The core answers a status read with a held 32-bit response word.

7.3 Cut set transfer
--------------------

The cut registers live in ``pclk``. A write to a cut register marks the set
as pending. When the set is pending and the channel is free, the APB side
clears the pending mark and sends all eleven cut words, then a commit. If
the set was marked pending again while the words were sent, the commit is
replaced by a new pass. While CUT_CONTROL.hold is set no commit is sent.

The core writes arriving cut words into its staging registers and clears its
cut-valid flag at the first word. The commit sets cut-valid. Slices start
only with cut-valid set, so a slice always copies a set that was committed
whole, and the cuts in use equal the cuts read back once the commit is done.

7.4 Resets
----------

Both resets are active low, asserted asynchronously and released through a
two-flop reset synchronizer in each clock domain that must see them. Each
reset clears only its own domain. The other domain sees it through its own
synchronized copy and returns its side of the handshake to idle.

================  =========================================================
Event             Result
================  =========================================================
``rst_n`` only    Core state, staging cuts and cut-valid are cleared. Hit
                  input stops (tready low) and readout stops (tvalid low).
                  The APB side aborts a pending core access with pslverr,
                  marks the cut set pending and resends it after release.
                  The first readout beat after release is a reset trailer.
``presetn`` only  APB registers return to defaults and pready is low. The
                  core clears cut-valid, so no new slice starts until the
                  default set has been sent and committed. A slice already
                  running completes with the cuts it copied.
both              Both of the above.
================  =========================================================

Each reset must be held low for at least 3 cycles of its own clock. Because
the copy of each reset in the other domain is asserted asynchronously and
released after two edges of that domain's clock, no other minimum applies.
In ``test_mode`` the reset synchronizers are bypassed and the reset pins
drive every flop directly.

8. Slice Budget
===============

8.1 Worst case at LANES = 4
---------------------------

The budget counts core cycles from the later of the slice's last closing
beat and the acceptance of the previous trailer, with a committed cut set
held, to the acceptance of its trailer, with ``readout_tready`` held high.
The bounds below assume every capacity full: 128 hits per layer, 255 cells
per pair and full windows.

============================  ===========================================  ======
Step                          Count                                         Cycles
============================  ===========================================  ======
Build compares                128 inner hits x W/LANES cycles                512
Build window advance          one outer hit per cycle, 128 per slice        128
Build cell writes             255 writes, overlapped with compares except   255
                              where the cell queue is full (upper bound)
Link                          255 cells taken + 255 outer cells x C/LANES   765
Evolve and readout, pairs     3 x 255 cells at one per cycle                765
1 to 3
Alignment, trailer and        alignment (about 5) and pipeline fill at      45
hand-offs                     each step
Total (upper bound)                                                         2,470
============================  ===========================================  ======

Pair 0 readout (255 beats) runs in the link step on cell bank 0 cycles that
linker 0 leaves free. Linker 0 uses at most 255 of them for fills, and its
compare cycles leave at least 255 free. The margin to 2,560 cycles is 90
cycles, 3.5% of the budget.

8.2 Measured cases
------------------

The stress runs of the testbench measure the worst cases of the design
review (rows R7 and S2). Their figures are printed by
the testbench and recorded in runs/.

9. Timing Budgets
=================

9.1 SRAM paths
--------------

Every SRAM read data output goes straight into a flop placed at the macro's
pin edge. The slow-corner clock-to-output is about 5.3 ns, which leaves about
1.2 ns of the 7.272 ns period after 0.22 ns of uncertainty and the flop's
setup.

SRAM inputs need about 1.0 ns of hold on data and mask and 0.85 ns on
address at the slow corner (0.4 ns at fast). The mask inputs are tied high.
Data, address and enables are launched by rising-edge flops, and the hold
repair of the flow inserts delay cells at both corners. The address paths
have more than 5 ns of setup slack, so each delay cell costs no setup.

9.2 One-cycle loops
-------------------

The evolution loop reads four states through 256-entry multiplexers (eight
levels of 2:1 selection), takes the maximum of four 2-bit values, increments
with saturation and writes back, about 14 gate levels. Its inputs come from
the neighbour-bank data flops, so the SRAM output does not share the cycle.

The linker loop decides the window for the next cycle: it compares the next
cell's window start against m | 1, compares W middle indices against m for
free and candidate masks, and selects the next LANES candidates. The slope
and curvature tests of the selected candidates are in the following pipeline
stage, because their result does not change the window.

9.3 Port budgets
----------------

Port budgets count from the mean clock arrival at the port registers. Every
input port enters a flop and every output leaves a flop.

=================  ===========  ============================================
Ports              Budget       Remaining for the block at 7.272 ns / 20 ns
=================  ===========  ============================================
hit inputs         3.3 ns       3.75 ns after 0.22 ns uncertainty
readout outputs    2.9 ns       4.15 ns
APB                11 ns        8.8 ns of 20 ns
=================  ===========  ============================================

10. Floorplan
=============

The outline is derived in the implementation records in runs/ for 52%
utilization of the routed content at about 4:1. Release 1.2 derives it
from the revision's routed content (2.95 mm2 with the macros and spares):
the die is 4,772.16 x 1,224.72 um (5.845 mm2, against the goal of at most
6.2 mm2) and the core 4,752.00 x 1,202.04 um. Release 1.1 had a die of
4,939.68 x 1,251.18 um (6.18 mm2), derived from run 16's routed content
(3.15 mm2), with the tree builder's trunk. The routed design must lie
between 50% and 54% utilization, spares and macros counted and fillers
left out. The macro rows, channels, bands, pins and the spare grid follow
the outline by query.

The core is a strip of about 4:1 with its long edges north and south. Data
flows north to south: the hit pins on the north edge, the five hit buffers in
row 1 with their pins facing south, the four cell banks in row 2 with pins
south, and the three neighbour banks in row 3 with pins north toward the
linkers. A band of standard-cell rows about 40 um wide runs along each long
edge, between the edge and its macro row, for the port registers and the
spare cells, because a point on the edge above a 137 um macro would
otherwise be more than 150 um from any cell. APB, scan, resets and clocks
enter on the west edge.

Signals use Metal1 to Metal5. The grid uses Metal5 horizontal straps, which
cross every SRAM to reach its Metal4 supply pins, and TopMetal1 vertical
straps, which are the block's supply pins. Nothing is drawn on TopMetal2.

10.1 Unit Areas and Regions
---------------------------

Rows 2 and 3 and the placement regions are derived from the cell area of
each unit (flow setting ``KCA_UNIT_PLAN``, on in release 1.2). Flops keep
their unit's name through flat synthesis, and a logic cell is counted by
the unit whose flop, macro or port it reaches in the fewest stages. The
synthesis figure is taken after the floorplan's removal of ABC buffers and
the scan swap, and the routed figure on release 1.2's database after its
ECO round (clock tree, fillers, decap and diodes left out). The units,
their regions and the result on that database are given in the following
table.

=================  ==========  ==========  ==============================  =========  ===========================
Unit               Synthesis   Routed      Region (band, x in um)          Density    Result, release 1.2
                   (um2)       (um2)
=================  ==========  ==========  ==============================  =========  ===========================
Builder 0 to 3     178,717 to  197,452 to  rows 1 to 2, under the channel  --         centroids x 870, 1863,
(each)             179,773     200,742     between hit buffers p and p+1              2885 and 3877 um
Linker 0           145,910     158,990     rows 2 to 3, 308.7 to 1412.9    0.45       1,536 of 1,536 registers
                                                                                      south of row 2
Linker 1           146,785     160,906     rows 2 to 3, 1432.9 to 2543.7   0.45       1,536 of 1,536
Readout            162,997     183,467     rows 2 to 3 and down to row     0.48       1,531 of 1,531
                                           3's bottom, 2563.7 to 3333.0
Linker 2           146,604     160,790     rows 2 to 3, 3353.0 to 4463.5   0.45       1,536 of 1,536
Control            87,577      102,361     free                            --         centroid x 1124 um
Sequencer          25,784      36,234      free                            --         centroid x 2435 um
Ingress (each)     8,716 to    9,491 to    free                            --         north band
                   8,765       10,246
=================  ==========  ==========  ==============================  =========  ===========================

Every linker and readout register lies south of rows 1 and 2 and north of
row 3 or level with it (the readout's column reaches into row 3's band,
where no neighbour bank stands), and none of the 100 worst paths of the
three linker windows and of the evolution loop crosses a macro row
(``unit_rows.py --check`` and ``loop_rows.tcl`` on the release 1.2
database after its ECO round, both PASS). Release 1.1's plan, with
linker 2 across cell bank 3 and linker 1 north of row 2, and the
comparison of candidate plans are in the implementation record
"koocanusa-ca Unit Plan".

A region holds a unit's registers and the logic that feeds only them, and
it holds only during global placement. The planned density is that cell
area over the region. The column widths are set from those members, which
come to 145,734, 146,613, 162,478 and 146,565 um2 for linkers 0, 1, the
readout and linker 2. The plan is met when each linker and the readout
keep at least 95% of their registers on one side of every macro row and
none of the 100 worst paths of either one-cycle loop crosses a macro row
(``scripts/probes/unit_rows.py`` and ``scripts/probes/loop_rows.tcl``).

10.2 Macro Positions
--------------------

Between the macro rows the same rules hold as in release 1.1: row 1 at
y = 1,035.72 um with channels of 206.3 um, row 2 at 502.74 um and row 3
at 52.92 um, which leave a free height of 293.3 um between rows 2 and 3
(y = 199.7 to 493.0 um, each macro's pin halo of 9.78 um left out). A
linker column at 0.45 is then about 146,600 / 0.45 / 293.3 = 1,111 um
wide. No neighbour bank lies under the readout, so its column reaches
down to row 3's bottom edge (52.9 um) and is 162,478 / 0.48 / 440.1 =
769 um wide. With 20 um between columns, linker 0, linker 1, the readout
and linker 2 are centred in the core. Neighbour bank j is centred under
linker j's column. Cell banks 1 and 2 are centred between the linker
columns on either side of them, so the gap between cell banks j and j+1
lies over linker j. Every cell bank must also lie between the centres of
hit buffers p and p+1, where builder p sits, so a bank is held 20 um
inside those centres. The macro positions and columns are given in the
following table (lower-left corners and west edges, release 1.2).

=====  =============================  ====================================
Row    Macros or columns              x (um)
=====  =============================  ====================================
1      u_hit_buffer0..4 (R0)          216.5, 1125.6, 2034.7, 2943.8, 3853.0
2      u_cell_bank0..3 (R0)           289.4, 1198.6, 2650.1, 3886.1
3      u_neighbour_bank0..2 (MX)      509.3, 1636.8, 3556.8
--     linker 0, linker 1, readout,   308.7, 1432.9, 2563.7, 3353.0
       linker 2 columns (west edges)  (widths 1104.2, 1110.8, 769.3,
                                      1110.5)
=====  =============================  ====================================

Builder p lies between hit buffers p and p+1 and cell bank p, and linker
j between cell banks j and j+1 over neighbour bank j. The readout stream
pins are centred under the readout column.

11. Review Findings
===================

The design review table is in the design review document. Each row names the
test or run that covers it.
