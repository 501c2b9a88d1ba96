# ===========================================================================
# route_spares_open.tcl -- spare tie nets open before detailed routing
# ===========================================================================

source [file join [file dirname [info script]] route_spares.tcl]
kca_spare_marks 0

if {$::env(KCA_DECAP)} {
  source [file join [file dirname [info script]] decap.tcl]
}
