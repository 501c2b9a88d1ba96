# ===========================================================================
# eco_spef.tcl -- repair round on the parasitics of the final layout
# ===========================================================================

# The ECO round follows the sign-off command's closing notes (section
# ECOs): the final database is read with the parasitics that the sign-off
# command extracted from it (one SPEF for each corner of the flow), fillers
# are removed, the repair works on those parasitics, the unchanged cells are
# locked while new and resized cells are legalized, the changed nets are
# routed again, and antennas, fill and supplies follow. Runs 16 and 17 had a
# first round on global-route estimates before this one (closure record,
# section 6); since run 18 the flow has this round only.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
# The database before the final report: the round's routing stopped with
# DRT-0206 on run 17's and run 18's 6_final.odb, which the report's
# extraction has been through, and ran clean on the routed database in the
# first rounds. It holds the same netlist as 6_final.odb, whose parasitics
# are read below.
read_db $::env(KCA_ECO_SOURCE)/6_1_fill.odb

set ::clock_tree_built 1
source $::env(KCA_FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)

set here [file dirname [info script]]
source [file join $here eco_common.tcl]
source [file join $here route_spares.tcl]

remove_fillers

# Every net gets a global route, which the repair asks for on each net that
# it changes (RSZ-0074 without), with the reserves of grt_setup.tcl.
source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4 0.10
set_global_routing_layer_adjustment Metal5 0.0
global_route -congestion_iterations 30 -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

# The estimate sets the source for the nets that the repair changes; the
# extracted parasitics then replace it on every net of the layout. With
# global-route estimates the repair stopped on run 17's first round
# (RSZ-0074, a route that reached 6 of a net's 7 pins), so the changed nets
# get placement estimates; the global routes still guide detailed routing.
estimate_parasitics -placement
foreach corner {slow fast} {
  set files [glob -nocomplain -directory $::env(KCA_ECO_SPEF_DIR) ${corner}_*.spef]
  if {[llength $files] != 1} {
    utl::error FLW 960 "Expected one ${corner} SPEF in $::env(KCA_ECO_SPEF_DIR), found [llength $files]."
  }
  read_spef -corner $corner [lindex $files 0]
}
kca_eco_report "before repair (extracted parasitics)"
# A driver at 1.2 ns of slew keeps a fifth in hand, as SLEW_MARGIN does: in
# the trial round with a limit of 1.5 ns, neighbour bank 0's read register
# rd_data[3] (1.485 ns, 0.236 pF at the start of the round) drove 0.305 pF
# against 0.300 pF after routing.
# The stages over 0.8 ns are taken on every path under 0.3 ns of setup
# slack, not only on the failing ones: in the trial round of commit a131f6a
# readout's sg13g2_o21ai_1 _151262_ (1.03 ns of slew at the start of the
# round, on a path of +0.10 ns to readout_tdata[49]) drove 0.101 pF after
# the whole design was routed again, 1.53 ns of slew, and its two paths
# ended at -0.051 and -0.016 ns. 0.3 ns is the repair's setup margin of
# 0.2 ns and half of it again; on release 1.0's routed database the
# drivers of such stages grow from 53 to 67.
set weak_drivers [kca_weak_drivers 1.2 0.8 0.3]
set slow_macro_inputs [kca_slow_macro_inputs]

set before [kca_snapshot]

# The slow clock sinks are read first, on the extracted parasitics: after
# the leaf split's incremental global route, linker 1's slot leaves round
# cell bank 1 (0.18 to 0.21 ns at slow) read under the limit, and a trial
# round left 7 clock pins at 238 ps at typical.
kca_repair_step $before {
  puts "eco: [kca_split_slow_clock_sinks 0.150] clock nets with slow sinks split"
}
kca_repair_step $before {
  puts "eco: [kca_split_far_clock_leaves 300] clock leaves split"
}
kca_repair_step $before {
  puts "eco: [kca_buffer_weak_drivers $weak_drivers] weak drivers buffered or sized"
}
kca_repair_step $before {
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
}
kca_repair_step $before {
  puts "eco: [kca_buffer_slow_macro_inputs $slow_macro_inputs] macro inputs buffered"
}
# The nets that the round changes are timed on placement estimates until
# the sign-off extraction. In a trial round with the weak-driver step the
# repair ended at +0.052 ns and the sign-off read -0.093 ns, so the setup
# passes keep 0.2 ns in hand.
kca_repair_step $before {
  repair_timing -setup -setup_margin 0.2 -repair_tns 100 -skip_buffer_removal -verbose
}
# Hold keeps 0.1 ns in hand: the trial round with 0.05 ns left one scan
# input of builder 2 at -0.0006 ns at fast after routing.
kca_repair_step $before {
  repair_timing -hold -hold_margin 0.1 -verbose
}
kca_repair_step $before {
  repair_timing -setup -setup_margin 0.2 -repair_tns 100 -skip_buffer_removal -verbose
}
# The first round ended its setup pass at -0.218 ns of hold (estimate), so
# hold has the last pass here, which leaves setup as it is.
kca_repair_step $before {
  repair_timing -hold -hold_margin 0.1 -verbose
}
check_placement -verbose
kca_eco_report "after repair (extracted parasitics on unchanged nets)"

# Split clock nets of older databases get names of their own, after the
# extracted parasitics have been read by the old names.
kca_rename_split_nets

puts "eco: [kca_destroy_touched $before] nets touched by the repair"
puts "eco: [kca_destroy_all_wires] nets routed again on their global routes"
kca_route_fill_write 3
