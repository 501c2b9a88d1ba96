# ===========================================================================
# drt_fill.tcl -- filler cells ahead of detailed routing
# ===========================================================================

# Fillers placed after routing land against finished wires on Metal1.
# Placed first, the router sees them and the rows stay clean.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
