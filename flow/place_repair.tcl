# ===========================================================================
# place_repair.tcl -- setup repair once placement buffering is in
# ===========================================================================

# ABC's buffers are stripped at the floorplan with no repair there, so the
# weak fanout trees that repair_design has just built are the first timing
# the design sees. One setup pass here sizes them up before legalization.
# The full repair, hold included, follows the clock tree.
repair_timing -setup -skip_last_gasp -repair_tns 100 \
  -max_utilization 70 -verbose
