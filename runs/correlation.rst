.. ==========================================================================
.. correlation.rst -- flow and sign-off timing on one database
.. ==========================================================================

=====================================================
koocanusa-ca Run Record: Flow and Sign-off Timing
=====================================================

1. Scan Input of Builder 2
==========================

The flow's ECO sessions and the sign-off command timed the scan input
``u_sequencer.flag_saturation`` to ``u_builder2.current[62]`` (SCD) at the
fast corner about 0.05 ns apart (closure record, sections 18 to 20). Both
were read again here on release 1.1's ECO database (variant ``base_eco1``
of run 22, ``6_final.odb``) with the parasitics that the sign-off command
extracted from that database for its A sign-off. No layout was changed.

The two sessions load the following.

=========================  ==============================  ==============================
Item                       Flow's ECO session              Sign-off command
=========================  ==============================  ==============================
Standard-cell Liberty      kit, revision 0.1.4             ORFS platform, revision 0.1.3
SRAM Liberty               kit                             kit (2P), a copy equal to the
                                                           kit's file (1P)
Corners in one session     slow and fast                   one
Constraints                flow.sdc (func.sdc with         func.sdc (mode func),
                           scan_en free)                   shift.sdc (mode shift)
Parasitics                 placement estimate, then one    the corner's SPEF
                           SPEF for each corner
                           (``read_spef -corner``)
Order                      constraints before any          SPEF, constraints, SPEF
                           parasitics                      again
Derates, uncertainty       from func.sdc                   from func.sdc
Clocks                     propagated                      propagated
Checks                     the timer's defaults            recovery, removal and clock
                                                           gating checks on
=========================  ==============================  ==============================

The following scratch sessions (OpenROAD, 1 thread, not part of the flow)
loaded the database as one of the two, or as one of the two with one item
changed, and reported the endpoint's hold slack at fast.

==========================  ===========================================  ==========
Trial                       Loaded as                                    Hold (ns)
==========================  ===========================================  ==========
scratch_flow                the flow's ECO session                       -0.0450
scratch_flow_platform       as scratch_flow, platform's Liberty          +0.0048
scratch_signoff             the sign-off command's session (its own      +0.0048
                            report reads +0.0048)
scratch_signoff_kit         as scratch_signoff, kit's Liberty            -0.0450
scratch_signoff_norange     as scratch_signoff_kit, capacitance ranges   +0.0048
                            taken out of the kit's files
==========================  ===========================================  ==========

The standard-cell Liberty alone makes the difference, and within it the
pin capacitance ranges. Corners, constraints, SPEF reading, derates,
uncertainty and clock propagation do not move this endpoint.

2. Pin Capacitance Ranges
=========================

The kit's views give nearly every input pin a ``rise_capacitance_range``
and a ``fall_capacitance_range`` around its capacitance (392 of the 412
ranges of the fast view are wider than a point, with a median of -11% and
+10%). The platform's views give a range of one point. OpenSTA loads a net with the low end of each range on early
paths and the high end on late paths. For hold the launch clock and data
are early and the capture clock is late, so every net of the two clock
paths counts against the check. Both clock paths leave ``clkbuf_0_clk``
and run through 26 and 29 cells (one clock gate each) before the two
flops, so the spread adds up. The path at fast reads as follows.

=============================  ===========  ==============
Figure (ns)                    Sign-off     Kit's views
=============================  ===========  ==============
Data arrival at SCD            2.0300       1.9988
Capture clock at CLK           2.1336       2.1614
Reconvergence pessimism        -0.0380      -0.0478
Library hold time              -0.1204      -0.1199
Slack                          +0.0048      -0.0450
=============================  ===========  ==============

The sign-off command reads 0.1205 pF on the ``clk`` port net on both
paths, and the kit's views 0.1187 pF early and 0.1219 pF late. The ranges
of the cells on this path are as follows (fast view, rise).

=====================  =====  ==========  ==========
Cell                   Pin    Low end     High end
=====================  =====  ==========  ==========
sg13g2_buf_16          A      -9.7%       +7.7%
sg13g2_slgcp_1         CLK    -15.1%      +14.8%
sg13g2_sdfrbpq_1       CLK    -9.5%       +7.5%
sg13g2_sdfrbpq_1       SCD    -12.8%      +9.7%
=====================  =====  ==========  ==========

The ranges bear on setup as much as on hold. With every other item loaded
as the sign-off command does (trial ``corr_func_signoff_t0`` against
``corr_func_signoff_t1`` of section 4), the kit's views read the following
against sign-off over all endpoints (mode func).

====================  ===========  ===========  ==========
View                  Median       Worst        Endpoints
====================  ===========  ===========  ==========
Setup, slow           -0.0750 ns   -0.3036 ns   45,732
Hold, slow            -0.0437 ns   -0.1531 ns   45,726
Setup, fast           -0.0453 ns   -0.1930 ns   45,732
Hold, fast            -0.0248 ns   -0.0941 ns   45,726
====================  ===========  ===========  ==========

The flow is therefore pessimistic against sign-off on nearly every path.
Which of the two revisions describes the silicon better was not judged.
The setting makes the flow read the views that the sign-off command
reads.

3. Port Budgets
===============

The port budgets count from the register whose clock arrival is nearest
the mean (``at_mean_arrival``). The ECO sessions (``flow/eco_spef.tcl``,
``flow/eco_touch.tcl``) read the constraints right after the database,
before any parasitics, so the register is chosen on arrivals without
wires. For ``clk`` that is ``u_linker0.g_slot[6].curv_q[8]``, which the
ECO round of release 1.1 also wrote into its ``6_final.sdc``. On the
extracted parasitics its clock arrives 0.271 ns (slow) and 0.102 ns (fast)
away from that of the register which the sign-off command chooses, and
every port path moves by that much. In trial ``corr_func_eco_t1`` the
setup of every path between registers equals sign-off's, and the port
paths are up to 0.2714 ns off in either direction.

The sign-off command reads the SPEF first and chooses one register for
each corner (``u_linker2.nb_wr_addr[7]`` at slow,
``u_linker0.u_outer_stream.g_entry[1].data_q[20]`` at fast). Read in that
order, the flow's two-corner session chooses one register for both
corners, which leaves the port paths at most 0.0042 ns off.

The order is not in this change. ``flow/eco_spef.tcl`` and
``flow/eco_touch.tcl`` would source ``KCA_FLOW_SDC`` again after their
``read_spef`` loop and then read the SPEF once more, as the sign-off
command does. ``flow/cts_post.tcl`` also sources the constraints before
the first estimate of its hook. Whether its session already held an
estimate there was not checked.

4. Side by Side
===============

The flow's timing was read by ``scripts/probes/flow_timing.tcl`` through
the ORFS ``run`` target, so that the Liberty files and corners are the
flow's own for the settings given to make. It writes the worst path of
every endpoint at slow and fast. ``scripts/probes/compare_timing.py``
puts the sign-off command's ten worst endpoints of each view beside the
flow's ten worst and fails on any pair more than 0.02 ns apart. The trials
are named by their flow variant, and each ran at 1 thread.

=======================  ====================  ================  ==========
Trial                    KCA_SIGNOFF_TIMING    Order             SDC
=======================  ====================  ================  ==========
corr_func_eco_t0         0                     eco               func.sdc
corr_func_signoff_t0     0                     signoff           func.sdc
corr_func_eco_t1         1                     eco               func.sdc
corr_func_signoff_t1     1                     signoff           func.sdc
corr_shift_signoff_t1    1                     signoff           shift.sdc
corr_flow_signoff_t1     1                     signoff           flow.sdc
=======================  ====================  ================  ==========

One of them was started as follows, with ``REL`` standing for the build
folder of release 1.1 (run 22).

.. code-block:: text

    make --no-print-directory -C build/flow -f $FLOW_HOME/Makefile \
      DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=$PWD/build/flow \
      FLOW_VARIANT=corr_func_signoff_t1 NUM_CORES=1 MATCH_CELL_FOOTPRINT=0 \
      KCA_SIGNOFF_TIMING=1 run RUN_SCRIPT=$PWD/scripts/probes/flow_timing.tcl \
      RUN_LOG_NAME_STEM=flow_timing \
      KCA_PROBE_ODB=$REL/flow/results/ihp-sg13g2/koocanusa_ca/base_eco1/6_final.odb \
      KCA_PROBE_SDC=$PWD/constraints/func.sdc \
      KCA_PROBE_SPEF_DIR=$REL/signoff/koocanusa_ca/parasitics \
      KCA_PROBE_ORDER=signoff KCA_PROBE_OUT=$PWD/build/corr/flow_func_signoff_t1.tsv
    python3 scripts/probes/compare_timing.py $REL/signoff/koocanusa_ca/timing/func \
      build/corr/flow_func_signoff_t1.tsv

The tables give the sign-off command's ten worst endpoints in mode func,
with the flow's slack today (trial ``corr_func_eco_t0``, "before") and
with the setting on and the sign-off order (trial
``corr_func_signoff_t1``, "after"). Both read func.sdc in place of
flow.sdc, which moves none of these endpoints by more than 0.0001 ns
(trial ``corr_flow_signoff_t1`` below). After the change the flow's own ten
worst are the same endpoints in every view, and before it they shared 4
(setup, slow), 8 (hold, slow) and 7 (hold, fast) of them.

Setup at slow (ns):

===============================================================  =========  =========  =========
Endpoint                                                         Sign-off   Before     After
===============================================================  =========  =========  =========
u_readout.readout_tdata[49]$_DFF_PN0_/D                          +0.0443    -0.1393    +0.0443
u_readout.readout_tdata[48]$_DFF_PN0_/D                          +0.0741    -0.1158    +0.0741
u_readout.u_neighbour_queue.g_entry[2].u_entry_gate.u_cell/GATE  +0.1235    +0.2543    +0.1212
u_readout.u_neighbour_queue.g_entry[1].u_entry_gate.u_cell/GATE  +0.1308    +0.2256    +0.1286
u_readout.readout_tdata[24]$_DFF_PN0_/D                          +0.1479    +0.2501    +0.1456
u_readout.u_evolution.write_state_q[1]$_DFFE_PP_/D               +0.1677    -0.0171    +0.1677
u_readout.u_neighbour_queue.g_entry[0].u_entry_gate.u_cell/GATE  +0.2339    +0.3646    +0.2316
u_readout.readout_tvalid$_DFFE_PN0P_/D                           +0.2620    +0.3876    +0.2598
u_readout.readout_tdata[21]$_DFF_PN0_/D                          +0.2783    +0.3839    +0.2761
u_readout.u_cell_queue.g_entry[0].u_entry_gate.u_cell/GATE       +0.2785    +0.4134    +0.2762
===============================================================  =========  =========  =========

Hold at slow (ns):

===============================================================  =========  =========  =========
Endpoint                                                         Sign-off   Before     After
===============================================================  =========  =========  =========
u_hit_buffer4.u_macro/A_DIN[29]                                  +0.1574    +0.0742    +0.1574
u_builder2.current[62]$_DFF_PN0_/SCD                             +0.2776    +0.2003    +0.2776
u_hit_buffer4.u_macro/A_DIN[20]                                  +0.2793    +0.2035    +0.2793
u_linker2.u_outer_stream.head[14]$_DFF_PN0_/SCD                  +0.3189    +0.2881    +0.3189
u_hit_buffer4.u_macro/A_MEN                                      +0.3216    +0.2282    +0.3216
u_linker1.g_slot[0].middle_q[7]$_DFF_PN0_/SCD                    +0.3261    +0.2675    +0.3261
u_builder0.u_inner_fifo.g_entry[0].stored[4]$_DFF_PN0_/SCD       +0.3299    +0.2680    +0.3299
u_hit_buffer4.u_macro/A_ADDR[2]                                  +0.3453    +0.2639    +0.3453
u_builder3.cell_wr_data[4]$_DFF_PN0_/SCD                         +0.3571    +0.3423    +0.3571
u_linker1.u_inner_stream.head[5]$_DFF_PN0_/SCD                   +0.3587    +0.3196    +0.3587
===============================================================  =========  =========  =========

Hold at fast (ns):

===============================================================  =========  =========  =========
Endpoint                                                         Sign-off   Before     After
===============================================================  =========  =========  =========
u_builder2.current[62]$_DFF_PN0_/SCD                             +0.0048    -0.0450    +0.0048
u_linker1.g_slot[7].slope_q[6]$_DFF_PN0_/SCD                     +0.0655    +0.0545    +0.0655
u_linker0.g_slot[3].middle_q[0]$_DFF_PN0_/SCD                    +0.0847    +0.0461    +0.0847
u_linker0.g_slot[10].curv_q[9]$_DFF_PN0_/D                       +0.0849    +0.0450    +0.0849
u_linker1.g_slot[0].middle_q[7]$_DFF_PN0_/SCD                    +0.0886    +0.0528    +0.0886
u_linker0.g_slot[4].slope_q[6]$_DFF_PN0_/D                       +0.0932    +0.0535    +0.0932
u_neighbour_bank1.rd_data[2]$_DFF_PN0_/SCD                       +0.0947    +0.0638    +0.0947
u_linker2.slope_limit[5]$_DFFE_PN0P_/D                           +0.0949    +0.0466    +0.0949
scan_out[6]                                                      +0.0962    +0.1817    +0.1000
u_linker1.g_slot[7].slope_q[4]$_DFF_PN0_/D                       +0.0999    +0.0626    +0.0999
===============================================================  =========  =========  =========

Setup at fast was compared as well, and every pair of its ten worst was
within 0.0042 ns after the change. The largest difference over all
endpoints of each trial is given in the following table (ns).

=======================  ===========  ===========  ===========  ===========  ==========
Trial                    Setup, slow  Hold, slow   Setup, fast  Hold, fast   Verdict
=======================  ===========  ===========  ===========  ===========  ==========
corr_func_eco_t0         0.3280       0.4069       0.1930       0.1845       failed
corr_func_signoff_t0     0.3036       0.1531       0.1930       0.0941       failed
corr_func_eco_t1         0.2714       0.2456       0.1024       0.0927       failed
corr_func_signoff_t1     0.0023       0.0020       0.0042       0.0038       passed
corr_shift_signoff_t1    0.0023       0.0020       0.0042       0.0038       passed
=======================  ===========  ===========  ===========  ===========  ==========

Trial ``corr_flow_signoff_t1`` read the flow's own constraints (scan
enable free) against mode func. Its ten worst endpoints of each view are
those of func and within 0.0042 ns of sign-off (passed), and it times
about 15,200 (hold) to 15,700 (setup) endpoints that func does not. The
flow's mode is therefore no cause.

5. Setting
==========

``KCA_SIGNOFF_TIMING`` in ``flow/config.mk`` (Libraries) is 0 by default.
Set to 1, on the make command line or in the environment, it points
``SLOW_LIB_FILES``, ``FAST_LIB_FILES`` and ``TYP_LIB_FILES`` at the
platform's standard-cell views, which the sign-off command reads. The SRAM
views stay the kit's, which the sign-off command reads too. Synthesis
keeps the kit's views (``LIB_FILES``) under both values, so that the
netlist does not change with the setting.

With the setting at 0, the five Liberty variables that the flow exports
expand to the same files as in commit e7274b9 (checked with ``make -f
$FLOW_HOME/Makefile ... print-VARIABLE`` for both files and both values).
A trial with the setting on needs a variant of its own, because the stage
stamps hold ``LANES`` and ``VARIANT`` only and do not see the setting.

The setting was taken through the tree (trial ``cor_sot``, 2 threads,
``make cts VARIANT=cor_sot THREADS=2 KCA_SIGNOFF_TIMING=1``). Its
synthesis, floorplan and global placement databases are byte for byte
those of release 1.1 (run 22, variant ``base``, 8 threads). The first
database that differs is that of the placement's resizing. The stages' own
figures (placement estimates) compare as follows.

=================================  =====================  =====================
Figure                             Run 22                 Trial cor_sot
=================================  =====================  =====================
Resizing, slew / capacitance       977 / 149              940 / 145
violations found
Resizing, buffers inserted         13,066 on 2,144 nets   13,057 on 2,137 nets
Setup repair at placement,         171 / 22               143 / 19
cells resized / buffers inserted
After the tree, setup / hold       -2.036 / -1.146 ns     -2.543 / -0.954 ns
before repair
Hold endpoints found / hold        2,760 / 1,916          1,812 / 1,219
buffers inserted
After the tree's repair,           +0.005 / +0.099 ns     +0.005 / +0.089 ns
setup / hold
=================================  =====================  =====================

6. Comparison Check
===================

``compare_timing.py`` fails (exit 1) on a pair more than the limit apart,
on an endpoint among either side's worst that the other side does not
time, and on any input that it cannot read whole. It was seen to fail on
the following inputs.

=====================================  =============================================
Input                                  Result
=====================================  =============================================
Trial ``corr_func_eco_t0``             COMPARISON FAILED, 45 endpoints
Its table cut at line 50,000           no end record (run cut short?)
A slack of ``nan?`` at line 20,000     not a number
A slack of ``nan`` at line 20,000      not a finite number
The parasitics folder as mode folder   0 sta.tsv for corner slow, expected one
Trial ``corr_func_signoff_t1`` with    COMPARISON FAILED, 11 endpoints
``--limit 0.003``
Its table with every ``$_DFF`` name    COMPARISON FAILED, 58 endpoints (not timed
renamed                                by the other side)
=====================================  =============================================

``flow_timing.tcl`` stops with an error and writes no table when a corner
has no SPEF (seen with an empty folder).

7. Not Done
===========

* No stage after the tree ran with the setting on, and no sign-off run
  was made. What the setting does to routing and the ECO round, and so to
  the scan input of builder 2, is not known. The tree stage inserted a
  third fewer hold buffers (section 5), and whether sign-off hold still
  passes with them was not checked.
* The order of constraints and parasitics in ``flow/eco_spef.tcl``,
  ``flow/eco_touch.tcl`` and ``flow/cts_post.tcl`` (section 3) was not
  changed. Until it is, the flow's port paths stay up to 0.27 ns off at
  slow with the setting on.
* The typical corner was not compared, because the flow does not load it.
* ``flow/report_place.tcl``, ``flow/ci_checks.tcl`` and the views
  (``flow/views.mk``) read the kit's views under both values of the
  setting.
* The layer RC of the estimates (``flow/set_rc.tcl``) was not changed. It
  gives the fast corner the slow corner's capacitance, while the sign-off
  extraction reads 0.88/1.12 of it there.
