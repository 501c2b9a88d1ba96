.. ==========================================================================
.. route.rst -- global and detailed routing, runs 10 and 11
.. ==========================================================================

==========================
koocanusa-ca Routing
==========================

1. Global Routing
=================

Global routing of run 10 (commit 8bf60f3) put 3,744 antenna diodes at the
SRAM pins and at the gates that the SRAMs drive, then routed 104,376 nets
on Metal2 to Metal5 with no overflow after 14 extra iterations. Usage of
the derated capacity is given in the following table.

=======  ==========  ==========  =========
Layer    Resources   Demand      Usage
=======  ==========  ==========  =========
Metal2   336,132     190,811     56.8%
Metal3   596,904     332,293     55.7%
Metal4   811,082     201,351     24.8%
Metal5   1,040,572   297,797     28.6%
=======  ==========  ==========  =========

The repair on global-route parasitics started at -1.792 ns and stopped at
-1.333 ns (TNS -47.8 ns on 134 endpoints). Every path below -1 ns runs
from the neighbour queue head through the evolution engine's state lookup
into ``write_state_q`` and ``readout_tdata[49:48]``. There, drive-1 and
drive-2 gates carry nets of 0.16 to 0.24 pF (about 1 mm) to the state
groups, 1.0 to 3.2 ns a stage. The placement estimate had put the same
loop at +1.45 ns. Hold repair added 570 buffers and ended at +0.050 ns.
The stage also inserted 68 antenna jumpers on 63 nets.

2. Detailed Routing
===================

The first detailed routing (run 10) reached no violations after 14
iterations in 44 minutes on 8 threads. The antenna repair that follows it
then stopped: the fillers had been placed before routing, so its 20 diodes
found no free site (DPL-0036), and no database was written. Run 11 routed
again from the same global route with the fillers moved to the flow's fill
stage.

Run 11 (commit 7737bb2) reached no router violations in 8 iterations
(36,747, 9,802, 8,664, 442, 49, 30, 30, 0). The antenna check then found
16 violations, and the repair placed 20 diodes. Two more rounds of repair
and routing followed (one net left, one diode), after which the router and
the antenna check both report none. The stage took 70 minutes on 8
threads. The routed design has 7,510,852 um of signal wire and 845,708
vias.

.. code-block:: text

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.

3. Repair After Routing
=======================

The ECO stage (``make eco``, ``flow/eco_timing.tcl``) reads the final
database, extracts it with the flow's rules, repairs setup and hold, lays
the touched nets again and writes the variant ``base_eco``. Its extracted
view of run 11 before repair read -4.062 ns setup (TNS -351.6 ns) and
-0.215 ns hold, against -4.879 ns and -0.083 ns in the sign-off run, which
uses the slow corner's larger RC. Four runs were made and none reached
detailed routing:

======  ==============================================  ======================
Run     Setting                                         Outcome
======  ==============================================  ======================
1       extraction without SPEF, incremental route      repair saw no wire
                                                        (setup +0.292 ns) and
                                                        was stopped by hand
2       extraction read back as SPEF, incremental       RSZ-0074 in the first
        route started before repair                     setup moves
3       SPEF, no global route before repair             crash in the router's
                                                        changed-net bookkeeping
                                                        (pin swap)
4       SPEF, global route, then incremental route      RSZ-0074 again, after
                                                        10 moves (-2.907 ns)
======  ==============================================  ======================

The SPEF that OpenRCX writes is also read with one syntax error (line
1,488,104, a coupling entry with a pin name), so part of the nets may have
kept no extracted values in runs 3 and 4.

Six more attempts on the same database read the sign-off extraction of the
slow and fast corners (``read_spef -corner``) instead of the flow's own.
All start from -5.046 ns setup and -0.162 ns hold (flow constraints). Their
outcomes are given in the following table.

=======  ==============================================  ======================
Attempt  Setting                                         Outcome
=======  ==============================================  ======================
5        placement estimate, then SPEF, incremental      EST-0104 (inconsistent
         route, full repair                              parasitics state) at
                                                         the first move
6        SPEF, incremental route, repair without pin     9 cells sized (-3.790
         swap, cloning or buffer removal                 ns), then RSZ-0074 at
                                                         the first buffer
7        as 5, without the incremental route             EST-0104 again
8        SPEF, sizing only                               wrong move name, no
                                                         repair
9        SPEF, sizing only, no incremental route         crash in the router's
                                                         changed-net callback
                                                         at the first resize
10       SPEF, incremental route, sizing only            -3.431 ns after 299
                                                         resized cells; the
                                                         incremental route of
                                                         the 3,094 touched nets
                                                         ended with overflow
                                                         (GRT-0116)
=======  ==============================================  ======================

Sizing alone cannot mend the detoured nets (attempt 10 stopped at -3.431
ns), and every move that adds a cell needs global routes that the routed
database does not have in this flow. The ECO stage therefore stays as
written for attempt 10 and does not produce a database. The setup misses
of run 11 were addressed upstream instead (parasitics record).

4. Not Done
===========

The global route in run 4 printed nothing, which suggests that it took the
routed wires instead of routing afresh; that was not examined further. A
full global route of the routed database ahead of the incremental mode, so
that buffering finds routes for every net, was tried only in runs 2 and 4,
with the flow's own SPEF.
