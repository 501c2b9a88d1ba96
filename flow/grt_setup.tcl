# ===========================================================================
# grt_setup.tcl -- global routing capacity, clock rules, antenna diodes
# ===========================================================================

# Metal5 capacity
# Run 16 ended global routing with 3 overflowing tiles (Metal3 1, Metal5 2),
# all at x = 2,686 um in the 40 um strips between the top and bottom macro
# rows and the core edge, while Metal5 as a whole was 30% used. A smaller
# Metal5 reserve gives those strips one more horizontal track.
set_global_routing_layer_adjustment Metal5 0.10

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
