# ===========================================================================
# config.mk -- ORFS settings for koocanusa_ca
# ===========================================================================

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR    := $(PROJECT_DIR)/flow

export PLATFORM        = ihp-sg13g2
export DESIGN_NAME     = koocanusa_ca
export DESIGN_NICKNAME = koocanusa_ca

export NUM_CORES = 8

# ---------------------------------------------------------------------------
# Revision
# ---------------------------------------------------------------------------

# KCA_REVISION = 1 builds the release 1.2 revision: the floorplan from the
# units' areas, the own clock trunk, decap before routing, the sign-off's
# cell views in every timing step, and an ECO round that routes only the
# nets it changes. It is on by default; at 0 the flow builds release 1.1.
# Each part has a setting of its own below, which follows this one unless
# it is given.
export KCA_REVISION ?= 1

# ---------------------------------------------------------------------------
# Sources and constraints
# ---------------------------------------------------------------------------

RTL_LIST := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/design.json)

export VERILOG_FILES      ?= $(addprefix $(PROJECT_DIR)/,$(RTL_LIST))
export SDC_FILE            = $(PROJECT_DIR)/constraints/flow.sdc
export FUNC_SDC_FILE       = $(PROJECT_DIR)/constraints/func.sdc

LANES ?= 4
export VERILOG_TOP_PARAMS  = LANES $(LANES)

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

KIT_DIR     = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_DIR    = $(KIT_DIR)/sg13g2_sram
CELL_DIR    = $(KIT_DIR)/sg13g2_stdcell/lib
SRAM_MACROS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist

# With KCA_SIGNOFF_TIMING = 1 the OpenROAD stages read the platform's
# standard-cell views (revision 0.1.3), as the sign-off command does, in
# place of the kit's (0.1.4). The kit's views give input pins a capacitance
# range, which the timer takes as a lower early and a higher late load, so
# the flow reads setup and hold more pessimistically than sign-off
# (correlation record, section 2). The SRAM views are the same in both.
export KCA_SIGNOFF_TIMING ?= $(KCA_REVISION)
TIMING_CELL_DIR = $(CELL_DIR)
ifeq ($(KCA_SIGNOFF_TIMING),1)
TIMING_CELL_DIR = $(PLATFORM_DIR)/lib
endif

# The 2P macro is not in the platform folder, so both come from the kit.
export ADDITIONAL_LEFS      = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS       = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS      = $(ADDITIONAL_SLOW_LIBS)

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(TIMING_CELL_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(TIMING_CELL_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export TYP_LIB_FILES  = $(TIMING_CELL_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)

# Synthesis maps against the slow corner, where the period has to close.
# It keeps the kit's views under either setting, so that the netlist stays
# the same.
export LIB_FILES      = $(CELL_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 0
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 7272

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

# Outline for 52% utilization of the routed content, derived in the
# floorplan record (section 2 for release 1.1). The revision's own trunk
# takes clock cells off the routed content, which then fills 48.9% of that
# outline, so with KCA_OUTLINE = 1 the outline is derived again from the
# revision's routed content (section 8): 9,900 sites by 318 rows, about
# 3.9:1.
export KCA_OUTLINE ?= $(KCA_REVISION)
ifeq ($(KCA_OUTLINE),1)
export DIE_AREA  = 0 0 4772.16 1224.72
export CORE_AREA = 10.08 11.34 4762.08 1213.38
else
export DIE_AREA  = 0 0 4939.68 1251.18
export CORE_AREA = 10.08 11.34 4929.60 1239.84
endif

# Signals stay on Metal2 to Metal5 from the first track and route estimate.
export MIN_ROUTING_LAYER   = Metal2
export MAX_ROUTING_LAYER   = Metal5

export MAKE_TRACKS         = $(FLOW_DIR)/make_tracks.tcl
# Wire parasitics fitted to the extraction of a routed run (see the file)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/set_rc.tcl
export FASTROUTE_TCL       = $(FLOW_DIR)/fastroute.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export TAPCELL_TCL         = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/keep_provisions.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_replace.tcl

# ABC's buffers are stripped and the cell count is taken without them.
export REMOVE_ABC_BUFFERS  = 1

# Macro rows, bands and keep-outs (um)
export KCA_EDGE_BAND       = 40
export KCA_HALO_PINS       = 6
export KCA_HALO_SIDES      = 10
export KCA_CHANNEL_DENSITY = 50

# Fences for linkers 1 and 2 and the readout region west of linker 2's gap
# (linker_regions.tcl): off. The setting reached global routing only
# (closure record, section 15).
export KCA_LINKER_FENCES   = 0
export KCA_LINKER_DENSITY  = 0.45
export KCA_LINKER_NORTH    = 300

# Unit plan (unit_plan.tcl): rows 2 and 3 and a region for each linker and
# the readout from the units' cell areas, with the repair at global routing.
# The order names the columns of the band between
# rows 2 and 3 from west to east.
export KCA_UNIT_PLAN       ?= $(KCA_REVISION)
export KCA_UNIT_ORDER      = linker0 linker1 readout linker2
export KCA_UNIT_SPACING    = 20
export KCA_READOUT_DENSITY = 0.48

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

export PRE_IO_PLACEMENT_TCL           = $(FLOW_DIR)/io_pins.tcl
export PRE_RESIZE_TCL                 = $(FLOW_DIR)/place_buffers.tcl
export POST_RESIZE_TCL                = $(FLOW_DIR)/place_repair.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL  = $(FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL          = $(FLOW_DIR)/place_global_post.tcl
export POST_DETAIL_PLACE_TCL          = $(FLOW_DIR)/place_detail_repair.tcl
export IO_PLACER_H                    = Metal3
export IO_PLACER_V                    = Metal2
export PLACE_PINS_ARGS                = -min_distance 4 -min_distance_in_tracks

# The readout and evolution engine are held between the cell-bank and
# neighbour-bank rows during global placement (evolution_region.tcl).
# Timing-driven placement stops in its first kept resizing pass (RSZ-2008,
# "wire step options empty" while rebuffering a net), so placement stays
# wirelength driven and the one-cycle loops are left to the region and to
# the repairs (closure record, sections 2 and 9).
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 0
export GPL_ROUTABILITY_DRIVEN = 1

# Repair buffers long nets a fifth before their slew or load reaches the
# Liberty limit, because routed slew misses (up to 5.1 ns) fall on nets
# whose estimate stayed just under it (parasitics record, section 2).
export SLEW_MARGIN            = 20
export CAP_MARGIN             = 20

export KCA_SPARE_DISTANCE     = 150
export KCA_SPARE_SHARE        = 0.025

# ---------------------------------------------------------------------------
# Clock tree and repair
# ---------------------------------------------------------------------------

# The Liberty fanout limit of 8 binds the tree too. The trunk runs from the
# west clock pin along the 4.9 mm strip, and the spread of the port
# registers about their mean arrival grows with its depth (clock tree
# record, section 4). A buffer every 200 um halves the stages of a 100 um
# spacing, and a sg13g2_buf_16 still drives 200 um of wire (about 30 fF)
# with a slew far below the 150 ps limit.
export CTS_CLUSTER_SIZE   = 8
export CTS_BUF_DISTANCE   = 200
export PRE_CTS_TCL        = $(FLOW_DIR)/cts_sram_detach.tcl

# Own clock trunk (clock_trunk.tcl), off in release 1.1. A balanced binary
# trunk on double width and spacing runs from the west clock pin to 32 taps
# across the strip, and the tree builder grows only the tap nets, the clock
# gates' nets and pclk. The SRAM clock pins stay sinks of clk. CTS_ARGS
# replaces the CTS_* settings above, so the fanout limit and the buffer
# distance are repeated as flags. The trunk is built of inverters, whose
# stage at 700 um takes 0.14 ns at the slow corner against 0.20 ns for
# sg13g2_buf_16. Dummy loads are left out, since the gated branches are
# not balanced against each other and the loads draw clock power of their
# own (clock tree record, section 6). Tree cells that drive a clock pin over
# KCA_LEAF_SLEW (ns) after the tree get the tap buffer (cts_post.tcl).

# Clock leaves whose sinks lie more than KCA_LEAF_SPAN (um, half-perimeter)
# apart or on both sides of a macro are split after the tree, because such
# a leaf is routed round the macro, misses the slew limit on its route and
# collects antenna diodes, which count as loads. With KCA_GATE_AT_SINKS the
# clock gates move to the centre of their sinks before the tree, and with
# KCA_INNER_GATES = outer a gate under another gate sits beside that gate.
# KCA_TREE_DISTANCE is the tree builder's buffer distance under the trunk.

# The ungated leaves arrive about 1 ns before the mean of all registers,
# most of which sit behind a clock gate. Port registers of clk more than
# KCA_PORT_SPREAD (ns, slow, placement estimate) before the mean get a
# chain of delay stages on their clock pins: KCA_PORT_DELAY_CELL while more
# than KCA_PORT_DELAY_NS is missing, else KCA_PORT_BUFFER (cts_post.tcl).
# Sign-off allows 0.5 ns; the setting leaves room for routing.
export KCA_CLOCK_TRUNK    ?= $(KCA_REVISION)
export KCA_TRUNK_BUFFER   ?= sg13g2_inv_16
export KCA_TAP_BUFFER     ?= sg13g2_buf_16
export KCA_TRUNK_SPACING  ?= 700
export KCA_TRUNK_COLUMNS  ?= 16
export KCA_ROOT_BUFFER    ?= sg13g2_buf_8
export KCA_TREE_BUFFERS   ?= sg13g2_buf_8
export KCA_LEAF_BUFFER    ?= sg13g2_buf_8
export KCA_GATE_BUFFER    ?= sg13g2_buf_16
export KCA_GATE_CLUSTER   ?= 100
export KCA_LEAF_SLEW      ?= 0.15
export KCA_PORT_SPREAD    ?= 0.30
export KCA_PORT_DELAY_CELL ?= sg13g2_dlygate4sd3_1
export KCA_PORT_DELAY_NS  ?= 0.5
export KCA_PORT_BUFFER    ?= sg13g2_buf_4
export KCA_LEAF_SPAN      ?= 250
export KCA_TREE_DISTANCE  ?= $(CTS_BUF_DISTANCE)
export KCA_GATE_AT_SINKS  ?= 1
export KCA_INNER_GATES    ?= outer
ifeq ($(KCA_CLOCK_TRUNK),1)
export PRE_CTS_TCL        = $(FLOW_DIR)/clock_trunk.tcl
export CTS_ARGS           = -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
                            -distance_between_buffers $(KCA_TREE_DISTANCE) \
                            -sink_clustering_size $(CTS_CLUSTER_SIZE) \
                            -macro_clustering_size $(CTS_CLUSTER_SIZE) \
                            -macro_clustering_max_diameter $(KCA_GATE_CLUSTER) \
                            -root_buf $(KCA_ROOT_BUFFER) -tree_buf $(KCA_ROOT_BUFFER) \
                            -buf_list {$(KCA_TREE_BUFFERS)} \
                            -sink_clustering_buffer $(KCA_LEAF_BUFFER) -apply_ndr none
endif

# Repair waits for the SDC to be read again against the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/cts_post.tcl
export KCA_FLOW_SDC           = $(PROJECT_DIR)/constraints/flow.sdc
# The estimate carries slow-corner capacitance and the fast corner's is
# about a fifth lower, so hold gets 0.1 ns. Half that margin left hold
# misses after routing (parasitics record, section 2; routing record,
# section 3).
export HOLD_SLACK_MARGIN      = 0.10
export SETUP_SLACK_MARGIN     = 0.0

export SKIP_REPORT_METRICS = 1

# ---------------------------------------------------------------------------
# Global routing
# ---------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_setup.tcl

# The first global route can end with one overflowing Metal3 edge at the
# north-west corner of hit buffer 1, even after the capacity changes in
# grt_setup.tcl. That edge is left to the detailed router. The repair on
# global routes runs in the ECO stage after detailed routing, so that this
# stage keeps to the first route and the power recovery's incremental
# update (closure record, section 5).
# The antenna repair at this stage reroutes inside the router, which stops
# on the same edge (GRT-0232) after two rounds of diodes. Antennas are
# repaired after detailed routing, on the routed wires.
export SKIP_ANTENNA_REPAIR    = 1
export GLOBAL_ROUTE_ARGS       = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion

# The unit plan (KCA_UNIT_PLAN) repairs on the global routes in this stage
# again. The tree's non-default rule, on which the repair stopped with
# GRT-0183, is taken off before global routing (grt_setup.tcl).
export SKIP_INCREMENTAL_REPAIR = $(if $(filter 1,$(KCA_UNIT_PLAN)),0,1)

# In the revision, SRAM inputs over KCA_GRT_MACRO_SLEW (ns, slow) on the
# first global route get a buffer beside their pins, a fifth under the
# macro's limit of 0.595 ns, and the repair here keeps KCA_GRT_SETUP_MARGIN
# (ns) of setup in hand for the detailed routes (grt_setup.tcl). Empty
# leaves the stock stage.
export KCA_GRT_MACRO_SLEW   ?= $(if $(filter 1,$(KCA_REVISION)),0.476,)
export KCA_GRT_SETUP_MARGIN ?= $(if $(filter 1,$(KCA_REVISION)),0.30,)

# ---------------------------------------------------------------------------
# Detailed routing
# ---------------------------------------------------------------------------

# The spare tie nets lose their don't-touch mark while antennas are
# repaired (route_spares.tcl).
export PRE_DETAIL_ROUTE_TCL  = $(FLOW_DIR)/route_spares_open.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_spares_close.tcl

# Decap cells next to routed Metal1 break the rules, so only fillers go in.
# They go in after routing, because the antenna repair that follows the
# router needs free sites for its diodes (filled rows stopped it, DPL-0036).
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# Decap cells go in before the router (decap.tcl), clear of the three
# sites beside every cell that the antenna repair needs. The target of
# 2.3 nF is about half of what the free rows hold, so that the ECO round
# still finds room for its buffers. It holds the clock network's charge
# of one cycle to a 10% droop (power grid record, section 1).
export KCA_DECAP    ?= $(KCA_REVISION)
export KCA_DECAP_PF = 2300

# ---------------------------------------------------------------------------
# ECO rounds
# ---------------------------------------------------------------------------

# The first round routes every net again on its global route (1), because
# after thousands of changed nets the router stopped with DRT-0206 on nets
# that the round had not touched. A layout that closes before the round
# changes few nets, and those alone are routed again (0), which keeps the
# round's routing to minutes.
ifeq ($(KCA_REVISION),1)
export KCA_ECO_ROUTE_ALL ?= 0
else
export KCA_ECO_ROUTE_ALL ?= 1
endif

# With KCA_ECO_REFRESH = 1 the round reads the extraction again on the nets
# that its repair tried and left unchanged, and puts delay cells at the
# hold endpoints that are still short (kca_refresh_parasitics and
# kca_hold_delay_cells in eco_common.tcl). The repair's own hold figure
# rests on estimates that it leaves on nets it tried, and read 0.1 ns more
# than the sign-off on one endpoint.
export KCA_ECO_REFRESH ?= $(KCA_REVISION)
