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

# Unchanged nets keep the sign-off extraction of each corner; the flow's
# own extraction wrote a SPEF that it could not read back (a coupling entry
# with a pin name).
read_spef -corner slow $::env(KCA_ECO_SPEF)/slow_1p08V_125C.spef
read_spef -corner fast $::env(KCA_ECO_SPEF)/fast_1p32V_m40C.spef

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

# The repair only sizes cells, so that no net changes its pins and every
# net keeps its extracted values. With placement estimates set before the
# SPEF files were read, the repair stopped at once (EST-0104, ECO attempts 5
# and 7). With the global router's incremental mode it sized 9 cells (-5.046
# to -3.790 ns) and then stopped at its first buffer, asking the router for
# a route it did not have (RSZ-0074, attempt 6). Without that mode the first
# resize crashed in the router's changed-net callback (attempt 9). Hold
# buffers would need the missing routes too, so hold is left. In this order
# (attempt 10) sizing reached -3.431 ns, and the incremental route of the
# 3,094 touched nets then ended with overflow (GRT-0116), so the stage
# writes no database yet.
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -sequence sizeup -verbose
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

set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

# Rerouted long nets can break the antenna rule again.
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

puts "eco: after repair (changed nets estimated, the rest extracted)"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

write_db  $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
