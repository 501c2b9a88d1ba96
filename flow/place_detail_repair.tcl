# ===========================================================================
# place_detail_repair.tcl -- setup repair after legalization
# ===========================================================================

# Legalization moves cells away from where the repair after buffering sized
# them, which can double the worst placed path's miss. One more setup pass
# runs on the legal placement, and a second legalization for the cells it
# changed. The stage script has sourced the
# platform's wire parasitics, so the project's are read again first.
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_utilization 70 -verbose
detailed_placement
utl::info FLW 912 "Placement violations after repair [check_placement -verbose]."
estimate_parasitics -placement
report_wns
report_tns
