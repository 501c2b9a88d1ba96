.. ==========================================================================
.. place.rst -- placement run at LANES = 4
.. ==========================================================================

===================================
koocanusa-ca Placement Run
===================================

1. Run
======

The run took the current RTL of the design file list through detailed
placement with ``make place`` (``LANES = 4``, 8 threads), on the outline of
the floorplan record. Every stage database is kept in the flow's results
folder. The stage times are given in the following table.

=========================  ==========  =====================================
Stage                      Time        Main step
=========================  ==========  =====================================
Synthesis                  2:11        Yosys and ABC, flat
Floorplan                  1:06        ABC buffers out, scan swap
Macros, rows, grid         0:11        three stages together
Global place without pins  0:28        scan stitched after it
Pins                       0:04        regions by port name
Global place               3:45        spares added after it
Resize and setup pass      7:53        ``repair_design`` 0:48, setup 4:19
Detailed place             3:36
Total                      19:29       wall time of ``make place``
=========================  ==========  =====================================

``repair_design`` found 1,554 fanout, 744 slew and 145 capacitance
violations and inserted 12,710 buffers on 1,936 nets. The setup pass then
resized 758 cells and inserted 375 buffers (+0.4% area). The design holds
98,209 instances at the end, 203 spare clusters among them.

2. Timing
=========

Timing was taken by ``make timing-place`` with the functional constraints
at the slow corner (5% derates early and late, 0.22 ns setup uncertainty,
ideal clocks, placement parasitics), scan flops and clock gates in place.
The totals are given in the following table.

=====================================  ==============  ===============
Figure                                 First attempt   This run
=====================================  ==============  ===============
WNS (ns)                               -12.75          -1.260
TNS (ns)                               -23,012         -303
=====================================  ==============  ===============

The first attempt had no setup pass at placement, so every fanout tree was
a chain of sg13g2_buf_1 at about 0.5 ns a stage. A second attempt with the
setup pass reached -1.857 ns and -2,091 ns. Barring sg13g2_buf_1 from the
placement repair gave this run, for one point more of utilization. The
target of -0.36 ns is missed by 0.9 ns.

The named path groups are given in the following table, with the worst
endpoint of each.

=========================  ==========  ===========================================
Group                      Slack (ns)  Worst endpoint
=========================  ==========  ===========================================
SRAM read paths            +0.271      u_cell_bank0.rd_data[0]
SRAM inputs                +0.282      u_cell_bank2.u_macro/A_ADDR[0]
Evolution loop             +2.255      u_readout.u_evolution.write_state_q[0]
Linker 0 loop              -0.664      u_linker0.g_lane[3].link_q
Linker 1 loop              -0.833      u_linker1.outer_address[7]
Linker 2 loop              -0.853      u_linker2.g_lane[2].link_q
=========================  ==========  ===========================================

The worst 20 endpoints of the ``clk`` group all start and end in one unit,
as given in the following table.

=====================  =========  ==================================================
Unit                   Paths      Slack (ns)
=====================  =========  ==================================================
u_builder2             5          -1.260 to -0.904 (w1_dphi, w1_dz)
u_builder1             7          -1.129 to -1.014 (outer_left)
u_builder0             6          -0.966 to -0.881 (slots)
u_linker2              2          -1.122, -0.992 (u_inner_stream.addr)
=====================  =========  ==================================================

The worst builder path runs from a cell queue entry through a select tree
(1.6 ns of buffers) and the dphi subtraction to ``w1_dphi``, 25 levels in
7.90 ns. The ``outer_left`` paths start at ``u_sequencer.slice_start``,
whose fanout tree across the builders takes 5 ns before three gates of
logic. Placement alone will not close either: the first needs a register
stage between the queue select and the subtraction, the second a local
copy of ``slice_start`` in each unit. Asynchronous groups are met at
placement with +1.80 ns or more.

Under the flow constraints, with ``scan_en`` and ``test_mode`` free, WNS is
-1.30 ns. The extra misses are test-only paths at the functional period:
``rst_n`` through the synchronizer bypass to every reset pin (-1.24 ns),
and ``presetn`` through the bypass into the core cut registers (-1.17 ns).
In shift mode they have 40 ns.

3. Congestion
=============

Global routing of the placed design (``flow/congestion.tcl``, capacity
reduced 0.65 on Metal2, 0.50 on Metal3 and 0.15 above) reports no overflow
on any layer. The usage is given in the following table.

=========  ===========  ==========  =========
Layer      Resource     Demand      Usage
=========  ===========  ==========  =========
Metal2     336,132      170,136     50.6%
Metal3     596,904      293,256     49.1%
Metal4     811,082      151,260     18.7%
Metal5     1,040,572    248,239     23.9%
Total      2,784,690    862,891     31.0%
=========  ===========  ==========  =========

The total wire length is 8.19 m over 96,221 nets.

4. Checks
=========

``make check-floorplan`` passes on the placed database. Its figures are
given in the following table.

=================================  =============================================
Check                              Figure
=================================  =============================================
Utilization, spares included       56.0% (band 50% to 58%)
Macro rows                         12 macros, rows 1 to 3 level, R0, R0, MX
Edge bands                         40.69 um north, 41.58 um south
Keep-outs                          0 rows in halos, 9 partial blockages
Pins by edge                       180 north, 67 south, 103 west
Routing layers                     Metal5 top, 0 shapes on TopMetal2
Scan chains                        7 x 1,873 to 1,874 on clk, 409 on pclk
Spare share                        203 flops, 2,436 gates, 2.69% of instances
Worst distance to a spare flop     137.0 um
Worst distance to tenth gate       136.4 um
=================================  =============================================

``make ci-place`` passes: each of the flow, functional and shift
constraints reads with no warning, ``check_setup`` is clean in each, the
macros are fixed, legal and apart, and no supply pin is open. The sign-off
tool's early run on the placed database passes its lock, sdc,
constrained and exceptions checks in both modes.

Each check was seen to fail on a bad input, as given in the following
table.

=====================================  ============================================
Bad input                              Result
=====================================  ============================================
``hit2_tdata[5]`` moved to the west    check_floorplan exits 1: pin on the west
edge of the placed database            edge, wanted north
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

* Placement WNS is -1.26 ns against a target of -0.36 ns, in the builders
  and the linkers (section 2).
* 74,165 cells after synthesis and 98,209 at placement lie above the cell
  ceiling of 62,000 in the sign-off limits. Most of the growth at
  placement is fanout buffering for the Liberty limit of 8.
* The SRAM fast view is at -55 C and the cells' at -40 C, the nearest the
  kit offers. Hold repair on the SRAM inputs runs after the tree with both
  corners loaded and was not reached in this run.
* Port budgets must be read again once the tree is built, so that
  ``at_mean_arrival`` gives reference pins. No post-tree hook exists yet.
* Scan chains were checked for structure only; no shift was simulated.
