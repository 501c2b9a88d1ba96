# ===========================================================================
# route_spares.tcl -- don't-touch marks of the spare tie nets
# ===========================================================================

# The antenna repair after detailed routing puts diodes on any net, and
# stops with ODB-0373 on a spare cluster's tie net, which carries a
# don't-touch mark against logic repair. The marks are lifted on the tie
# nets while antennas are repaired and set again afterwards.
proc kca_spare_marks {value} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[regexp {^spare_[0-9]+_(low[0-9]+|high)$} [$net getName]]} {
      $net setDoNotTouch $value
      incr count
    }
  }
  utl::info FLW 981 "Don't-touch mark $value on $count spare tie nets."
}
