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

# Leave scan_en free while the layout is built, so that the shift paths
# also get slew and hold repair. test_mode stays at 0: with it free, the
# reset bypass would be timed from rst_n to every reset pin at the
# functional period, a path that exists only at the 40 ns shift period.
unset_case_analysis [get_ports scan_en]

# With scan_en free, its own tree to every scan enable pin is timed at the
# functional period, and repair after the tree stalled on it at -2.6 ns.
# In func it is held at 0, and in shift the 40 ns period of shift.sdc
# times it at sign-off, so here it only keeps a loose bound.
set_max_delay 20.0 -from [get_ports scan_en]
