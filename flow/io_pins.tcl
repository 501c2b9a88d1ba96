# ===========================================================================
# io_pins.tcl -- pin edges and groups by port name
# ===========================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set die_x0  [expr {[$die xMin] / double($dbu)}]
set die_x1  [expr {[$die xMax] / double($dbu)}]
set core_x0 [expr {[$core xMin] / double($dbu)}]

# Pins of one group spread over this much of the edge (um).
set hit_span     160.0
set readout_span 400.0
set corner_keep  20.0

proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [regexp $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

proc edge_interval {centre span low high} {
  set x1 [expr {max($low, $centre - $span / 2.0)}]
  set x2 [expr {min($high, $x1 + $span)}]
  set x1 [expr {min($x1, $x2 - $span)}]
  return [format "%.2f-%.2f" $x1 $x2]
}

# ---------------------------------------------------------------------------
# North edge, hit groups over the channels
# ---------------------------------------------------------------------------

set previous_edge $core_x0
foreach layer {0 1 2 3 4} {
  set macro ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "^u_hit_buffer${layer}\[./\]u_macro\$" [$inst getName]]} {
      set macro $inst
    }
  }
  if {$macro eq ""} {
    utl::error FLW 921 "Hit buffer $layer not found."
  }
  set left   [expr {[[$macro getBBox] xMin] / double($dbu)}]
  set centre [expr {($previous_edge + $left) / 2.0}]
  set previous_edge [expr {[[$macro getBBox] xMax] / double($dbu)}]

  set interval [edge_interval $centre $hit_span [expr {$die_x0 + $corner_keep}] [expr {$die_x1 - $corner_keep}]]
  set_io_pin_constraint -region top:$interval -pin_names [ports_matching "^hit${layer}_"]
}

# ---------------------------------------------------------------------------
# South edge, readout stream
# ---------------------------------------------------------------------------

# With KCA_UNIT_PLAN the stream leaves under the readout's column.
set readout_centre [expr {($die_x0 + $die_x1) / 2.0}]
if {$::env(KCA_UNIT_PLAN)} {
  set region [$block findRegion evolution]
  if {$region eq "NULL"} {
    utl::error FLW 923 "Readout region not found for the stream pins."
  }
  set box [lindex [$region getBoundaries] 0]
  set readout_centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}
set interval [edge_interval $readout_centre $readout_span $die_x0 $die_x1]
set_io_pin_constraint -region bottom:$interval -pin_names [ports_matching {^readout_}]

# ---------------------------------------------------------------------------
# West edge, clocks, resets, APB and test
# ---------------------------------------------------------------------------

set west [ports_matching {^(clk|pclk|rst_n|presetn|psel|penable|pwrite|paddr|pwdata|prdata|pready|pslverr|scan_en|test_mode|scan_in|scan_out)}]
set_io_pin_constraint -region left:* -pin_names $west

set placed [expr {[llength [ports_matching {^hit[0-4]_}]] + [llength [ports_matching {^readout_}]] + [llength $west]}]
set signal_ports [llength [ports_matching {.}]]
if {$placed != $signal_ports} {
  utl::error FLW 922 "[expr {$signal_ports - $placed}] ports have no edge."
}
