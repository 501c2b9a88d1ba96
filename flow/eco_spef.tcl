# ===========================================================================
# eco_spef.tcl -- repair round on the parasitics of the final layout
# ===========================================================================

# The repair works on the parasitics that the sign-off command extracted
# from the final layout, one SPEF for each corner of the flow.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
# The round starts from the database before the final report, because
# detailed routing stops with DRT-0206 on a 6_final.odb that the report's
# extraction has been through. Both hold the same netlist.
read_db $::env(KCA_ECO_SOURCE)/6_1_fill.odb

# Port budgets count from the register whose clock arrival is nearest the
# mean, which the constraints choose when they are read. With the sign-off
# timing setting they are read on the extracted parasitics, and the SPEF
# once more after them, as the sign-off command reads them.
set ::clock_tree_built 1
if {!$::env(KCA_SIGNOFF_TIMING)} {
  source $::env(KCA_FLOW_SDC)
  set_propagated_clock [all_clocks]
}
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)

set here [file dirname [info script]]
source [file join $here eco_common.tcl]
source [file join $here route_spares.tcl]

kca_remove_fillers

# Every net gets a global route, which the repair asks for on each net that
# it changes (RSZ-0074 without), with the reserves of grt_setup.tcl.
source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4 0.10
set_global_routing_layer_adjustment Metal5 0.0
global_route -congestion_iterations 30 -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

# Nets that the repair changes are timed on placement estimates, and every
# other net on the extraction. Global-route estimates stop the repair with
# RSZ-0074 on routes that miss a pin.
estimate_parasitics -placement
kca_read_spef $::env(KCA_ECO_SPEF_DIR)
if {$::env(KCA_SIGNOFF_TIMING)} {
  source $::env(KCA_FLOW_SDC)
  set_propagated_clock [all_clocks]
  kca_read_spef $::env(KCA_ECO_SPEF_DIR)
}
kca_eco_report "before repair (extracted parasitics)"
set partial_nets [kca_partial_nets]
puts "eco: [llength $partial_nets] nets with partial parasitics: $partial_nets"

set before [kca_snapshot]
set ::kca_port_nets {}

# Port registers first, on the extraction. Moving a clock pin leaves the
# resizer's parasitics out of step with the netlist, so they are estimated
# and the extraction is read again, as above, before the other repairs.
if {$::env(KCA_CLOCK_TRUNK)} {
  kca_repair_step $before {
    puts "eco: [kca_eco_port_registers $::env(KCA_PORT_SPREAD)] port registers moved or delayed"
  }
  estimate_parasitics -placement
  kca_read_spef $::env(KCA_ECO_SPEF_DIR)
  if {$::env(KCA_SIGNOFF_TIMING)} {
    source $::env(KCA_FLOW_SDC)
    set_propagated_clock [all_clocks]
    kca_read_spef $::env(KCA_ECO_SPEF_DIR)
  }
  kca_eco_report "after the port registers"
}
# Weak drivers get a buffer at 1.2 ns of slew, a fifth under the limit as
# SLEW_MARGIN keeps, because a net can grow when the design is routed
# again. Stages over 0.8 ns are taken on every path under 0.3 ns of setup
# slack (the repair's margin and half of it again), not only on failing
# paths, for the same reason.
set weak_drivers [kca_weak_drivers 1.2 0.8 0.3]
set slow_macro_inputs [kca_slow_macro_inputs]


# Slow clock sinks are read first, while every clock net still has its
# extracted parasitics, because after the leaf split's incremental route
# some leaves are timed on estimates that read under the limit.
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
# Setup keeps 0.2 ns in hand, because the changed nets are timed on
# placement estimates until the sign-off extraction.
kca_repair_step $before {
  repair_timing -setup -setup_margin 0.2 -repair_tns 100 -skip_buffer_removal -verbose
}
# Hold keeps 0.1 ns in hand for the same reason.
kca_repair_step $before {
  repair_timing -hold -hold_margin 0.1 -verbose
}
kca_repair_step $before {
  repair_timing -setup -setup_margin 0.2 -repair_tns 100 -skip_buffer_removal -verbose
}
# Hold has the last pass, because a setup pass can undo hold repair.
kca_repair_step $before {
  repair_timing -hold -hold_margin 0.1 -verbose
}

# Estimates that the repair left on unchanged nets
if {$::env(KCA_ECO_REFRESH)} {
  puts "eco: [kca_refresh_parasitics $before $::env(KCA_ECO_SPEF_DIR)] touched nets keep their estimates"
  kca_eco_report "extraction again on unchanged nets"
  kca_repair_step $before {
    puts "eco: [kca_hold_delay_cells 0.05 1.5] hold delay cells"
  }
  kca_refresh_parasitics $before $::env(KCA_ECO_SPEF_DIR)
}
check_placement -verbose
kca_eco_report "after repair (extracted parasitics on unchanged nets)"

# Split clock nets get names of their own, after the extracted parasitics
# have been read by the old names.
kca_rename_split_nets

puts "eco: [kca_destroy_touched $before] nets touched by the repair"
puts "eco: [kca_destroy_nets $partial_nets] nets with partial parasitics routed again"
puts "eco: [kca_destroy_nets [lsort -unique $::kca_port_nets]] clock nets of moved port registers routed again"
if {$::env(KCA_CLOCK_TRUNK)} {
  puts "eco: [kca_destroy_nets [kca_trunk_net_names]] trunk nets routed afresh"
}
if {$::env(KCA_ECO_ROUTE_ALL)} {
  puts "eco: [kca_destroy_all_wires] nets routed again on their global routes"
}
kca_route_fill_write 3 $partial_nets
