# ===========================================================================
# set_rc.tcl -- wire parasitics for the flow's estimates
# ===========================================================================

# Capacitance per unit length of each routing layer, fitted by
# flow/fit_rc.py to the sign-off extraction of a routed build at the slow
# corner (signal nets over 50 um, routed length by layer from the final
# DEF). The platform's figures are a fit to other designs. Its Metal5 value
# is less than half of what the extraction gives here, where Metal5 carries
# the long horizontal runs round the macro rows, so the repair at global
# routing saw only part of the routed setup miss on those nets (parasitics
# record, sections 1 and 2).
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
