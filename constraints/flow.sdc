# ===========================================================================
# flow.sdc -- implementation constraints, test pins free
# ===========================================================================

# The flow copies this file into its results, so func.sdc is found through
# the path that the flow configuration exports.
if {[info exists ::env(FUNC_SDC_FILE)]} {
  source $::env(FUNC_SDC_FILE)
} else {
  source [file join [file dirname [info script]] func.sdc]
}

# Leave scan_en and test_mode free while the layout is built, so that the
# shift paths and the reset bypass also get slew and hold repair.
unset_case_analysis [get_ports {scan_en test_mode}]
