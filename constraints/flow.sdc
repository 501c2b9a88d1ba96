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
# So here its setup keeps only a loose bound. Sign-off holds it at 0 in func
# and times it in shift, at the 40 ns period and 10 ns budget of shift.sdc,
# against clk and against pclk. Its hold at the clk registers is the same
# check here as in shift (a 0 ns minimum from the mean clk arrival), so the
# flow repairs it; at the pclk registers it is timed only in shift.
set_max_delay 20.0 -from [get_ports scan_en]
