.. ==========================================================================
.. eco_b.rst -- B stepping as a metal-only ECO on run 16
.. ==========================================================================

======================================
koocanusa-ca B Stepping Metal-Only ECO
======================================

1. Change
=========

The B stepping (Specification, section 5.4) was made from run 16's routed
database (A, outline 4391.04 x 1115.10 um) by reconnecting cells that A
already carries. No cell was added, moved or removed, and the base layers
(diffusion, poly, contact) and the fill are A's. The change has two parts:

* Split-half link. In each of the 12 lanes the second input of the kept
  link OR (``u_linkerN.g_lane[k].u_split_link.u_cell``, pin B) moves from
  its tie-low net to the lane's kept ``split_term`` net.
* STATUS bit 7. The spare flop nearest to ``link_overflow_flag`` becomes
  the new arrival register ``u_control.u_core_regs.link_overflow_q``. Its D
  input is the OR of the three ``links_over_four`` nets, and its Q is ORed
  into the flag's existing D input.

Two runs are recorded. B ECO 1 used the first version of the script and
ended with 6 antenna violations, because the antenna repair by jumpers did
not change any routed net. B ECO 2 is the result given below.

2. Procedure
============

The commands of B ECO 2 and their times (4 threads) are given in the
following table. The folders were those of the work area, passed as
``B_DIR=build/b_eco/b B_WORK=build/b_eco/flow B_CORES=4``, with A's run 16
results linked into ``build/b_eco/flow/results/.../base``.

================  ========  ==================================================
Command           Time      Result
================  ========  ==================================================
make b-synth      2 min     B's RTL through the flow's Yosys script and
                            settings, as flow variant ``b_synth``
make b-eco        60 min    ``flow/eco_b.tcl``, final report and GDS of flow
                            variant ``b``
make b-signoff    32 min    sign-off command on variant ``b``
scan shift        7 min     ``tests/scan_shift/run.sh`` on variant ``b``
================  ========  ==================================================

The script finds every object by name rule and by query, so it does not
depend on run 16's instance names. The kept ORs and nets are found by the
names that synthesis keeps, the new register's name is read from B's
synthesised netlist, and each spare is the nearest free one of its master
(every input tied, no load) to the point that it serves. The rules are:

* The new register is the free spare flop nearest to STATUS bit 7. Its
  reset is the flag's reset net. It joins the scan chain ahead of the
  nearest scan flop on its own clock leaf and takes over that flop's scan
  input, so the chain is one flop longer.
* The OR into the flag and the last OR of the three ``links_over_four``
  nets are spare ``sg13g2_mux2_1`` cells with A1 tied high by the cluster's
  tie-high cell (S = 1 selects 1, S = 0 passes A0). The later input is put
  on A0.
* The farthest linker's net enters the last OR, next to the new register.
  The two nearer nets meet first, in the free mux nearest to the centroid
  of their drivers and the last OR.
* A net longer than 120 um gets a spare ``sg13g2_buf_2`` next to its driver
  and one every 500 um along the line to its load. The kept
  ``split_term`` and ``links_over_four`` drivers are ``sg13g2_buf_1`` cells
  placed by their fan-in, up to 0.6 mm from the ORs.

The new register's clock pin was not moved. It stays a sink of
``clknet_leaf_67_clk_regs``, which the script counts before it continues:

.. code-block:: text

   eco_b: clock leaf clknet_leaf_67_clk_regs drives 8 sinks, u_control.u_core_regs.link_overflow_q$_DFF_PN0_ among them
   eco_b: scan chain entry ahead of u_control.u_core_regs.u_link_drops.count\[12\]$_DFFE_PN0P_

The changed nets lose their wires and are routed again with
``global_route -start_incremental`` and ``-end_incremental``, then
``detailed_route`` on the whole database. The router's first passes ran on
the whole design (1,947 violations in pass 0, 0 in pass 5, about 30
minutes with pin access). A's filler cells stay where they are, because no
cell moves, and the flow adds no metal fill (run 16's 6_1_fill database
equals its 5_route database), so the result is written as 6_1_fill of
variant ``b`` with A's SDC.

3. Antennas
===========

Diodes would add cells, so antennas were repaired with metal and spare
buffers only. In B ECO 1, ``repair_antennas -jumper_only`` after routing
left every routed net as it was, three times. Two causes were found in its
report. A ``sg13g2_buf_1`` driver's output diffusion does not protect a long
wire (the required ratio stays 200 on every layer), so a 294 um split term
failed at 208.9. On a ``sg13g2_buf_2`` driver the rule fails only where the
wire reaches its driver through a higher layer than the gate, as here:

.. code-block:: text

   Net: eco_b_net11
     Pin:   spare_106_g1282/A (sg13g2_buf_2)
       Layer: Metal3
         Cumulative area ratio:  325.26
         Required ratio:  200.00 (Cumulative area) (VIOLATED)

B ECO 2 buffers every split term longer than 120 um at its driver, and
cuts each net that still fails in two with a spare buffer halfway, then
routes again. One round was needed. The violations of B ECO 2 before that
round are given in the following table.

===============  ==============================  ======  =======
Net              Gate                            Layer   Ratio
===============  ==============================  ======  =======
eco_b_net17      spare_58_g705/A0                Metal4  269.39
eco_b_net7       u_linker1.g_lane[2] OR, B       Metal3  209.73
eco_b_net24      spare_106_g1282/A               Metal3  325.26
eco_b_net22      spare_85_g1031/A                Metal3  255.80
eco_b_net27      spare_105_g1271/A               Metal4  241.80
===============  ==============================  ======  =======

After the round the router and the antenna check report none:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   eco_b: 0 nets break the antenna rule after 1 rounds:

4. Spare Cells Used
===================

B ECO 2 used 35 spare cells, listed in the following table with their
places in run 16 (um, lower-left corner). The five marked as antenna cuts
were added by the antenna round.

================  ================  ===================  ====================================
Spare             Master            Location             Use
================  ================  ===================  ====================================
spare_104_flop    sg13g2_sdfrbpq_1  (809.28, 801.36)     ``link_overflow_q``, renamed
spare_104_g1257   sg13g2_mux2_1     (823.20, 797.58)     OR into ``link_overflow_flag`` D
spare_129_g1557   sg13g2_mux2_1     (821.76, 914.76)     last OR, linker 2 on A0
spare_58_g705     sg13g2_mux2_1     (1512.00, 453.60)    first OR, linker 1 on A0, 0 on S
spare_30_g370     sg13g2_buf_2      (993.60, 275.94)     linker 0 split term, lane 0
spare_197_g2375   sg13g2_buf_2      (832.80, 283.50)     linker 0 split term, lane 1
spare_197_g2374   sg13g2_buf_2      (831.36, 294.84)     linker 0 split term, lane 2
spare_29_g358     sg13g2_buf_2      (809.28, 275.94)     linker 0 split term, lane 3
spare_199_g2398   sg13g2_buf_2      (1645.92, 332.64)    linker 1 split term, lane 1
spare_36_g442     sg13g2_buf_2      (2045.76, 283.50)    linker 1 split term, lane 1
spare_34_g418     sg13g2_buf_2      (1702.08, 275.94)    linker 1 split term, lane 2
spare_182_g2195   sg13g2_buf_2      (1957.92, 200.34)    linker 1 split term, lane 2
spare_183_g2206   sg13g2_buf_2      (2111.52, 200.34)    linker 1 split term, lane 2, cut
spare_34_g419     sg13g2_buf_2      (1702.56, 260.82)    linker 1 split term, lane 3
spare_36_g443     sg13g2_buf_2      (2061.12, 272.16)    linker 1 split term, lane 3
spare_45_g551     sg13g2_buf_2      (3629.28, 260.82)    linker 2 split term, lane 1
spare_45_g550     sg13g2_buf_2      (3629.28, 279.72)    linker 2 split term, lane 2
spare_44_g539     sg13g2_buf_2      (3472.80, 260.82)    linker 2 split term, lane 3
spare_37_g454     sg13g2_buf_2      (2222.88, 275.94)    linker 1 over four
spare_35_g430     sg13g2_buf_2      (1863.84, 279.72)    linker 1 over four
spare_59_g719     sg13g2_buf_2      (1702.56, 442.26)    linker 1 over four, cut
spare_198_g2386   sg13g2_buf_2      (1190.88, 287.28)    linker 0 over four
spare_58_g706     sg13g2_buf_2      (1514.40, 464.94)    first OR to last OR
spare_82_g994     sg13g2_buf_2      (1318.08, 653.94)    first OR to last OR
spare_81_g982     sg13g2_buf_2      (1152.48, 642.60)    first OR to last OR, cut
spare_105_g1271   sg13g2_buf_2      (996.48, 793.80)     first OR to last OR
spare_190_g2290   sg13g2_buf_2      (3355.20, 200.34)    linker 2 over four
spare_186_g2243   sg13g2_buf_2      (3019.20, 204.12)    linker 2 over four
spare_64_g778     sg13g2_buf_2      (2589.60, 449.82)    linker 2 over four
spare_62_g754     sg13g2_buf_2      (2216.64, 438.48)    linker 2 over four
spare_61_g742     sg13g2_buf_2      (2048.16, 457.38)    linker 2 over four, cut
spare_85_g1031    sg13g2_buf_2      (1895.04, 627.48)    linker 2 over four
spare_108_g1307   sg13g2_buf_2      (1524.48, 793.80)    linker 2 over four
spare_107_g1294   sg13g2_buf_2      (1344.00, 805.14)    linker 2 over four, cut
spare_106_g1282   sg13g2_buf_2      (1162.56, 816.48)    linker 2 over four
================  ================  ===================  ====================================

The split terms of linker 1 lane 0 (80 um) and linker 2 lane 0 (120 um)
keep their own drivers. The free spares before and after are given in the
following table. The other masters (nand2, nor2, inv, a21oi, a22oi,
xor2) were not used.

==================  ======  =====
Master              Before  After
==================  ======  =====
sg13g2_sdfrbpq_1    203     202
sg13g2_mux2_1       203     200
sg13g2_buf_2        406     375
==================  ======  =====

5. Nets Rerouted
================

91 nets had pins changed: the 34 new nets ``eco_b_net0`` to
``eco_b_net33`` and ``u_control.u_core_regs.link_overflow_q``, the 12 split
terms, the three ``links_over_four`` nets, the flag's old D net
(``_027056_``), its reset net (``net7268``), the scan enable and scan data
nets at the chain entry (``net15315``, ``u_control.u_core_regs.cell_drops[12]``),
the A tie-low net of the ORs (``_140160_``, now without loads) and the
tie nets of the spare clusters used. The router moved the wires of 1,168
nets in all (frozen check). Signal wire grew from 7,525,752 um to
7,534,975 um and vias from 854,211 to 854,841.

6. Results
==========

The sign-off run was ``make b-signoff`` (``signoff run
signoff/koocanusa_ca_b.toml -D bdir=build/b_eco/b -D flow=build/b_eco/flow
-D spare=spare_104_flop -j 4 --out build/b_eco/signoff_b``). Its verdict
was:

.. code-block:: text

   SIGNOFF FAIL koocanusa_ca-b (not signed off): 27 passed; failed: slack, clocks, electrical, record; not applicable: rebuilt, levels, faults

The results are given in the following table. Every failed timing check
fails on A's paths with A's figures (the open items of run 16), and record
fails because runs/signoff.csv has no row for ``koocanusa_ca-b``.

===========  ======  ======================================================
Check        Result  Figure or cause
===========  ======  ======================================================
frozen       pass    7 of 7, base_layers, placement, clock_tree, ports,
                     pins and outline unchanged, with 1 cell added and
                     1 removed (the renamed spare, excepted) and 1,168
                     nets rerouted
equiv        pass    6 of 6 against B's synthesis (scan_en, test_mode 0)
rtl          pass    6 of 6 against B's RTL
bench        pass    16 of 16, split_half and sticky_bit included
gatesim      pass    24 of 24 on B's synthesised and final netlists
routing      pass    6 of 6, 0 router violations
antenna      pass    1 of 1
drc          pass    3 of 3, the kit's main rules
lvs          pass    11 of 11
structure    pass    7 of 7
crossings    pass    6 of 6
slack        fail    A's paths, see the next table
electrical   fail    A's pins: slew 202 at slow (worst 5.924 ns against
                     2.507), capacitance 38, fanout 16 at one clock root
clocks       fail    A's port-register skew 0.709 ns against 0.5, clock
                     slew 341 ps at typical on 13 pins
record       error   no row for koocanusa_ca-b in runs/signoff.csv
===========  ======  ======================================================

The worst slack of each mode and corner before (A, run 16) and after the
ECO (B ECO 2) is given in the following table, in ns.

=====  =======  ==========  ==========  ==========  ==========
Mode   Corner   Setup A     Setup B     Hold A      Hold B
=====  =======  ==========  ==========  ==========  ==========
func   slow     -4.587      -4.586      -0.229      -0.230
func   typical  +0.353      +0.351      -0.179      -0.180
func   fast     +2.472      +2.471      -0.184      -0.185
shift  slow     +24.064     +24.064     -0.229      -0.230
shift  typical  +26.239     +26.238     -0.179      -0.180
shift  fast     +27.440     +27.439     -0.184      -0.185
=====  =======  ==========  ==========  ==========  ==========

The B paths are not among the sign-off's worst. Their slack, from the
flow's extraction of B ECO 2 with constraints/func.sdc and shift.sdc, is
given in the following table in ns (the typical corner was not loaded).

==========================================  ==========  ==========  ==========
Endpoint                                    Setup slow  Hold slow   Hold fast
==========================================  ==========  ==========  ==========
``link_overflow_q`` D (linker 2, 3.1 mm)    +0.500      +2.323      +0.842
``link_overflow_flag`` D                    +5.734      +0.682      +0.272
``link_q`` D through a split-term OR input  +0.625      +0.789      +0.279
``link_overflow_q`` SCD (shift)             +38.976     +0.587      +0.207
``u_link_drops.count[12]`` SCD (shift)      +39.067     +0.504      +0.177
==========================================  ==========  ==========  ==========

The scan shift simulation of B's final netlist passed, with chain 5 one
flop longer than in run 16 (2,138 against 2,137):

.. code-block:: text

   scan flops: 15368 in the netlist, 15368 on chains, 202 spares, 0 flops without scan
   scan_shift: PASS

The floorplan check on B's database passes every item but utilization
(65.9%, as in A, an open item of run 16). The worst distance to a free
spare flop is 146.6 um and to the tenth free gate 148.8 um. TopMetal2 and
TopVia2 are empty in B's GDS.

7. Trial on Run 17
==================

``make b-eco`` ran on run 17's database after its first ECO round
(``base_eco``, new outline; 4 threads, about 50 minutes with the final
report and GDS). It needed three fixes to the script, each committed:

* The split clock nets of run 17 share their buffers' names, which stops
  every netlist reader; they are renamed (``kca_rename_split_nets``).
* A's timing repair had sized one kept link OR up (``sg13g2_or2_2``) and
  swapped its inputs (u_linker2 lane 1), so the tied input is taken on
  either pin, and ``scripts/check_b_provisions.py`` accepts any two-input
  OR with either input tied low. The check fails on a kept OR made an AND
  and on one with neither input tied.
* A's own antenna violation (``hit3_tdata[3]``, which a port drives) made
  the ECO's antenna round stop; nets that break the rule in A already are
  now left to A.

The trial used 26 spare cells (1 flop, 3 mux2, 22 buf_2, counted as
free cells before and after) and changed the pins of 74 nets, with 0 router
violations and no new antenna violation. The new register took
``spare_114_flop`` at (452.64, 801.36) um, beside STATUS bit 7 at the west
edge, on leaf ``clknet_leaf_58_clk_regs`` with 8 sinks, and joined the
scan chain ahead of ``status_clear_q[7]``. On the flow's extraction its D
input missed setup by 0.678 ns from ``u_linker2.result_valid`` (about 3
mm away), while its path to STATUS bit 7 had 5.8 ns of slack, so the
script now takes the spare flop nearest to the linkers' centroid and
repeats the path to STATUS bit 7 with spare buffers. Three SRAM data inputs
of hit buffer 3 stayed over their slew limit, as in A.

Its sign-off run (``make b-signoff``, 4 threads) was stopped by the
machine's memory limit after 13 checks, beside other runs: lock, design,
size, structure, bench, placement, coverage, crossings, gatesim, power and
grid passed; antenna failed on A's ``hit3_tdata[3]`` (ratio 231.7 against
200); frozen could not read A's netlist (the name clash above, in A's
database). It was not run again; the B stepping moved on to run 18.

8. Run 18
=========

``make b-eco`` ran on run 18's final database (``base``, the database that
is signed off for A; 4 threads, with the fixes of section 7 and two more:
the new register takes the spare flop nearest to the linkers' centroid
whose clock leaf also clocks a chain's scan flop, because the nearest one
sat on a leaf of spare flops only, and its path to STATUS bit 7 is
repeated by spare buffers). It used 24 spare cells (1 flop, 3 mux2, 20
buf_2, counted as free cells before and after), changed the pins of 68
nets, and ended with 0 router violations and 0 antenna violations after
one antenna round. The new register is ``spare_203_flop``, on leaf
``clknet_leaf_262_clk_regs`` (6 sinks with it), and joins the scan chain
ahead of ``u_neighbour_bank1.rd_data[17]``. The B paths on the flow's
extraction (slow corner, func) are given in the following table, in ns.

==========================================================  =======  ======
Path                                                        Setup    Hold
==========================================================  =======  ======
``u_linker2.result_valid`` to ``link_overflow_q``           +1.770   --
``u_linker2.g_lane[3].link_q`` to ``link_overflow_q``       --       +0.685
``link_overflow_q`` to ``link_overflow_flag``               +3.570   --
``status_clear_q[7]`` to ``link_overflow_flag``             --       +0.308
``link_overflow_q`` to the next scan input (shift)          --       +0.195
==========================================================  =======  ======

The split-half ORs feed linker 2's ``link_q`` registers, whose paths are
A's setup misses (signoff/pending); the flow's extraction gives -3.271 ns
at lane 1 in B.

B's first sign-off run (``make b-signoff``, 4 threads) was stopped by the
machine's memory limit beside A's sign-off run. The second (8 threads)
passed lock, design, size, structure, bench, crossings, gatesim, coverage,
placement, frozen (7 of 7: base layers, placement and clock tree unchanged
but for the renamed spare flop), antenna, mutants, parasitics, routing,
ir, power, lvs, equiv (B's layout against B's synthesis) and rtl; clocks
failed on A's clock-pin slew (265 ps on 43 pins, as in A); slack
failed on A's misses, unchanged (setup -4.058 ns against A's -4.057 ns on
the same 36 endpoints, hold as in A), and electrical on A's slew and
capacitance misses and on one of B's own: ``fanout6929`` drives 9 loads
against the limit of 8, because the ECO tapped its net for a spare buffer
without checking the driver's fanout. The ECO script does not check that
yet. DRC passed, and the run, recorded in runs/signoff.csv, ended:

.. code-block:: text

   SIGNOFF FAIL koocanusa_ca-b (not signed off): 27 passed; failed: slack, clocks, electrical; not applicable: rebuilt, levels, faults, record

The open rows for B were added to signoff/pending after this run. The scan shift simulation of
B's final netlist passed:

.. code-block:: text

   scan flops: 15368 in the netlist, 15368 on chains, 251 spares, 0 flops without scan
   scan_shift: PASS

9. Run 18 after its ECO Round
=============================

``make b-eco`` ran on the database that A is signed off on, run 18 after
its ECO round (``base_eco1``, 4 threads, as part of ``make signoff-b``).
The ECO now checks each net that it taps: an input that would join a net
already at the fanout limit of 8 takes the nearest net of the same buffer
tree that has room. It moved the new register's reset from ``net6920``,
whose buffer had driven 9 loads in section 8, to ``net8063`` of the same
reset tree. The run used 24 spare cells (1 flop, 3 mux2, 20 buf_2), changed
the pins of 68 nets, and ended with 0 router violations and 0 antenna
violations after one antenna round. The new register is again
``spare_203_flop`` on leaf ``clknet_leaf_262_clk_regs`` (6 sinks with it),
ahead of ``u_neighbour_bank1.rd_data[17]`` on its chain. The B paths on the
flow's extraction (slow corner, func) are given in the following table, in
ns.

==========================================================  =======  ======
Path                                                        Setup    Hold
==========================================================  =======  ======
``u_linker2.result_valid`` to ``link_overflow_q``           +1.853   --
``u_linker2.g_lane[3].link_q`` to ``link_overflow_q``       --       +0.630
``link_overflow_q`` to ``link_overflow_flag``               +3.540   --
``status_clear_q[7]`` to ``link_overflow_flag``             --       +0.308
``link_overflow_q`` to the next scan input (shift)          --       +0.201
==========================================================  =======  ======

The split-half ORs feed linker 2's ``link_q`` registers, whose paths are
A's setup misses. B's sign-off run (``make b-signoff``, 4 threads, beside
A's views) passed lock, design, size, structure, bench, crossings, frozen
(7 of 7), placement, coverage, gatesim, parasitics, corners, lvs, antenna,
grid, exceptions, constrained, sdc, power, drc, routing, macros, equiv (B's
layout against B's synthesis), ir, rtl, mutants and goals. Slack, clocks
and electrical are open on A's misses only (setup -1.953 ns against A's
-1.952 ns on the same 6 endpoints, 39 slew pins and 13 clock pins as in A),
and B's fanout miss of section 8 is gone. The run, recorded in
runs/signoff.csv, ended:

.. code-block:: text

   SIGNOFF OPEN koocanusa_ca-b (not signed off): 27 passed; open: slack, clocks, electrical; not applicable: rebuilt, levels, faults, record

The scan shift simulation of B's final netlist passed, and B's views were
built with every read-back passing:

.. code-block:: text

   scan flops: 15368 in the netlist, 15368 on chains, 251 spares, 0 flops without scan
   scan_shift: PASS


10. Not Checked
===============

* The kit's extra DRC rules and the density rules were not run, as for A.
* The stricter antenna deck (closing notes of the sign-off tool) was not
  run on B's GDS.
* The results of sections 1 to 6 are of run 16's database, with the old
  outline; section 7 gives the trial on run 17, section 8 the run on run
  18 and section 9 the run on run 18 after its ECO round.
* The four-state reset check (tests/x_check) was not run for B.
* The B paths were timed at the slow and fast corners only by the flow's
  extraction. The sign-off run covers them at every corner, but only
  within its worst paths.
