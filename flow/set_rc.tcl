# ===========================================================================
# set_rc.tcl -- wire parasitics for the flow's estimates
# ===========================================================================

# Capacitance per unit length of each routing layer, fitted by
# flow/fit_rc.py to the sign-off extraction of the routed run 11 at the slow
# corner (23,984 signal nets over 50 um, routed length by layer from the
# final DEF). The platform's figures are a fit to other designs; its Metal5
# value (0.086 fF/um) is half of what the extraction gives here (0.204 fF/um)
# where Metal5 carries the long horizontal runs round the macro rows, and
# global-route repair stopped at -1.3 ns on nets that read -4.9 ns routed.
# The slow corner's values are used because setup at slow binds; the fast
# corner reads about a fifth less capacitance, which the hold margin covers.
# Resistance stays the platform's; vias take the sign-off extraction's cut
# resistance.
set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
set_layer_rc -layer Metal2 -resistance 2.53519E-03 -capacitance 1.644E-04
set_layer_rc -layer Metal3 -resistance 1.54329E-03 -capacitance 1.733E-04
set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance 2.018E-04
set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 2.041E-04

# Before global routing the estimate is a Steiner tree, which misses the
# detours round the macros: the whole-net fit (0.201 fF/um) stands for it.
set_wire_rc -signal -resistance 2.07259E-03 -capacitance 2.013E-04
set_wire_rc -clock  -resistance 2.48603E-03 -capacitance 1.44812E-04

set_layer_rc -via Via1 -resistance 2.0E-2
set_layer_rc -via Via2 -resistance 2.0E-2
set_layer_rc -via Via3 -resistance 2.0E-2
set_layer_rc -via Via4 -resistance 2.0E-2
set_layer_rc -via TopVia1 -resistance 4.0E-3
set_layer_rc -via TopVia2 -resistance 2.2E-3
