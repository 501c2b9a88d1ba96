# ===========================================================================
# eco_timing.tcl -- setup and hold repair on the routed database
# ===========================================================================

# Run through the flow's 'run' target of the ECO variant, so that the
# corners, libraries and layer settings are the flow's own. The routed and
# filled database of the source variant is read, repaired against extracted
# parasitics, routed again where it changed, and written as this variant's
# filled database.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(KCA_ECO_SOURCE)/6_final.odb

# Cells kept don't-touch through the floorplan by an earlier flow missed
# the grid's global connection, so the marks go and the supplies are joined.
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
  }
}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isDoNotTouch] && [$net getSigType] eq "SIGNAL"} {
    $net setDoNotTouch 0
  }
}
global_connect

set ::clock_tree_built 1
source $::env(KCA_FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)

# ---------------------------------------------------------------------------
# Extracted timing before the repair
# ---------------------------------------------------------------------------

# The extracted values reach the timer of every corner only through a
# SPEF file. Without it the corners time bare pins and see no wire.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_eco_before.spef
read_spef $::env(RESULTS_DIR)/6_0_eco_before.spef

puts "eco: before repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Unchanged nets keep their extracted values, and a changed net is timed
# on a global route. The router needs routes for every net first: with
# none, the resizer stopped (RSZ-0074) or crashed in the router's
# bookkeeping of changed nets.
remove_fillers
source $::env(FASTROUTE_TCL)
global_route
global_route -start_incremental
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0.05 -verbose
detailed_placement
check_placement -verbose

# Every net on a new, resized or moved cell loses its wires, so that the
# router lays it again against the changed pins.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
}
foreach {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to route again"

global_route -end_incremental

# ---------------------------------------------------------------------------
# Detailed routing, fill and the result
# ---------------------------------------------------------------------------

detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log -droute_end_iter 64 -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_eco_after.spef
read_spef $::env(RESULTS_DIR)/6_0_eco_after.spef
puts "eco: after repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

write_db  $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
