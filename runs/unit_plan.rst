.. ==========================================================================
.. unit_plan.rst -- macro rows 2 and 3 and unit regions from unit areas
.. ==========================================================================

=====================================
koocanusa-ca Unit Plan
=====================================

1. Cause
========

Release 1.1 closes setup only through its ECO round. Its final database
before the round read -4.06 ns at slow on 36 endpoints, all in linker 2
(closure record, section 10), while placement and the tree read no miss,
because the estimates take linker 2's window loop straight across cell
bank 3. The band between the cell-bank row (row 2) and the neighbour-bank
row (row 3) holds the readout region in its middle (x 2383 to 3494 um),
which is where linkers 1 and 2 would sit at their gaps (x 2300 to 2640 and
3236 to 3577 um). Linker 1 is pushed north of row 2 and linker 2 spreads
over both sides of cell bank 3, while the band's two ends, west
of neighbour bank 0 and east of neighbour bank 2, stay nearly empty.

The unit areas show that the band can hold all four units side by side.
Each linker needs about 1,070 um of the band's width at 0.45, and the
readout needs 750 um at 0.48 if its column reaches down to the south band
where no neighbour bank lies. That is 4,012 um of the core's 4,919.5 um.

2. Unit Areas
=============

``scripts/probes/unit_area.py`` counts each unit's flops by name and each
logic cell by the unit whose flop, macro or output port it reaches in the
fewest stages (the rule of the floorplan record, section 1). The figures
of release 1.1 (run 22 databases) are given in the following table.

=================  ==============  ==============  ==============
Unit               Floorplan       Routed,         Routed,
                   (um2)           ``base`` (um2)  ``base_eco1``
                                                   (um2)
=================  ==============  ==============  ==============
Builder 0          179,773         199,308         200,342
Builder 1          179,591         198,461         200,478
Builder 2          179,156         197,271         198,129
Builder 3          178,717         197,271         199,279
Linker 0           145,910         159,488         160,475
Linker 1           146,785         159,611         162,278
Linker 2           146,604         161,400         163,802
Readout            162,997         183,136         184,593
Control            87,577          103,664         103,827
Sequencer          25,784          34,018          35,328
Ingress, mean      8,739           10,408          10,593
Macro wrappers     51,690          84,732          90,508
and ports
Clock tree, ties   434             250,786         254,370
and unowned
Total              1,528,893       2,001,843       2,027,034
=================  ==============  ==============  ==============

The floorplan figure is taken on the synthesised netlist after ABC's
buffers are stripped and every flop is swapped for its scan twin
(``2_1_floorplan.odb``). The routed figures are taken on ``6_final.odb``
and leave out fillers and antenna diodes. The total also holds the spare
clusters (19,661 um2 routed) and the top level. Routing adds 10% to 13% to
each builder and linker and to the readout. Half of the growth of 498,141
um2 is the clock tree and the tie cells, which belong to no unit.

3. Plan
=======

With ``KCA_UNIT_PLAN = 1``, ``flow/macro_place.tcl`` places row 1 as before
and then sources ``flow/unit_plan.tcl``, which builds the rest of the
floorplan from the units' areas (specification, section 10):

* The members of each linker and of the readout are its registers and the
  logic that feeds only them. Every register, macro and output port labels
  its fan-in with its unit, and a gate reached from two units is marked
  shared. The rule and the readout's members (9,301 cells, 162,478 um2)
  are those of release 1.1's readout region.
* Each of the four units gets a column between rows 2 and 3, sized for
  ``KCA_LINKER_DENSITY`` (0.45) or ``KCA_READOUT_DENSITY`` (0.48), placed
  west to east in the order of ``KCA_UNIT_ORDER``, 20 um apart
  (``KCA_UNIT_SPACING``) and centred in the core. The readout's column
  reaches down to row 3's bottom edge, since no neighbour bank lies under
  it.
* Neighbour bank j is centred under linker j's column, and the cell banks
  are set so that the gap between cell banks j and j+1 lies over linker j.
  A cell bank also stays between the centres of hit buffers p and p+1,
  20 um inside them (trial ``up_mid2``), which ``check_floorplan`` wants.
* The columns are regions for global placement only, removed with the
  others in ``place_global_post.tcl``. No channel blockage is set, because
  the global placer counts partial blockages as fixed area inside every
  region (GPL-0017).
* The readout stream pins are centred under the readout's column
  (``io_pins.tcl``), and the repair at global routing runs
  (``SKIP_INCREMENTAL_REPAIR = 0``).

With the setting at 0 every script takes its old path. A floorplan of the
default settings (variant ``def``, 1 thread) has the same macro places,
region, members, blockages, rows and instance count as release 1.1's
``2_floorplan.odb``, and ``SKIP_INCREMENTAL_REPAIR`` still reads 1.

Three trials were run, all on the same synthesis, which equals release
1.1's netlist except for source paths in its attributes. They are given in
the following table.

=============  ======================================  =======================
Trial          Column order and outer cell banks       Reached
=============  ======================================  =======================
``up_mid``     linker 0, linker 1, readout, linker 2;  global routing (2
               cell banks 0 and 3 half a linker pitch  threads)
               beyond linkers 0 and 2
``up_mid2``    as ``up_mid``, cell banks 0 and 3       global routing (4
               pulled in to their hit buffers          threads)
``up_east``    linker 0, linker 1, linker 2, readout   placement, stopped
=============  ======================================  =======================

4. Comparison
=============

Each figure is at the slow corner with the flow's constraints. The global
placement figures are taken on ``3_3_place_gp.odb``, the placement ones on
``3_place.odb`` with placement estimates (``up_east``: on
``3_4_place_resized.odb``, before detailed placement). The global-route
figures come from ``scripts/probes/loop_rows.tcl`` with ``GLOBAL_ROUTE=1``,
which routes the database again in its own session with the flow's layer
adjustments, reads the SDC again against the built tree and times every
register endpoint, ports left out. Release 1.1 is timed on run 22's
``5_1_grt.odb``, which had no repair at that stage, and ``up_mid`` both
before (``4_cts.odb``) and after (``5_1_grt.odb``) its stage's repair. A
loop's figure is the worst endpoint slack among its 100 worst paths. The
plans compare as follows.

==========================  ===========  ===========  ===========  ===========
Figure                      Release 1.1  ``up_mid``   ``up_mid2``  ``up_east``
==========================  ===========  ===========  ===========  ===========
Registers on one side of    100 / 65.0   100 / 100 /  100 / 100 /  100 / 100 /
row 2, global placement     / 77.0 /     100 / 100%   100 / 100%   100 / 100%
(linker 0 / 1 / 2 /         100%
readout)
``unit_rows.py --check``    FAIL (2)     PASS         PASS         PASS
Local density, global       54.0 / 52.0  56.7 / 55.8  57.0 / 55.7  55.2 / 55.5
placement (linker 0 / 1 /   / 58.9 /     / 57.4 /     / 56.9 /     / 54.3 /
2 / readout)                52.0%        54.8%        55.0%        54.2%
Builder centroids, x (um)   966, 1836,   977, 1875,   1015, 1881,  993, 1865,
                            3164, 4058   3053, 3916   3044, 3890   3015, 3830
``check_floorplan`` on      --           FAIL (cell   PASS         not run
``3_3_place_gp.odb``                     banks 0, 3)
Placement repair, first     -0.022 ns    -0.109 ns    -0.102 ns    -0.827 ns
pass, worst endpoint        (readout     (readout     (builder 1)  (readout
                            stream)      cell read)                cell read)
Placement, registers        -0.013 ns,   +0.002 ns    -0.005 ns,   -0.827 ns,
                            1 endpoint                1 endpoint   13
                                                                   endpoints
Loop paths crossing a       36 of        0            0            0
row, placement              linker 1,
                            100 of
                            linker 2
Setup / hold after the      +0.005 /     +0.004 /     +0.006 /     not run
tree                        +0.099 ns    +0.094 ns    +0.081 ns
First global route,         0, 9.62 m    0, 9.21 m    0, 9.22 m    not run
overflow and length
Global routes before the    -4.219 ns,   -0.230 ns,   -0.254 ns,   not run
stage's repair, registers   TNS -26.31,  TNS -3.42,   TNS -3.07,
                            66           42           27
Global routes after the     no repair    -0.043 ns,   -0.011 ns,   not run
stage's repair, registers                TNS -0.080,  TNS -0.019,
                                         4            3
Loop worst after the        -0.147 /     +0.035 /     +0.034 /     not run
stage (linker 0 / 1 / 2 /   -0.390 /     +0.152 /     +0.083 /
evolution)                  -4.219 /     +0.398 /     +0.330 /
                            -0.183 ns    +0.176 ns    -0.011 ns
Loop paths crossing a       6 of         0            0            not run
row, global routes          linker 1,
                            100 of
                            linker 2
SRAM inputs over 0.595 ns,  77           51 (1.483    117 (1.389   not run
before the stage's repair   (1.634 ns)   ns)          ns)
SRAM inputs over 0.595 ns,  --           1 (0.641     0 (0.516     not run
after the stage's repair                 ns)          ns)
Global routing stage run    4 min 49 s   26 min 28 s  19 min 19 s  not run
time                        (8 threads)  (2 threads)  (4 threads)
==========================  ===========  ===========  ===========  ===========

The local density is the mean cell density of the 50 um bins around each
unit's named cells (``scripts/probes/unit_density.py``). Global placement
packs every unit to about the target density, so the figure moves little,
while the regions keep each linker and the readout on one side of row 2.

5. Cause and Choice
===================

With its own column, linker 2 stays south of row 2 and its window loop
no longer runs round cell bank 3. On global routes before any repair at
that stage, the worst register endpoint moves from linker 2's ``link_q``
at -4.219 ns to -0.230 ns, and total negative slack from -26.31 to
-3.42 ns. The first global route is 4% shorter (9.21 m against 9.62 m) and
has no overflow.

The readout is the unit that pays for the plan. Its cell reads ask each
cell bank's port for a grant in the same cycle (``cell_req`` to
``readout_gnt`` through ``kca_cell_port``), so its distance to cell bank 0
counts twice in one path. In ``up_mid`` that distance is about 2.6 mm
(1.9 mm in release 1.1), and placement repair ended its first pass at
-0.109 ns on ``u_readout.cell_read_address[7]``, which the later passes
mended. In ``up_east`` the readout's column lies at the east end, 3.6 mm
from cell bank 0. The same path stayed at -0.827 ns through both repair
passes of placement, and its ``repair_design`` spent about 8 minutes on
one stretch of nets (a first attempt was stopped there after 12 minutes
without progress). It was stopped in detailed placement and not taken
further. The readout therefore sits between linkers 1 and 2.

``up_mid`` placed cell banks 0 and 3 half a linker pitch beyond linkers 0
and 2, which took them past the centres of hit buffers 0 and 4.
``check_floorplan`` wants cell bank p between hit buffers p and p+1 and
failed ``up_mid``'s global placement on both. The plan now pulls a bank in
to 20 um inside those centres (``up_mid2``), which also brings cell bank 0
160 um closer to the readout. In ``up_mid2`` the readout's cell read left
the worst list at placement, ``check_floorplan`` passes on its global
placement, and after the repair at global routing it reads -0.011 ns on 3
register endpoints (the evolution engine's ``write_state_q[1]`` and
``[0]``, the sequencer's ``sample_slice[40]``), with every SRAM input
under its limit (worst 0.516 ns at cell bank 2's ``A_DIN[0]``). Its hold
after the tree is 18 ps lower than release 1.1's (+0.081 ns against
+0.099 ns), and before the repair at global routing it had more SRAM
inputs over the limit than ``up_mid`` (117 against 51), which that
repair's ``repair_design`` mended with 145 buffers.

``up_mid2`` is the plan, and ``KCA_UNIT_ORDER`` defaults to its order.

6. Repair at Global Routing
===========================

Release 1.1 skips the repair at global routing, because it stopped run 16
with GRT-0183 while the clock nets carried the tree's non-default rule
(closure record, section 5). ``grt_setup.tcl`` has since taken the rule off
before global routing, and with the unit plan the stage repairs again. In
``up_mid`` (2 threads) it ran to the end without a router error:

.. code-block:: text

    [INFO GRT-0018] Total wirelength: 9209491 um
    [INFO RSZ-0034] Found 58 slew violations.
    [INFO RSZ-0038] Inserted 62 buffers in 62 nets.
    [INFO RSZ-0094] Found 52 endpoints with setup violations.
           0* | ... |   -0.278 |      -36.2 |       -5.6 |     52 | u_linker1.candidate_tally\[6\]...
        final | ... |    0.002 |      -31.9 |        0.0 |      0 | u_readout.readout_tdata\[49\]...
    [INFO RSZ-0032] Inserted 360 hold buffers.
    5_1_grt                         1587           2613 5dbcb3eabe90383ef212

The stage took 26 min 28 s at 2 threads with a peak of 2.6 GB, of which
pin access took 19 min, the first route 1 min 33 s, ``repair_design``
53 s and ``repair_timing`` 2 min 56 s. Timed again on fresh global routes
of the stage's database, ``up_mid`` reads -0.043 ns on 4 register
endpoints (``readout_tdata[48]`` and ``[49]``, builder 0's
``fresh_phi_low[0]``) and one SRAM input at 0.641 ns against 0.595 ns
(cell bank 2's ``A_DIN[2]``).

In ``up_mid2`` (4 threads) the stage's repair went from -0.512 ns on 130
endpoints to +0.001 ns, after 145 buffers from ``repair_design`` on 140
slew and 5 capacitance violations, and added 433 hold buffers. The stage
took 19 min 19 s with a peak of 2.6 GB, of which pin access took 11 min
25 s, the first route 1 min 29 s, ``repair_design`` 1 min 6 s and
``repair_timing`` 3 min 28 s. Release 1.1's stage took 4 min 49 s at 8
threads without the repair. Both trials end with no overflow and within
the aim of about -0.3 ns of setup on global routes.

7. Checks
=========

Two probes judge the plan, and each was seen to fail on release 1.1's
placement:

* ``scripts/probes/unit_rows.py DB --check`` counts, for each linker and
  the readout, the registers north of, level with and south of every
  macro row, and fails a unit with more than 5% on the smaller side of any
  row. On release 1.1's ``3_3_place_gp.odb`` it fails linkers 1 and 2:

  .. code-block:: text

      u_linker1  row at y  514.1 um  north   538  level    64  south   934  one side  65.0%  FAIL
      u_linker2  row at y  514.1 um  north   353  level    58  south  1125  one side  77.0%  FAIL
      unit_rows: FAIL (2)

* ``scripts/probes/loop_rows.tcl`` finds the 100 worst paths of each
  linker's window loop (every path between registers of that linker) and
  of the evolution loop (readout registers to the evolution engine), and
  fails if any of them has cells both north and south of one macro row.
  It fails rather than skips when the database, the macro rows, a loop's
  registers or its paths are missing. On release 1.1's ``3_place.odb``:

  .. code-block:: text

      linker 1 window    paths 100  worst   0.499 ns  crossing a macro row  36
        first: u_linker1.candidate_tally[8]$_DFFE_PN0P_/D, row at y = 514 um
      linker 2 window    paths 100  worst   0.615 ns  crossing a macro row 100
      loop_rows: FAIL (2 loops cross a macro row)

Both pass on every database of ``up_mid``, ``up_mid2`` and ``up_east``
that was read. Each probe ends with its verdict line and exits with 1 on a
failure. The window loop is taken as every path between one
linker's registers, which also holds the paths of the test stage after the
window (``pick_curv_high`` to ``link_q``), so it is wider than the loop of
the specification, section 9.2.

8. Not Run
==========

* No trial was taken to detailed routing, the final report, an ECO round
  or a sign-off run, so the plan's routed timing, slew, clock-pin slew,
  hold at the fast corner, power and IR drop are not known.
* The trials ran at 2 to 4 threads, not at the release's 8, so their run
  times do not compare directly with release 1.1's, and their results may
  differ in detail from an 8-thread run.
* ``up_east`` was not taken past placement, and ``up_mid``'s hold figures
  at the fast corner were not read.
* Only two column orders were tried. Taller linker columns beside the
  neighbour banks, other densities and a readout column nearer cell bank
  0 were not.
* ``check_floorplan`` was run on the global placement of ``up_mid`` and
  ``up_mid2`` only. The stage stamps (``flow/stage_stamps.py``) do not
  hash ``flow/unit_plan.tcl`` or the ``KCA_UNIT_*`` settings, so each trial
  used a variant of its own.
