# ===========================================================================
# congestion.tcl -- global route estimate of a placed database
# ===========================================================================

# Run in a session of its own, because after timing reports in the same
# session the router stopped without a word.

read_db $::env(ODB_FILE)
source [file join [file dirname [info script]] fastroute.tcl]
global_route -allow_congestion -verbose \
  -congestion_report_file [file join $::env(REPORTS_DIR) congestion_place.rpt]
