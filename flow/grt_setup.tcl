# ===========================================================================
# grt_setup.tcl -- global routing capacity and antenna diodes
# ===========================================================================

# Metal5 capacity
# Run 16 ended global routing with 3 overflowing tiles (Metal3 1, Metal5 2),
# all at x = 2,686 um in the 40 um strips between the top and bottom macro
# rows and the core edge, while Metal5 as a whole was 30% used. A smaller
# Metal5 reserve gives those strips one more horizontal track.
set_global_routing_layer_adjustment Metal5 0.10

# Antenna diodes
source [file join [file dirname [info script]] grt_antenna.tcl]
