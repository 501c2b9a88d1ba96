# ===========================================================================
# grt_setup.tcl -- global routing capacity, clock rules, antenna diodes
# ===========================================================================

# Metal5 capacity
# Run 16 ended global routing with 3 overflowing tiles (Metal3 1, Metal5 2),
# all at x = 2,686 um in the 40 um strips between the top and bottom macro
# rows and the core edge, while Metal5 as a whole was 30% used. A smaller
# Metal5 reserve gives those strips one more horizontal track.
set_global_routing_layer_adjustment Metal5 0.10

# Edge bands
# Run 17 ended its first global route with 127 overflowing edges, nearly all
# horizontal, in the 40 um bands between the outer macro rows and the core
# edge (Metal3 37, Metal5 67), where the hit pins, the port registers and
# the spares share a few tracks. Those bands keep less in reserve than the
# rest of the core.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set north_edge [$core yMax]
set south_edge [$core yMin]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set north_edge [expr {min($north_edge, ([$box yMax] > ([$core yMin] + [$core yMax]) * 0.75) ? [$box yMax] : [$core yMax])}]
  set south_edge [expr {max($south_edge, ([$box yMin] < ([$core yMin] + [$core yMax]) * 0.25) ? [$box yMin] : [$core yMin])}]
}
foreach band [list [list [$core xMin] $north_edge [$core xMax] [$core yMax]] \
                   [list [$core xMin] [$core yMin] [$core xMax] $south_edge]] {
  set region [lmap value $band {expr {$value / double($dbu)}}]
  set_global_routing_region_adjustment $region -layer Metal3 -adjustment 0.20
  set_global_routing_region_adjustment $region -layer Metal5 -adjustment 0.0
  utl::info FLW 973 "Edge band [format {%.1f %.1f %.1f %.1f} {*}$region]: Metal3 0.20, Metal5 0.0 reserve."
}

# Clock nets on default rules
# The repair at global routing stopped run 16 inside the router's
# incremental maze routing (GRT-0183, heap underflow) while the tree's 869
# nets carried the tree builder's double-spacing rule. The rule is taken off
# so that the repair can run. The clock nets then route at default width and
# spacing, and their slew and skew are judged on the routed extraction.
set kca_ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr kca_ndr_nets
  }
}
utl::info FLW 971 "Non-default rule taken off $kca_ndr_nets clock nets."

# Antenna diodes
source [file join [file dirname [info script]] grt_antenna.tcl]
