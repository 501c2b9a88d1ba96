.. ==========================================================================
.. parasitics.rst -- wire parasitics, placement density and repair order
.. ==========================================================================

====================================================
koocanusa-ca Run Record: Parasitics and Repair Order
====================================================

1. Why
======

Run 11 left the repair at global routing at -1.333 ns (slow corner) and
read -4.879 ns in the sign-off run on the routed design, on the same
paths: the evolution engine's state lookup from the neighbour queue head,
and the sequencer's clock gate enable. The three worst stages of the worst
path are drive-1 gates (sg13g2_nand2_1, sg13g2_inv_1, sg13g2_a22oi_1) that
sat unchanged at the same places from placement to the final database,
each driving 0.20 to 0.27 pF (2.1 to 2.8 ns a stage).

Read from the final DEF of run 11 and the sign-off extraction at the slow
corner:

======================  ==========  ============  =====================
Net (driver)            Pins apart  Routed        Of which on Metal5
======================  ==========  ============  =====================
_078805_ (nand2_1)      491 um      1,270 um      824 um
_078807_ (inv_1)        534 um      1,194 um      691 um
_081908_ (a22oi_1)      332 um      936 um        704 um
======================  ==========  ============  =====================

The drivers lie on both sides of the middle macro row (y = 359 um and
673 um; the cell banks span y = 498 to 617 um), so the wires run along the
row on Metal5 to a gap between two cell banks and back. The registers of
the evolution engine were split the same way: 780 of 2,103 above the row
and 1,323 below it, over x = 2,290 to 3,010 um, which is where
u_cell_bank2 stands.

2. Wire capacitance
===================

``flow/fit_rc.py`` fits capacitance per unit length by layer to the routed
length by layer (from the DEF) and the extracted total capacitance (from
the SPEF, with its C_UNIT) of the 23,984 signal nets of 50 um and more of
run 11. At the slow corner (pF/um):

=======  ==============  ==============
Layer    Platform        Fit (run 11)
=======  ==============  ==============
Metal2   1.691E-04       1.644E-04
Metal3   1.828E-04       1.733E-04
Metal4   1.665E-04       2.018E-04
Metal5   0.857E-04       2.041E-04
Whole    1.731E-04       2.013E-04
=======  ==============  ==============

The platform's Metal5 value is less than half of the fit, and the long
detours are mostly on Metal5, so global routing's estimate of those nets
was about half of the extracted value. The fitted values are in
``flow/set_rc.tcl`` (``LAYER_PARASITICS_FILE``), with the sign-off
extraction's via resistances. They are the slow corner's; the fast corner
reads 0.88/1.12 of that, which the hold margin (now 0.10 ns) has to cover.
A resistance fit by the same method was noisy (vias and layers collinear)
and was not used.

Slew and load margins of 20% (``SLEW_MARGIN``, ``CAP_MARGIN``) make the
repair buffer long nets before the estimate reaches the Liberty limit:
run 11's 212 routed slew misses were on nets whose estimate had been just
under it.

3. Placement density and repair after legalization
==================================================

Runs 12 to 15 start from the committed flow with the fitted capacitance
and a setup pass after detailed placement (``place_detail_repair.tcl``).
Figures at the slow corner, func mode.

=====  =======  ==================  ======================  ==================
Run    Density  Placed WNS / TNS    After the tree          Global routing
=====  =======  ==================  ======================  ==================
12     0.60     -0.108 / -0.92      -0.765 (6,148 hold      no overflow
                                    buffers)
13     0.70     -0.047 / -0.09      -1.498 (911)            overflow left
                                                            after 30 rounds,
                                                            stopped
14     0.65     -0.13 / -4.6        -2.411 (925)            overflow left
                                                            after 30 rounds,
                                                            stopped
15     0.65     run 14's placement  -0.613 with the setup   not run
                                    pass after hold
=====  =======  ==================  ======================  ==================

- The setup pass after legalization brings placed WNS from -0.850 ns
  (run 10) to -0.108 ns (run 12): the legalizer had moved the cells that
  the repair after buffering had sized.
- At 0.70 (run 13) all 2,103 evolution registers sit below the middle row
  and the placement's route estimate is 3.7% shorter than at 0.60
  (8,108,179 against 8,422,552 um, no overflow). After the tree and the
  hold buffers, global routing still had 250 to 440 overflowing tiles
  after 30 rounds and began to drop the clock nets' non-default rules, so
  run 13 was stopped; run 14 at 0.65 went the same way. The density stays
  at 0.60, which routes.
- In run 14 the tree's repair ended at 0.000 ns setup, and legalizing its
  hold buffers moved cells by up to 169 um and took setup to -2.411 ns
  (u_builder2's window start, a 20-gate chain pulled apart). A setup pass
  after that legalization (``cts_post.tcl``) reached +0.006 ns in run 15,
  and -0.613 ns after legalizing again.
- Run 12 inserted 6,148 hold buffers against 911 and 925 in runs 13 and
  14; the cause was not looked into.

4. Not done
===========

- The repair at global routing with the fitted capacitance reached
  -1.643 ns in run 12, against -1.333 ns on the platform's values in
  runs 10 and 11 (run 11 read -4.879 ns routed). No routed run has had that repair
  yet: in run 16 it stopped inside the router (GRT-0183) and was skipped,
  so whether its figure now matches the routed one is not known
  (sign-off record).
- The fence or region that would keep the evolution engine on one side of
  the middle row was not tried.
