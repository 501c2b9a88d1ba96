.. ==========================================================================
.. integration.rst -- notes for chip integration
.. ==========================================================================

================================
koocanusa-ca Integration Notes
================================

1. Placement in the Chip
========================

The block is a hard macro of about 4:1 placed in the strip between the hit
clusterer (north) and the track fitter (south). Its long edges face those
two neighbours. The hit input pins are on the north edge, each layer's group
near its hit buffer, and the readout pins are on the south edge. Clocks,
resets, APB and scan pins are on the west short edge, toward the control
block.

The block uses Metal1 to Metal5 for signals and Metal5 and TopMetal1 for its
grid. TopMetal2 is free over the whole block for the chip's own routing and
supply. The supply pins are the TopMetal1 straps (VDD and VSS), which the
chip joins from TopMetal2.

2. Clocks and Resets
====================

The clocks and resets the chip must supply are listed in the following
table.

===========  ==========  ==================================================
Pin          Value       Requirement
===========  ==========  ==================================================
``clk``      137.5 MHz   Core clock, driven by a buffer of at most
                         sg13g2_buf_8 strength
``pclk``     50 MHz      APB clock, asynchronous to ``clk``
``rst_n``    low active  Asserted asynchronously, held at least 3 ``clk``
                         cycles
``presetn``  low active  Asserted asynchronously, held at least 3 ``pclk``
                         cycles
===========  ==========  ==================================================

Each reset clears only its own domain. The two may be applied in any order
and at any time. After either reset the APB side sends the cut set again,
and no slice is built until the core holds the whole set. Software can read
CUT_STATE to see when a new set is in use.

In scan shift both clock pins carry the 25 MHz test clock, ``scan_en`` and
``test_mode`` are high, and the eight chains run from ``scan_in[k]`` to
``scan_out[k]``. Chains 0 to 6 are clocked by ``clk`` and chain 7 by
``pclk``.

3. Port Timing
==============

The port budgets are given in the following table. They count from the mean
clock arrival at the block's port registers, so the chip sees them at the
clock pin with the block's insertion delay already included in the block's
timing views.

===================  ==========  ==============  =====================
Ports                Clock       Outside delay   Load or driver
===================  ==========  ==============  =====================
``hitN_*``           ``clk``     3.3 ns          sg13g2_buf_4, 10 fF
``readout_*``        ``clk``     2.9 ns          sg13g2_buf_4, 10 fF
APB                  ``pclk``    11 ns           sg13g2_buf_4, 20 fF
other inputs         ``clk``     2.9 ns          sg13g2_buf_4, 10 fF
all, scan shift      both        10 ns           sg13g2_buf_4, 10 fF
===================  ==========  ==============  =====================

4. Software Sequence
====================

After power-up both resets are applied. Software then writes the cut
registers, optionally inside a CUT_CONTROL.hold window so that a partial set
is never committed, and waits for CUT_STATE bit 1. The hit streams can start
at any time. Slices are built once the cut set is committed.
