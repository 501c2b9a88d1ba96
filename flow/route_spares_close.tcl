# ===========================================================================
# route_spares_close.tcl -- spare tie nets marked again after routing
# ===========================================================================

source [file join [file dirname [info script]] route_spares.tcl]
kca_spare_marks 1
