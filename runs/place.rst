.. ==========================================================================
.. place.rst -- placement runs at LANES = 4
.. ==========================================================================

===================================
koocanusa-ca Placement Run
===================================

1. Run
======

The run took the RTL of the design file list, as it stood when the flow was
first committed, through detailed placement with ``make place``
(``LANES = 4``, 8 threads) on the current outline of the floorplan record.
Every stage database is kept in the flow's results folder. The stage times
are given in the following table.

=========================  ==========  =====================================
Stage                      Time        Main step
=========================  ==========  =====================================
Synthesis                  2:07        Yosys and ABC, flat
Floorplan                  1:10        ABC buffers out, scan swap
Macros, rows, grid         0:09        three stages together
Global place without pins  0:29        scan stitched after it
Pins                       0:03        regions by port name
Global place               4:36        spares added after it
Resize and setup pass      12:05       ``repair_design`` 0:51, setup 8:07
Detailed place             3:52
Total                      24:49       wall time of ``make place``
=========================  ==========  =====================================

``repair_design`` found 1,585 fanout, 759 slew and 166 capacitance
violations and inserted 12,944 buffers on 2,009 nets. The setup pass then
resized 893 cells and inserted 583 buffers (+0.4% area). The design holds
100,866 instances at the end, 203 spare clusters among them.

2. Timing
=========

Timing was taken by ``make timing-place`` with the functional constraints
at the slow corner (5% derates early and late, 0.22 ns setup uncertainty,
ideal clocks, placement parasitics), scan flops and clock gates in place.
Four runs led here. The totals are given in the following table.

=========================================  ==========  ===========
Run                                        WNS (ns)    TNS (ns)
=========================================  ==========  ===========
No setup pass at placement                 -12.75      -23,012
Setup pass after ``repair_design``         -1.857      -2,091
sg13g2_buf_1 barred from placement repair  -1.260      -303
Channel blockages at 50%, later RTL        -1.427      -177
=========================================  ==========  ===========

Without the setup pass every fanout tree was a chain of sg13g2_buf_1 at
about 0.5 ns a stage. The third run had its channel blockages at 0.5%
instead of 50% (a unit slip that ``check_floorplan`` now catches). The last
run also took in builder and control changes, which moved the worst path
from the builders to the control counters. The target of -0.36 ns is
missed by 1.07 ns.

The named path groups of the last run are given in the following table,
with the worst endpoint of each.

=========================  ==========  ===========================================
Group                      Slack (ns)  Worst endpoint
=========================  ==========  ===========================================
SRAM read paths            +0.210      u_cell_bank0.rd_data[0]
SRAM inputs                +0.789      u_cell_bank1.u_macro/A_ADDR[5]
Evolution loop             +1.522      u_readout.u_evolution.g_group[5]
Linker 0 loop              -1.133      u_linker0.g_lane[1].link_q
Linker 1 loop              -1.180      u_linker1.slot_stale[5]
Linker 2 loop              -0.851      u_linker2.outer_address[7]
=========================  ==========  ===========================================

The worst 20 endpoints of the ``clk`` group are grouped by launching and
capturing unit in the following table.

==========================  =======  ==============================================
Start to end unit           Paths    Slack (ns)
==========================  =======  ==============================================
u_control                   13       -1.427 to -1.309 (u_core_regs.u_hit_drops)
u_linker1                   3        -1.180 to -1.084 (slot_stale, candidate)
u_linker0                   2        -1.133, -1.109 (g_lane link_q)
u_builder1                  1        -1.155 (outer_next)
u_sequencer to u_builder1   1        -1.150 (pair_full)
==========================  =======  ==============================================

The HIT_DROPS counter adds the five drop pulses into a 16-bit saturating
count through a ripple carry of about 30 levels, and its input register
``hit_drop_q[1]`` drives a 0.28 pF wire from the ingress side (1.4 ns).
The linker paths run through the window's candidate select, and in the
third run the builder paths ran from a cell queue entry through 1.6 ns of
select buffers and the dphi subtraction (25 levels), or from
``u_sequencer.slice_start`` through 5 ns of fanout tree. Placement alone
will not close these: they need a register stage after the pulse sum, the
queue select and the candidate select, and a local copy of
``slice_start`` in each unit. Asynchronous groups are met with +1.78 ns
or more.

Under the flow constraints, with ``scan_en`` and ``test_mode`` free, WNS is
-1.49 ns. The extra misses are test-only paths at the functional period:
``rst_n`` through the synchronizer bypass to every reset pin (-1.25 ns),
and ``presetn`` through the bypass into the core cut registers (-1.49 ns).
In shift mode they have 40 ns.

3. Congestion
=============

Global routing of the placed design (``flow/congestion.tcl``, capacity
reduced 0.65 on Metal2, 0.50 on Metal3 and 0.15 above) reports no overflow
on any layer. The usage is given in the following table.

=========  ===========  ==========  =========
Layer      Resource     Demand      Usage
=========  ===========  ==========  =========
Metal2     336,132      175,631     52.3%
Metal3     596,904      302,178     50.6%
Metal4     811,082      161,716     19.9%
Metal5     1,040,572    242,283     23.3%
Total      2,784,690    881,808     31.7%
=========  ===========  ==========  =========

The total wire length is 8.38 m over 98,878 nets.

4. Checks
=========

``make check-floorplan`` passes on the placed database. Its figures are
given in the following table.

=================================  =============================================
Check                              Figure
=================================  =============================================
Utilization, spares included       56.6% (band 50% to 58%)
Macro rows                         12 macros, rows 1 to 3 level, R0, R0, MX
Edge bands                         40.69 um north, 41.58 um south
Keep-outs                          0 rows in halos, 9 blockages at 50%
Pins by edge                       180 north, 67 south, 103 west
Routing layers                     Metal5 top, 0 shapes on TopMetal2
Scan chains                        7 x 1,888 to 1,889 on clk, 409 on pclk
Spare share                        203 flops, 2,436 gates, 2.62% of instances
Worst distance to a spare flop     140.7 um
Worst distance to tenth gate       142.4 um
=================================  =============================================

``make ci-place`` passes: each of the flow, functional and shift
constraints reads with no warning, ``check_setup`` is clean in each, the
macros are fixed, legal and apart, and no supply pin is open. The sign-off
tool's early run on the placed database of the third run passed its lock,
sdc, constrained and exceptions checks in both modes.

Each check was seen to fail on a bad input, as given in the following
table.

=====================================  ============================================
Bad input                              Result
=====================================  ============================================
``hit2_tdata[5]`` moved to the west    check_floorplan exits 1: pin on the west
edge of the placed database            edge, wanted north
Channel blockages at 0.5% (third run)  check_floorplan exits 1: no blockage at 50%
Missing database                       check_floorplan exits 1
``readout_tready`` misspelt in the     ci_checks exits 1: port not found, one
functional constraints                 input port without a delay
Grid without the SRAM Metal5 straps    check_power_grid -floorplanning fails
                                       with unconnected VDD! and VDDARRAY!
=====================================  ============================================

5. Layout
=========

The placed design is shown in ``place.png``: macros in blue, builders
green, linkers red, readout brown, control pink, ingress cyan, other cells
grey and spare clusters black, with the channel blockages outlined in
orange and signal pins in red.

6. Open Items
=============

* Placement WNS is -1.43 ns against a target of -0.36 ns, in the control
  counters, the linkers and the builders (section 2).
* 77,554 cells after synthesis of the latest RTL and 100,866 at placement
  lie above the cell ceiling of 62,000 in the sign-off limits. Most of the
  growth at placement is fanout buffering for the Liberty limit of 8.
* The latest RTL fills 53.3% of the outline at sizing. The outline is to be
  derived again at RTL freeze.
* The SRAM fast view is at -55 C and the cells' at -40 C, the nearest the
  kit offers. Hold repair on the SRAM inputs runs after the tree with both
  corners loaded and was not reached in these runs.
* Port budgets must be read again once the tree is built, so that
  ``at_mean_arrival`` gives reference pins. No post-tree hook exists yet.
* Scan chains were checked for structure only; no shift was simulated.
