.. ==========================================================================
.. signoff.rst -- first full sign-off run of the routed design
.. ==========================================================================

=================================
koocanusa-ca First Sign-off Run
=================================

1. Run
======

``make signoff`` was run on the build of run 11: the floorplan to the tree
from commit 8bf60f3, routing and the final database from commit 7737bb2
(the RTL of commit 416697c). The flow stages were already built, so the
target went straight to the sign-off command with ``--record`` and then to
the own checks. The command judged both modes (``func``, ``shift``) at the
slow, typical and fast corners. The run was still in its DRC when the
results were recorded here: two of the kit's rule decks had run for 100
minutes on the 4.4 mm by 1.1 mm layout, and the IR check had not started.
So the run has no verdict yet, and runs/signoff.csv was not written.

2. Results
==========

The results of the sign-off command are given in the following table.

===========  ======  ==================================================
Check        Result  Figure or cause
===========  ======  ==================================================
lock         pass    the locked limits match
design       pass    14 of 14
size         pass    75,900 logic cells against the ceiling of 93,000
bench        pass    16 of 16 (slice cycles 477, 1,950, 1,902)
coverage     pass    99.5% lines, 98.8% branches
mutants      pass    2 of 2
gatesim      pass    24 of 24, synthesised and final netlists
equiv, rtl   pass    final netlist equal to the synthesised one and to
                     the RTL (scan_en and test_mode at 0)
structure    pass    7 of 7
crossings    pass    6 of 6
placement    pass    3 of 3
macros       pass    11 of 11
grid         miss    54 supply pins on no net
antenna      pass    1 of 1
routing      pass    6 of 6, no router marker, opens or shorts
parasitics   pass    3 of 3
corners      pass    12 of 12
slack        miss    setup -4.879 ns (542 endpoints), hold -0.083 ns
electrical   miss    slew 212 pins, capacitance 73 pins, fanout 1 pin
clocks       miss    port skew 0.93 ns, clock-pin slew 270 ps
sdc          pass    21 of 21
constrained  pass    19 of 19
exceptions   pass    3 of 3
power        pass    4 of 4
lvs          pass    11 of 11 (SRAMs as the kit's black boxes)
drc          open    two decks still running at 100 minutes
ir           open    not started (after DRC)
===========  ======  ==================================================

The own checks on the same database are given in the following table.

=====================  ========  ==============================================
Check                  Result    Figure
=====================  ========  ==============================================
Utilization            miss      65.4% (target 52%, band 50% to 58%)
Spares                 pass      2.35% of 112,228 instances, 140.8 um to a flop,
                                 145.6 um to the tenth gate
Pins, macros, layers   pass      north 180, south 67, west 103, TopMetal2 empty
Scan chains            pass      15,367 scan flops on 8 chains by clock
B provisions           pass      79 of 79 in the final netlist
TopMetal2 in the GDS   pass      0 shapes on TopMetal2 and TopVia2
Four-state reset       pass      no control output unknown after reset
Scan shift at 40 ns    pass      every chain returns its pattern at its length
=====================  ========  ==============================================

3. Causes
=========

Setup. The worst paths (-4.879 ns, func, slow corner) run from the
neighbour queue head through the evolution engine's state lookup into
``write_state_q`` and ``readout_tdata[49:48]``. Three drive-1 gates each
drive about 0.28 pF, 2.1 to 2.8 ns a stage:

.. code-block:: text

     8  130.25  0.418  0.408   5.335 ^ fanout10666/X (sg13g2_buf_2)
     3  279.66  2.603  2.127   7.962 v _149399_/Y (sg13g2_nand2_1)
     7  277.93  2.172  2.825  10.787 ^ _149401_/Y (sg13g2_inv_1)
     1  222.92  2.341  2.827  13.614 v _152502_/Y (sg13g2_a22oi_1)
                                     -4.879   slack (VIOLATED)

At placement the same loop had +1.45 ns. The state groups of the engine are
spread along the readout area, so the lookup's select nets grow to about a
millimetre once routed. The repair at global route stopped at -1.333 ns on
these endpoints, and nothing repaired them after routing (routing record,
section 3). The next other misses are the sequencer's clock gate enable
(-2.92 ns), whose gate sits about 2 ns ahead of the registers that launch
its enable in the tree.

Hold. The misses (-0.072 to -0.083 ns) are at u_cell_bank3's data inputs
and at the scan inputs of its read-data flops, where the estimate that the
hold repair used after the tree and at global route differs from the
extracted values.

Electrical. The slew and capacitance misses are the same long nets as the
setup misses, plus the SRAM data outputs (B_DOUT, 237.9 fF against 64 fF),
which drive their read-data flops across the channel. The fanout miss (16
against 8) is the root buffer that the tree builder put on u_linker2's
window gate.

Clocks. The port registers of ``clk`` arrive up to 0.93 ns from their mean
at the slow corner, against 0.5 ns, because the ingress and readout
registers sit on branches of different depth. Thirteen clock pins see up to
270 ps of slew at the typical corner, against 150 ps.

Grid. 54 supply pins of the 27 cells kept for the B stepping are on no net.
Their don't-touch marks kept them out of the grid's global connection. The
floorplan hook now clears them, and the run was floorplanned before that.

4. Not Done
===========

The repair after routing did not run (routing record, section 3), so the
figures above are those of the routed database as the flow left it. The
run was made on the existing build, not on a clean checkout. DRC and the
IR drop were not judged, and the own checks were run by hand with
``make -k own-checks`` while the command was still in its DRC.
