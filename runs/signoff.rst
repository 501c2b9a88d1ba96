.. ==========================================================================
.. signoff.rst -- sign-off runs of the routed design
.. ==========================================================================

=================================
koocanusa-ca Sign-off Runs
=================================

1. Runs
=======

Run 16 is ``make signoff`` from a clean checkout (an empty build folder) of
commit 388c446. Synthesis, floorplan, placement and the clock tree were
built from that commit. Global routing stopped twice, and each fix was
committed and picked up by the stage stamps, which restarted the build at
global routing with every earlier stage unchanged:

- 388c446: global routing ended with 3 overflowing tiles, all at
  x = 2,686 um in the strips between the top and bottom macro rows and the
  core edge (Metal3 1, Metal5 2). Commit 5c04d81 lowered the Metal5
  reserve from 0.15 to 0.10 for global routing only.
- 5c04d81: global routing converged without overflow, and its repair then
  stopped after 20 minutes inside the router's incremental maze routing,
  with setup at -1.568 ns:

  .. code-block:: text

     [ERROR GRT-0183] Net net13115: heap underflow during 3D maze routing.

  net13115 is an ordinary signal net of seven pins without a non-default
  rule. Commit 985f888 skips the repair at global routing.
- 985f888: global routing without overflow, detailed routing with 0
  violations after two antenna rounds, fill, final database and GDS. The
  routing stages ran with 14 threads.

The flow stages of the final path took 1 h 42 min in all (the clock tree
24 minutes, most of it hold repair; detailed routing 53 minutes).
The sign-off command then ran on the result, both modes (``func``,
``shift``) at the slow, typical and fast corners, followed by the own
checks. The command took 18 minutes, the kit's DRC decks 18 of them. Its
verdict was ``SIGNOFF FAIL``: the only failed check was grid, because the
open item for the 54 unconnected supply pins of run 11 no longer failed
and its row had to go. With the row removed (commit 4501826), the target
was run again on the same build; that run is given in section 3.

The checkout sat outside the project's folder, so the lock check read
N/A there. In the working copy ``signoff run --only lock`` passes (2 of 2).

2. Results of Run 16
====================

The results of the sign-off command are given in the following table.

===========  ======  ====================================================
Check        Result  Figure or cause
===========  ======  ====================================================
lock         N/A     no locked copy beside the clean checkout
design       pass    14 of 14
size         pass    75,900 logic cells against the ceiling of 93,000
bench        pass    16 of 16 (slice cycles 477, 1,950, 1,902)
coverage     pass    99.5% lines, 98.8% branches
mutants      pass    2 of 2
gatesim      pass    24 of 24
equiv, rtl   pass    6 of 6 each (scan_en and test_mode at 0)
structure    pass    7 of 7
crossings    pass    6 of 6
placement    pass    3 of 3
macros       pass    11 of 11
grid         fail    every supply pin on its net; the stale open item
                     for run 11's 54 pins failed the check
antenna      pass    1 of 1
routing      pass    6 of 6
parasitics   pass    3 of 3
corners      pass    12 of 12
slack        open    setup -4.587 ns at slow (391 endpoints, TNS -650.3
                     ns); hold -0.229 / -0.179 / -0.184 ns at slow,
                     typical, fast (14, 40, 145 endpoints)
electrical   open    slew 202 pins at slow (worst 5.925 ns against
                     2.507), capacitance 38 pins, fanout 16 at one
                     gated-clock root
clocks       open    port-register skew 0.708 ns against 0.5 ns (36 of
                     305), clock-pin slew 341 ps at typical on 13 pins
sdc          pass    21 of 21
constrained  pass    19 of 19
exceptions   pass    3 of 3
power        pass    97.49 mW at typical on the workload run
lvs          pass    11 of 11 (SRAMs as the kit's black boxes)
drc          pass    3 of 3, the kit's main rules
ir           pass    0.125% (VDD) and 0.102% (VSS), static
goals        pass    slice cycles 477 against 2,560
===========  ======  ====================================================

The own checks on the same database are given in the following table.

=====================  ========  ==============================================
Check                  Result    Figure
=====================  ========  ==============================================
Utilization            miss      65.9% (target 52%, band 50% to 58%)
Spares                 pass      2.32% of 113,562 instances, 146.5 um to a
                                 flop, 148.8 um to the tenth gate
Pins, macros, layers   pass      north 180, south 67, west 103, TopMetal2 empty
Scan chains            pass      15,367 scan flops on 8 chains by clock
B provisions           pass      79 of 79 in the final netlist
TopMetal2 in the GDS   pass      0 shapes on TopMetal2 and TopVia2
Four-state reset       pass      no control output unknown after reset
Scan shift at 40 ns    pass      every chain returns its pattern at its length
=====================  ========  ==============================================

3. Repeat With the Open Items Updated
=====================================

``make signoff`` was run again in the same checkout at commit 4501826,
which only changes the open items. No flow stage was stale, so the target
went straight to the command (GDS streamed again from the same DEF) and
the own checks. Every figure equals run 16's, and the verdict is:

.. code-block:: text

   SIGNOFF OPEN koocanusa_ca (not signed off): 25 passed; open: slack,
   clocks, electrical; not applicable: lock, frozen, rebuilt, levels,
   faults, record

runs/signoff.csv holds the figures that this run wrote with ``--record``
(setup -4.587 ns, hold -0.229 ns, cell area 2,093,150 um2, wire length
7,525,800 um, power 97.49 mW).

4. Causes
=========

Setup. The worst path (-4.587 ns, func, slow corner) runs from the
neighbour queue head through the evolution engine's state lookup into
``readout_tdata[48]``, as in run 11. Three drive-1 gates drive the nets
that detour round the middle macro row:

.. code-block:: text

     4  222.39  1.409  1.154   7.068 ^ _147593_/Y (sg13g2_nand2_1)
     6  305.24  1.761  2.029   9.097 v _148054_/Y (sg13g2_inv_1)
     1  197.24  3.863  3.778  12.875 ^ _148932_/Y (sg13g2_a221oi_1)
                                     -4.587   slack (VIOLATED)

The fitted wire capacitance shows these nets to the repair at global
routing, which in run 12 took the design to -1.643 ns there; in run 16
that repair was skipped after the router stopped inside it, so the nets
kept the drivers that placement gave them (parasitics record).

Hold. The misses are at u_cell_bank2's data inputs (slow and typical) and
at scan inputs of the evolution engine's state registers (fast). Hold was
last repaired after the tree on placement estimates, with a margin of
0.1 ns; the repair at global routing would have seen the routes.

Electrical. The slew and capacitance misses are the same detoured nets, a
few long register outputs (u_sequencer.hit_count[31], 465 fF) and SRAM
data pins. The fanout miss (16 against 8) is the root buffer that the tree
builder put on u_linker2's window gate.

Clocks. 36 of the 305 port registers arrive more than 0.5 ns from their
mean (4.43 ns) at the slow corner, the worst u_ingress1.wr_data[21] by
0.708 ns. The ingress registers sit behind their own clock gates, on
branches of another depth than the readout's. Thirteen clock pins see up
to 341 ps of slew at the typical corner, the worst behind the neighbour
queue's entry gate 2.

Utilization. The tree, about 6,150 hold buffers from the repair after the
tree, the antenna diodes and the setup repair take the sized 52% to 65.9%.

5. Not Done
===========

The repair at global routing (GRT-0183) and the ECO stage on the routed
database (routing record) do not run yet, so setup, hold and the
electrical limits are as the tree's repair left them. The kit's extra DRC
rules and the density rules were not run. Run 11, the first sign-off run,
was made on an existing build and never reached a verdict (its DRC decks
with the extra rules ran for over 100 minutes); its figures are in the
run table.
