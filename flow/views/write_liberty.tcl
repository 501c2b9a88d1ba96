# ===========================================================================
# write_liberty.tcl -- timing model of the routed block, one corner
# ===========================================================================

# One corner per session. With several corners loaded, the model of the
# fast corner takes the slow clock-to-output and hides hold misses.
foreach lib_file $::env(LIB_FILES) {
  read_liberty $lib_file
}
read_db $::env(ODB_FILE)

set block  [ord::get_db_block]
set design [$block getName]
set corner $::env(CORNER)

# Every macro needs a view at this corner.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] && [get_lib_cells -quiet */$master] eq ""} {
    utl::error FLW 941 "No Liberty view of $master at $corner."
  }
}

# ---------------------------------------------------------------------------
# Constraints and parasitics
# ---------------------------------------------------------------------------

# The clocks are propagated only after the SDC, so its port budgets keep
# a plain clock reference. The model sets its own port delays anyway.
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

read_spef $::env(SPEF_FILE)
report_parasitic_annotation

# ---------------------------------------------------------------------------
# Model
# ---------------------------------------------------------------------------

write_timing_model -library_name ${design}_$corner -cell_name $design $::env(LIB_OUT)
puts "write_liberty: $corner written to $::env(LIB_OUT)"
