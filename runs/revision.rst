.. ==========================================================================
.. revision.rst -- release 1.2 revision, parts and first trials
.. ==========================================================================

=====================================================
koocanusa-ca Run Record: Release 1.2 Revision
=====================================================

1. Parts
========

Release 1.1 closes only through its ECO round, which buffers hundreds of
weak drivers and routes the whole design again. The revision removes the
causes in the layout, and lowers the clock power. It is built with
``KCA_REVISION = 1``, which is off by default, so that every make target
still builds release 1.1. Each part has a setting of its own and a record,
as given in the following table.

=============================  ======================  ===================================
Part                           Setting                 Record
=============================  ======================  ===================================
Column for each linker and     ``KCA_UNIT_PLAN``       Run Record: Unit Plan
the readout, macro rows 2 and
3 from unit areas, repair at
global routing
Own clock trunk, SRAM clock    ``KCA_CLOCK_TRUNK``     Clock tree record, sections 6 to 12
pins as sinks
Decap before detailed          ``KCA_DECAP``           Power grid record, section 1
routing, kept by the ECO
Sign-off's cell views in       ``KCA_SIGNOFF_TIMING``  Run Record: Flow and Sign-off
every timing step, ECO                                 Timing
constraints read on the
extraction
ECO round routes only the      ``KCA_ECO_ROUTE_ALL``   Closure record, section 21
nets it changes                (0 in the revision)
=============================  ======================  ===================================

The TopMetal2 feed points of the sign-off's IR check (Integration Notes,
section 4.2) are in the sign-off configuration and apply to both
releases.

2. Trials r12a and r12b
=======================

Two trials built the revision from synthesis to the final database in
build folders of their own, at 8 threads, side by side with other jobs.
Both ran the clock trunk of trial clk_f (clock tree record, section 9),
before its supply connection and the changes of trial ck_g (sections 13
to 18).
Trial r12a ran every part but the unit plan on release 1.1's floorplan.
Trial r12b ran every part, with the unit plan of trial ``up_mid2``. The
final database of each was judged by a subset of the sign-off command
(placement, routing, antenna, power, IR, DRC, parasitics, slack, clocks,
electrical, corners), without an ECO round and without a record. The
stage figures are the flow's own at the slow corner, and are given in the
following table beside run 22 (release 1.1).

==================================  ==============  ==============  ==============
Figure                              Run 22          r12a            r12b
==================================  ==============  ==============  ==============
Setup after the tree                +0.005 ns       +0.010 ns       -0.450 ns
Hold cells inserted at the tree     --              934             2,012
Setup at global routing, after its  no repair       no repair       -0.305 ns,
repair                                                              5 endpoints
Global routing overflow             none            none            none
Decap cells, area, capacitance      none            67,618,         66,949,
                                                    0.828 mm2,      0.827 mm2,
                                                    2,300 pF        2,300 pF
Rows used after decap               --              56.4%           56.4%
Detailed routing, first pass        32 min 25 s     44 min 28 s     49 min 42 s
Antenna diodes by round             404, 20         389, 23         342, 26, 1
Routing stage in all                1 h 6 min       1 h 31 min      1 h 43 min
Router violations after routing     0               0               0
==================================  ==============  ==============  ==============

The routed design of trial r12b is shown in runs/r12b.png, coloured as
the README's picture (linkers red, readout brown, builders green). Each
linker and the readout keep to their column between rows 2 and 3.

In trial r12b the tree left the readout's cell read from builder 0 at
-0.450 ns (``u_builder0.cell_count[1]`` to
``u_readout.cell_read_address[5]``): the launching flop's clock arrives
at 3.78 ns and the capturing flop's at 2.60 ns. The own trunk does not
balance the gated branches against each other, and in the unit plan the
readout's path to cell bank 0 is 2.4 mm long. The repair at global
routing took it to -0.305 ns.

3. Sign-off of the Final Databases
==================================

The sign-off figures of both final databases, before any ECO round, are
given in the following table. Run 22's column holds its ECO database,
except for the setup figure before the round (closure record, section
10).

==================================  ==============  ==============  ==============
Figure                              Run 22          r12a            r12b
==================================  ==============  ==============  ==============
Setup at slow, before the ECO       -4.057 ns       -4.262 ns       -0.053 ns (5
round                                                               endpoints)
Hold, worst corner                  +0.0048 ns      -0.152 ns       -0.016 ns
                                    (after ECO)     (fast, 21       (fast, 1
                                                    endpoints)      endpoint)
Power at typical, workload run      91.78 mW        70.83 mW        70.33 mW
Clock network power                 44.92 mW        24.48 mW        24.03 mW
Mean clock insertion, port          4.33 ns         2.83 ns         2.65 ns
registers, slow
Port-register clock spread, slow    0.271 ns        1.038 ns        1.169 ns
Clock-pin slew, worst               140.9 ps        205.2 ps (50    172.5 ps (18
                                                    pins)           pins)
SRAM input slew, worst (slow)       met after ECO   1.654 ns (114   met
                                                    pins over)
Cell area                           2.051 mm2       1.899 mm2       1.900 mm2
Utilization                         51.4%           48.9%           48.9%
Wire length                         7.48 m          7.30 m          not read
DRC, antenna, routing               pass            pass            antenna only
IR                                  0.130%          error (below)   error
==================================  ==============  ==============  ==============

The clock power of trial r12a splits as follows
(``scripts/probes/clock_power.py`` on its sign-off): trunk and long
branches 8.43 mW, leaf buffers 11.06 mW, sink clock pins 2.06 mW,
balancing and branching buffers 2.23 mW and clock gates 0.70 mW. Release
1.1's tree spent 13.58 mW in its trunk and long branches and 19.69 mW in
its leaves (clock tree record, section 6).

Trial r12b's sign-off left DRC and the routing check out for time, and
its antenna check passed. Its setup misses are clock gating checks in
linker 1 (``u_linker1.outer_fresh`` to the ``GATE`` pin of slot 7's clock
gate, -0.053 ns), its one hold miss is a scan input of builder 1 at fast
(-0.016 ns), and no SRAM input is over its slew limit. Three read
registers of cell bank 1 drive up to 319.6 fF against 300 fF. The ECO
round is meant to mend such misses, and did not run.

The IR check could not count the current of the own trunk's buffers (45 in
r12a, 43 in r12b), whose supply pins were on no net, because the trunk
script made them after the grid's connection rules had run. It now
connects them (``global_connect`` in ``flow/clock_trunk.tcl``), which
neither trial has run. In trial r12a the parasitics check found three
spare tie nets (``spare_68_low1``, ``spare_195_low0``, ``spare_146_low1``)
with partial parasitics, while the routing check passed every net. The
cause was not found, and r12b's parasitics check passed.

4. Against the Targets
======================

The following table sets the best trial figure against each target of
release 1.2. None of them is a release figure.

==================================  ==============  ============================
Target                              Limit           Best trial figure
==================================  ==============  ============================
Setup at slow before the ECO round  -0.30 ns        -0.053 ns (r12b), met
Power at typical                    84 mW           70.33 mW (r12b), met
Clock network power                 36 mW           24.03 mW (r12b), met
Mean insertion, port registers      3.0 ns          2.65 ns (r12b), met
Clock-pin slew                      150 ps          172.5 ps (r12b), missed
Port-register spread                0.5 ns          1.038 ns (r12a), missed
Decap cells                         reported, DRC   67,618, DRC passes (r12a)
                                    clean
Utilization, routed                 50% to 54%      48.9% (r12a), missed
==================================  ==============  ============================

With the unit plan the final database reads -0.053 ns before any ECO
round, against -4.26 ns on release 1.1's floorplan with every other part
(r12a), so the ECO round starts near closure. The own trunk takes 20 mW
off the clock network and 0.15 mm2 off the cell area. Utilization then falls under 50%, because the outline was derived
from release 1.1's routed content at 52% (Floorplan Derivation, section
2). The outline, the trunk's balance of the gated branches and the port
registers' spread are the work that comes next.

5. Not Done
===========

No ECO round ran on either trial, so hold, electrical and setup after the
round were not measured, and neither was the round's run time. The bench,
function, logic, LVS and record checks of the sign-off were left out of
both runs. B was not built on either trial. The trials ran side by side
with other jobs, so their run times are not those of a release run.
