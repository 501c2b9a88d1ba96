.. ==========================================================================
.. clock_tree.rst -- clock tree runs 7 to 10 and the tree plan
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
