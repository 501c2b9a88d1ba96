.. ==========================================================================
.. README.rst -- index of the implementation run records
.. ==========================================================================

===============================
koocanusa-ca Run Records
===============================

1. Records
==========

Each record covers one step of the physical flow and holds the figures
that the specification refers to. Logs and databases stay in the build
folder. The records are listed in the following table.

================  ===========  ===========================================
Record            Stage        Content
================  ===========  ===========================================
floorplan.rst     floorplan    First synthesis, outline, macro rows, pins,
                               power grid, scan and spares
place.rst         place        Stage times, placement timing, congestion,
                               own checks, open items
place_timing_fix  place        Placement after the linker and control
.rst                           timing changes
place.png         place        Placed design, coloured by unit
clock_tree.rst    cts          Placement with the builder change, the
                               first trees and their repair (runs 7-10),
                               release 1.1's clock power by group, the
                               own trunk and its trials
route.rst         route        Global and detailed routing, antenna
                               repair, the repair after routing
parasitics.rst    place, cts   Wire capacitance fitted to the routed
                               extraction, placement density, setup
                               repair after legalization (runs 12-15)
signoff.rst       sign-off     Sign-off runs of the routed design
                               (run 16, clean checkout)
closure.rst       all          Outline from routed content, readout
                               region, hold cells, tree plan, global
                               routing, channel blockages, linker
                               placement, ECO rounds, clock pins, linker
                               fences, weak drivers, the last repair
                               round (runs 17 to 22)
eco_b.rst         eco          B stepping as a metal-only ECO on run
                               16's routed database, trials on runs 17
                               and 18, and on run 18's ECO round
release.rst       all          Release 1.0: make signoff from a clean
                               clone of commit 822ac78, A and B
release_1_1.rst   all          Release 1.1: make signoff from a clean
                               clone of commit e7274b9 (run 22), A and B
release_1_2.rst   all          Release 1.2: make signoff from a clean
                               clone of commit 3e3bd2d, A and B, against
                               release 1.1 and the revision's targets
mutants.rst       function     Proofs for the mutants that the bench
                               does not catch
correlation.rst   all          Flow and sign-off timing on one database:
                               the cell views' capacitance ranges and the
                               port reference register
power_grid.rst    route        Decap before routing, TopMetal2 feed points
                               and the static drop at them
unit_plan.rst     floorplan    Unit areas, a column for each linker and
                               the readout, candidate plans compared at
                               global placement and global routing
revision.rst      all          Release 1.2 revision: its parts and the
                               routed trials r12a to r12d
final.png         eco          Routed design of release 1.2 after its
                               ECO round, coloured by unit
r12b.png          finish       Routed design of the revision's trial r12b
r12d.png          eco          Routed design of the revision's trial r12d
                               after its ECO round, on its own outline
congestion.png    eco          Routed track usage by 20 um tile, same
                               database as final.png
scan_enable.rst   sign-off     scan_en timed in scan shift: the release
                               1.2 layout rebuilt and A and B signed off
                               with the new shift constraints
================  ===========  ===========================================

2. Run Table
============

Every run that decided something is listed in the following table. Setup
figures are at the slow corner at placement with ideal clocks. Hold and
DRC are not measured before the clock tree and routing.

=====  ==========  ========  ========  =========  ========  =====  ===========  ==========
Run    Stage       WNS (ns)  TNS (ns)  Hold       Overflow  DRC    Area (um2)   Hold cells
=====  ==========  ========  ========  =========  ========  =====  ===========  ==========
1      place       -12.75    -23,012   not run    --        --     --           --
2      place       -1.857    -2,091    not run    --        --     --           --
3      place       -1.260    -303      not run    none      --     --           --
4      place       -1.427    -177      not run    none      --     --           --
5      place       -0.759    -56.2     not run    none      --     2,743,634    --
6      place       -1.459    -35.4     not run    --        --     2,742,249    --
7      place       -0.723    -53.4     not run    --        --     2,752,974    --
8      cts         -1.351    -331      +0.017     --        --     --           --
9      cts         -0.714    -13.6     +0.034     --        --     --           --
10     grt         -1.333    -47.8     +0.050     none      --     --           --
11     route       -4.879    -554      -0.083     none      0      --           --
12     place       -0.108    -0.92     not run    none      --     2,767,894    6,148
13     place       -0.047    -0.09     not run    none      --     2,761,228    5,952
14     cts         -2.411    -35.2     +0.089     stopped   --     --           5,801
15     cts         -0.613    --        +0.084     --        --     --           --
16     route       -4.587    -650      -0.229     none      0      2,093,150    6,147
17     route       -0.650    -61.8     +0.007     1 edge    0      --           3,615
18     route       -4.057    -25.6     -0.073     none      0      2,024,500    3,690
19     cts         -0.613    -5.95     +0.096     19,781    --     --           3,443
18e    eco         -1.952    -2.69     +0.008     none      0      2,032,966    3,834
18f    eco         -2.029    -2.35     +0.012     none      0      --           --
20     eco         -0.513    -1.42     +0.050     none      0      --           --
1.0    eco         -1.952    -2.69     +0.008     none      0      2,032,966    3,834
21     eco         -1.823    -2.40     met        none      --     --           --
18g    eco         -0.093    -0.37     +0.008     none      0      2,037,502    --
18h    eco         +0.112    0         -0.001     none      0      2,038,161    --
18i    eco         -0.051    -0.07     +0.004     none      0      2,050,744    --
18j    eco         +0.044    0         +0.005     none      0      2,050,762    --
1.1    eco         +0.044    0         +0.005     none      0      2,050,762    4,400
up2    grt         -0.011    -0.02     +0.081     none      --     --           --
r12a   route       -4.262    -22.2     -0.152     none      0      1,899,125    934
r12b   route       -0.053    -0.19     -0.016     none      0      1,900,426    2,012
r12c   route       -0.299    -3.56     -0.001     none      0      --           --
r12d   route       -0.234    -1.01     -0.000     none      0      --           1,778
r12d1  eco         +0.171    0         +0.009     none      0      1,910,683    1,951
1.2    eco         +0.176    0         +0.062     none      0      1,913,112    2,104
se     eco         +0.176    0         +0.062     none      0      1,913,112    2,104
=====  ==========  ========  ========  =========  ========  =====  ===========  ==========

From run 8 on, setup is at the slow corner with the tree built. Runs 8 and
9 are read with func.sdc on the database after the tree's repair, run 10
is the flow's own figure after the repair at global route, and run 11 is
the sign-off run on the routed design (extracted, slow RC at the slow
corner). Hold is the worst over the corners. DRC counts the router's
markers. Runs 7 to 10 are in the clock tree record, run 11 in the routing
and sign-off records, runs 12 to 15 (fitted wire capacitance, density
trials, setup repair after legalization) in the parasitics record. Run 13
reached the tree too (-1.498 ns) and, like run 14, was stopped in global
routing with overflow left. Run 16 is the clean ``make signoff`` build, in
the sign-off record; its placement read -0.108 ns (TNS -0.92 ns), the same
as run 12, and its area is the cell area that ``signoff`` reports. Run 17
is the new outline from a clean clone (closure record); its setup figure is
the sign-off command's timing group after its first ECO round (closure
record, section 6). Run 18 is the flow with the channel blockages released
after global placement (closure record, sections 8 to 10), from a clean
clone; its figures are the sign-off run on the final database before the
ECO round, and its area is the cell area that ``signoff`` reports. Run 19
is the dense evolution region without channel blockages (closure record,
section 11), stopped after global routing; its setup and hold are the
flow's figures after the tree. Run 18e is run 18's final database after
one ECO round (closure record, sections 12 and 13), with the figures of its
sign-off run. Run 18f is a trial second ECO round on 18e with the
clock-sink step of commit 0ec00b2 (closure record, section 14), with the
figures of its sign-off run. Run 20 is the linker-fence trial at 45%
(closure record, section 15): its figures are the ECO round's own after
its repair (extracted parasitics on the unchanged nets); it was routed
without violations before the round, and has no sign-off run. Row 1.0 is
the release run, ``make signoff`` from a clean clone of commit 822ac78
(release record), which repeats run 18 and 18e exactly. Run 21 is a clean
``make signoff`` of commit 618d709, whose A sign-off was killed for want of
memory before its verdict (closure record, section 17); its figures are the
sign-off command's lines before that. Runs 18g and 18h are trial ECO rounds
with the weak-driver step on run 18's final database, the first form of the
step and that of commit fd513d2 (closure record, section 17), with the
figures of their sign-off runs (not recorded). Runs 18i and 18j are the trial
rounds of commits a131f6a and e7274b9 (closure record, section 18), with
the figures of their sign-off runs (not recorded). Row 1.1 is run 22, the
release run, ``make signoff`` from a clean clone of commit e7274b9
(release 1.1 record), whose database before the ECO round equals release
1.0's and whose ECO database equals run 18j's. Hold cells are counted as
``hold*`` instances in the database after the tree, because the repair's
own message counts only its last pass.

Run up2 is the unit plan's trial ``up_mid2`` (unit plan record), with the
flow's figures after the repair at global routing and its hold after the
tree. Runs r12a and r12b are the routed trials of the release 1.2
revision (revision record), r12a without the unit plan, with the figures
of part of the sign-off command on their final databases before any ECO
round; their hold cells are those that the repair after the tree
inserted. Runs r12c and r12d are the revision on its own outline, with
the sign-off command's timing group on their final databases before the
ECO round (r12c's cell area was not read, and its database is gone);
r12d's hold cells are the delay cells of its final database. Run r12d1 is
r12d after its ECO round, with its whole sign-off run, which failed (the
trunk's supply pins and 50 trunk nets opened by the round's routing,
revision record, section 6); its setup and hold were read with those nets
partly annotated. Row 1.2 is the release 1.2 run, ``make signoff`` from a
clean clone of commit 3e3bd2d (release 1.2 record), with the figures of
its sign-off run after the ECO round; its final database before the
round read setup -0.230 ns (TNS -0.988 ns) and hold -0.0003 ns in the
sign-off command's timing group, and held 1,778 hold cells.
Row se is the scan-enable run (scan enable record): release 1.2's layout
rebuilt on another machine from an empty build folder, with the figures
of its sign-off after the ECO round, which equal row 1.2's, now with
``scan_en`` timed in shift.

Runs 1 to 3 are described in the placement run record. Run 4 repeated run
3 on later RTL (builder queue rework) and runs 5 and 6 are described in
the record of the timing changes. Run 6 did not repeat the congestion
step. The area is the placed design area with the
macros, as the flow reports it.

3. Reproduction
===============

The commands below reproduce the records from the project's root. Each
writes under ``build/flow``.

==============================  ================================================
Command                         Result
==============================  ================================================
``make synth``                  Netlist and cell statistics
``make place``                  Databases of every stage through detailed place
``make timing-place``           Setup and named paths, then the congestion map
``make check-floorplan``        Floorplan, pin, scan and spare figures
``make cts``, ``make route``    Clock tree, global and detailed routing
``make final``                  Fill, final database and GDS
``make signoff``                The flow to GDS, ``signoff`` and the own checks
``make ci-place``               Global placement, then constraint, macro and
                                supply checks in all three modes
==============================  ================================================

``LANES`` may be given on any of them, with its own ``VARIANT`` so that
the results of ``LANES = 4`` stay in place, for example
``make synth LANES=3 VARIANT=lanes3``.
