.. ==========================================================================
.. power_grid.rst -- decap before routing and TopMetal2 feed trials
.. ==========================================================================

===============================
koocanusa-ca Power Grid Trials
===============================

1. Decap Before Routing
=======================

Release 1.1 has no decap cells. Its fill step places fillers only, after
the router and its antenna repair, because decap cells next to routed
Metal1 break the rules and full rows had stopped the diode placement
(DPL-0036). With ``KCA_DECAP = 1`` the detailed-routing hook runs
``flow/decap.tcl`` before the router. It keeps three sites beside each
cell free for the antenna diodes and fills the rest of the free rows with
decap up to ``KCA_DECAP_PF``.

The whole supply charge of one clock cycle at typical, held to a 10%
droop, would need 4.6 nF: at 91.78 mW, 1.2 V and 137.5 MHz (run 22,
sign-off) a cycle draws 556 pC, and 556 pC over 120 mV gives 4.6 nF. The
free rows of run 22's global-routed database hold at most 4.91 nF outside
the diode sites (section 1.1), and at 4.6 nF they keep 24% of their area
free, mostly in gaps of three sites, where an ECO buffer does not fit.
The flow therefore sets ``KCA_DECAP_PF`` to 2,300 pF, about half of what
fits. That holds the charge of the clock network alone (44.9 mW at
typical, 272 pC a cycle, run 22) to a 10% droop. The charge that the
chip's grid delivers within the cycle and the capacitance of idle logic
are left out of both figures. The capacitance of each kit cell was taken
from an ngspice AC run at 1.2 V and 25 C with the kit's typical models,
as listed in the following table.

==============  ===========  ===========  ============  ================
Cell            Size (um)    Capacitance  Per area      Leakage, typical
==============  ===========  ===========  ============  ================
sg13g2_decap_8  3.36 x 3.78  35.5 fF      2.79 fF/um2   791 pW
sg13g2_decap_4  1.92 x 3.78  17.9 fF      2.47 fF/um2   396 pW
==============  ===========  ===========  ============  ================

The antenna repair places its diodes beside the gates. The script first
puts a placeholder sg13g2_antennanp (three sites) beside every cell that
has free sites next to it, runs ``analyze_power_grid`` for the drop map at
the slow corner, lets ``insert_decap`` fill the free sites in order of
drop, and then removes the placeholders. ``insert_decap`` ignores
placement padding: in a first trial (decap_a) with a padding of three
sites and no placeholders, 17,392 decap edges lay within three sites of a
cell. The script ends with ``global_connect``, a check that
every decap pin is on its own supply, ``check_placement`` and a check that
the target was reached.

1.1 Trial decap_c
-----------------

Trial decap_c ran the script in an OpenROAD session of its own on a copy
of run 22's global-routed database (``5_1_grt.odb`` and its SDC, slow and
fast Liberty as in the flow) with ``KCA_DECAP_PF = 4600``, on one thread.
It took 147 to 177 s.

.. code-block:: text

    [INFO FLW-0982] Decap before: 0 cells, 0 um2, 0.0 pF; rows 41.8% used, 2810694 um2 free (58.2%)
    [INFO FLW-0985] Diode sites held beside cells: 58264
    [INFO DPL-0056] Placed 133886 decap cells. Total capacitance: 4.599992
    [INFO FLW-0982] Decap after: 133886 cells, 1653152 um2, 4600.0 pF; rows 76.0% used, 1157542 um2 free (24.0%)

The result is given in the following table. The row figures count the
free rows (core less macros and keep-outs), and the core figures count
cells and macros over the core, as the floorplan check does but with the
decap cells included. The floorplan check itself leaves decap and filler
cells out, so its utilization does not change.

==========================================  ============  ============
Figure                                      Before        After
==========================================  ============  ============
Decap cells (decap_8, decap_4)              0             133,886
                                                          (125,195,
                                                          8,691)
Decap area                                  0             1.653 mm2
Decap capacitance                           0             4,600 pF
Rows used                                   41.8%         76.0%
Free row area                               2.811 mm2     1.158 mm2
Core used, cells and macros                 50.9%         78.3%
Decap edges within three sites of a cell    --            0
Cells with three free sites beside them     54,288        54,470
``check_placement``                         legal         legal
Global routes (``grt::have_routes``)        present       present
==========================================  ============  ============

The counts by cell, the core figures and the last rows come from second
sessions on the written database. The
count of cells with room grows slightly because a decap now bounds the
free sites after the last cell of some rows. The decap leakage at typical
is 0.10 mW (0.11% of 91.78 mW).

1.2 Checks seen failing
-----------------------

Both checks of the script were run on a bad input:

* ``KCA_DECAP_PF = 20000`` asks for more than the rows hold outside the
  diode sites. The script stopped with ``[ERROR FLW-0984] Decap reached
  4913.8 of 20000.0 pF.``, which also gives the capacity, so the 4.6 nF
  target takes 94% of it.
* With the global connection rules cleared (``clear_global_connect``)
  before the script, no decap pin was connected, and it stopped with
  ``[ERROR FLW-0983] 267772 decap supply pins are not on their own supply
  net.``

1.3 The hook
------------

With ``KCA_DECAP = 1`` the hook itself, sourced inside a procedure as the
flow sources it, gave the figures of trial decap_c and left the global
routes in place. With ``KCA_DECAP = 0`` it only opens the spare tie nets.
The hook of release 1.1 and the new hook were each run on the
global-routed database in a session of their own, and the two written
databases are identical byte for byte.

1.4 Not done
------------

Detailed routing, the antenna repair, DRC and LVS were not run on a
database with decap cells, so the claim that decap placed before the
router stays clean rests on the sign-off command's closing notes. The stock
``remove_fillers`` that the ECO rounds started with removes decap cells
as well (133,886 before, 0 after, on the trial database), and the rounds
fill again with fillers only. With ``KCA_DECAP = 1`` the rounds now remove
only the filler masters and keep the decap cells locked; that path has not
run yet. A setting given on make's command line does not make a stage
stale by itself, so a trial with the setting needs a variant of its own. Whether the sign-off placement
check counts decap cells in ``cell_area_um2``, which the sign-off record
holds at 2.05 mm2, was not seen.

2. TopMetal2 Feed Points
========================

The sign-off ``ir`` check of release 1.1 fed each net over its 147
TopMetal1 pin shapes, that is every strap over its whole height, and read
0.090% (VDD) and 0.130% (VSS). The sign-off command's closing notes warn
that such a feed shows little. The chip feeds the block from TopMetal2
straps through TopVia2 where they cross the TopMetal1 straps, so the
``[power]`` sources of both sign-off configurations now hold those
crossings. Each source is a point on the TopMetal1 strap, which the check
takes as a 4 by 4 um box on the strap.

The strap plan is derived in the Integration Notes, section 4.2: 20 um
straps, VDD at y = 52 + 208k um and VSS at y = 156 + 208k um, six per net,
giving 294 crossings per net. Each trial below ran the ``ir`` check alone
(``signoff run ... -D variant=base_eco1 --only ir -j 2``) on run 22's
database after its ECO round, from a folder whose build tree points at run
22's build. Trials feed_104 and feed_416 are the same plan at half and
twice the pitch (588 and 147 crossings per net). Each run took 16 to
18 minutes, most of it in the extraction and workload run for the power.

.. code-block:: text

    PASS  ir           2 of 2 items passed, 1021 s
            note: static, with ideal supplies: VDD at the 294 points of power.sources; VSS at the 294 points of power.sources
    drop/VDD  0.096167 % (at most 3), 1.15 mV at delaybuf_167_clk (2315.76, 544.827)
    drop/VSS  0.13442 % (at most 3), 1.61 mV at fanout11089 (2619.54, 631.565)

The results are given in the following table, beside run 22's own
sign-off. Drops are the check's, and currents come from its current tables
(``ir/NET.current.csv``). The feed current is the current leaving each
4 by 4 um source box, which one TopVia2 array carries. The TopMetal2 drop
is the estimate of the Integration Notes, section 4.2, for 20 um straps at
each pitch. Each strap there is a chain of TopMetal2 pieces between the
block's short edges, loaded at each crossing with the current of the
cells in its band that lie nearest that TopMetal1 strap (run 22's
instance power table and placement), and the worst strap is given.

=============================  ==========  ============  ============  ============
Figure                         Run 22      feed_104      feed_208      feed_416
=============================  ==========  ============  ============  ============
Feed points per net            147 pins    588           294           147
Drop VDD, block                0.090%      0.090%        0.096%        0.107%
Drop VSS, block                0.130%      0.131%        0.134%        0.145%
Worst feed, VDD / VSS (mA)     --          0.38 / 0.37   0.64 / 0.60   1.22 / 1.06
Worst TopMetal1 (mA/um)        --          0.05          0.09          0.16
Worst Metal1 rail (mA/um)      0.24        0.24          0.24          0.24
TopMetal2 drop, VDD / VSS      --          0.55 / 0.77%  0.83 / 1.10%  1.67 / 1.19%
Sum, worst rail                --          0.90% (VSS)   1.24% (VSS)   1.79% (VDD)
=============================  ==========  ============  ============  ============

The limits are 15 mA/um on TopMetal1, 1 mA/um on Metal1 and 10 mA per
TopVia2 cut (technology LEF, DCCURRENTDENSITY). The worst via currents of
the block's own grid were at most 0.09 mA through a Metal1-to-Metal5 stack
(0.4 mA per cut) and 0.15 mA through TopVia1 (1.4 mA per cut), each below
a single cut's limit although the stacks have 10 and 4 cuts.

The block's own drop hardly depends on the pitch, because the 4 um
TopMetal1 straps are short and wide. The pitch is set by the TopMetal2
straps across the block: at 416 um a 20 um strap takes 1.67%, over half
of the 3%, while 208 um keeps the worst rail at 1.24% with 19% of the
block's TopMetal2 used.

2.1 B stepping
--------------

The B stepping's configuration carries the same sources. Its ``ir`` check
alone on run 22's B database (``signoff run signoff/koocanusa_ca_b.toml
--only ir``, 1,203 s) read the same 0.096% (VDD) and 0.134% (VSS).

2.2 Not done
------------

The TopMetal2 drop is an estimate made outside the sign-off command, whose
check holds the sources at the ideal supply, and the chip's grid beyond
the block is not in it. Dynamic drop was not analysed, and current
densities were taken at the typical workload only.
