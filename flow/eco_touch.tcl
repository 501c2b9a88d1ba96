# ===========================================================================
# eco_touch.tcl -- last repair on the sign-off parasitics of a routed round
# ===========================================================================

# The first round routes the whole design again, so the sign-off command
# extracts a layout that its repair never saw. This round repairs on that
# extraction with small margins and routes only the nets whose pins change,
# so that every other wire stays as the repair saw it.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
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

# Global routes for the incremental steps, with the reserves of the first
# round (eco_spef.tcl).
source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4 0.10
set_global_routing_layer_adjustment Metal5 0.0
global_route -congestion_iterations 30 -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

estimate_parasitics -placement
kca_read_spef $::env(KCA_ECO_SPEF_DIR)
if {$::env(KCA_SIGNOFF_TIMING)} {
  source $::env(KCA_FLOW_SDC)
  set_propagated_clock [all_clocks]
  kca_read_spef $::env(KCA_ECO_SPEF_DIR)
}
kca_eco_report "before the last repair (sign-off parasitics)"

# The margins cover only the nets that this round routes again; the rest
# keep their extracted parasitics. Setup first, so that hold buffers are
# not taken out by a later setup move.
set before [kca_snapshot]
kca_repair_step $before {
  repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffer_removal -verbose
}
kca_repair_step $before {
  repair_timing -hold -hold_margin 0.03 -verbose
}
kca_eco_report "after the last repair (sign-off parasitics on unchanged nets)"

set changed [kca_destroy_touched $before]
puts "eco: $changed nets touched by the last repair"
utl::info FLW 980 "Last repair: $changed nets routed again, every other wire kept."
kca_route_fill_write 3
