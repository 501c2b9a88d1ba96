# ===========================================================================
# eco_timing.tcl -- timing and electrical repair on the routed database
# ===========================================================================

# Run through the flow's 'run' target of the ECO variant, so that the
# corners, libraries and layer settings are the flow's own. The routed
# database of the source variant is read, routed globally again so that
# every net has a route for the repair's estimates, repaired, legalized with
# the unchanged cells locked, and routed in detail where nets changed.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(KCA_ECO_SOURCE)/5_route.odb

set block [ord::get_db_block]

set ::clock_tree_built 1
source $::env(KCA_FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)

# ---------------------------------------------------------------------------
# Global routes of the routed design
# ---------------------------------------------------------------------------

# The detailed wires stay. The repair asks the global router for each net
# that it changes (RSZ-0074 without routes, ECO attempts 6 and 10), so all
# nets get a global route first, with the reserves of grt_setup.tcl.
remove_fillers
source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4 0.10
set_global_routing_layer_adjustment Metal5 0.0
global_route -congestion_iterations 30 -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
estimate_parasitics -global_routing

puts "eco: before repair (global-route estimate with the fitted wire values)"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

# Cells that the repair left alone are locked around each legalization, so
# that only new and resized cells move and the routed wiring round the rest
# stays valid. The global routes follow each step, as in the flow's own
# repair at global routing: repair_timing on routes that repair_design had
# changed stopped with GRT-0013 (a net missing from the router).
proc kca_legalize {before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_route -start_incremental
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
}

repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
kca_legalize $before

# Buffer removal merges nets that the router may not hold (GRT-0013).
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffer_removal -verbose
kca_legalize $before
repair_timing -hold -hold_margin 0.05 -verbose
kca_legalize $before
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -skip_buffer_removal -verbose
kca_legalize $before
check_placement -verbose

puts "eco: after repair (global-route estimate)"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Every net on a new, resized or moved cell loses its detailed wires, so
# that the router lays it again against the changed pins.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to route again"

# ---------------------------------------------------------------------------
# Detailed routing, antennas and fill
# ---------------------------------------------------------------------------

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/eco_maze.log -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

# Rerouted long nets can break the antenna rule again.
source [file join [file dirname [info script]] route_spares.tcl]
kca_spare_marks 0
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
kca_spare_marks 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db  $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
