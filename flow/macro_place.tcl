# ===========================================================================
# macro_place.tcl -- three SRAM rows under the data flow
# ===========================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set core_w  [expr {$core_x1 - $core_x0}]

set site_w 0.48
set row_h  3.78
set band   $::env(KCA_EDGE_BAND)

# ---------------------------------------------------------------------------
# Macros by unit name
# ---------------------------------------------------------------------------

# The wrappers are flattened, so u_hit_buffer0/u_macro may carry either
# separator in its name.
proc find_macro {unit} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "^${unit}\[./\]u_macro\$" [$inst getName]]} {
      return $inst
    }
  }
  utl::error FLW 901 "Macro of $unit not found."
}

proc snap {value origin pitch} {
  return [expr {$origin + round(($value - $origin) / $pitch) * $pitch}]
}

set hit_buffers {}
foreach p {0 1 2 3 4} {
  lappend hit_buffers [find_macro u_hit_buffer$p]
}
set cell_banks {}
foreach p {0 1 2 3} {
  lappend cell_banks [find_macro u_cell_bank$p]
}
set neighbour_banks {}
foreach j {0 1 2} {
  lappend neighbour_banks [find_macro u_neighbour_bank$j]
}

set wide_w  [expr {[[[lindex $hit_buffers 0] getMaster] getWidth] / double($dbu)}]
set wide_h  [expr {[[[lindex $hit_buffers 0] getMaster] getHeight] / double($dbu)}]
set bank_w  [expr {[[[lindex $cell_banks 0] getMaster] getWidth] / double($dbu)}]
set bank_h  [expr {[[[lindex $cell_banks 0] getMaster] getHeight] / double($dbu)}]

# ---------------------------------------------------------------------------
# Row heights
# ---------------------------------------------------------------------------

# Row 1 hangs below the north band and row 3 sits on the south band. Row 2
# splits the space between them so that both bands are about equally full.
# An even split leaves the band above fuller than the band below, which
# holds the readout region. Linker 1 then spills above the cell banks,
# builder 1 is pushed over its hit buffers into the north band, and global
# routing overflows there (closure record, section 2). With 0.43 of the
# height below, both bands come to about 45%.
set lower_share 0.43
set hit_row_y  [expr {$core_y0 + floor(($core_y1 - $band - $wide_h - $core_y0) / $row_h) * $row_h}]
set nbr_row_y  [expr {$core_y0 + ceil($band / $row_h) * $row_h}]
set free_h     [expr {$hit_row_y - ($nbr_row_y + $wide_h) - $bank_h}]
set cell_row_y [snap [expr {$nbr_row_y + $wide_h + $free_h * $lower_share}] $core_y0 $row_h]

# ---------------------------------------------------------------------------
# Column pitch
# ---------------------------------------------------------------------------

# Five hit buffers and six equal channels fill the width. Builder p sits under
# the channel between hit buffers p and p+1, cell bank p under builder p, and
# neighbour bank j under the gap between cell banks j and j+1.
set channel [expr {($core_w - 5 * $wide_w) / 6.0}]
set pitch   [expr {$wide_w + $channel}]
if {$channel < 20.0} {
  utl::error FLW 902 "Row 1 channels are [format %.1f $channel] um, below 20 um: widen the core."
}

# Hooks run inside a procedure, so the grid is passed in rather than shared.
proc place_row {insts centres y orient x_origin x_pitch} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst $insts centre $centres {
    set w [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set x [snap [expr {$centre - $w / 2.0}] $x_origin $x_pitch]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
  }
}

set hit_centres {}
foreach p {0 1 2 3 4} {
  lappend hit_centres [expr {$core_x0 + $channel + $p * $pitch + $wide_w / 2.0}]
}
set cell_centres {}
foreach p {0 1 2 3} {
  lappend cell_centres [expr {$core_x0 + ($p + 1) * $pitch + $channel / 2.0}]
}
set nbr_centres {}
foreach j {0 1 2} {
  lappend nbr_centres [expr {$core_x0 + ($j + 1.5) * $pitch + $channel / 2.0}]
}

# Pins face south in rows 1 and 2 and north in row 3 (mirrored about x).
place_row $hit_buffers     $hit_centres  $hit_row_y  R0 $core_x0 $site_w

# Rows 2 and 3 and the regions from unit areas (unit_plan.tcl). The plan
# sets no channel blockage, because the global placer counts each partial
# blockage as fixed area inside every region (GPL-0017).
if {$::env(KCA_UNIT_PLAN)} {
  source [file join [file dirname [info script]] unit_plan.tcl]
  utl::info FLW 903 [format "Macro rows at y = %.2f, %.2f, %.2f um; row 1 channels %.1f um." \
    $hit_row_y $cell_row_y $nbr_row_y $channel]
  return
}

place_row $cell_banks      $cell_centres $cell_row_y R0 $core_x0 $site_w
place_row $neighbour_banks $nbr_centres  $nbr_row_y  MX $core_x0 $site_w

# ---------------------------------------------------------------------------
# Routing channels
# ---------------------------------------------------------------------------

# Gaps between macros of one row carry the north-south wiring. A partial
# blockage keeps them at half density so the wires still find room.
set density $::env(KCA_CHANNEL_DENSITY)
foreach row [list $hit_buffers $cell_banks $neighbour_banks] {
  set boxes {}
  foreach inst $row {
    lappend boxes [[$inst getBBox] xMin] [[$inst getBBox] xMax] [[$inst getBBox] yMin] [[$inst getBBox] yMax]
  }
  for {set i 0} {$i + 4 < [llength $boxes]} {incr i 4} {
    set left   [lindex $boxes [expr {$i + 1}]]
    set right  [lindex $boxes [expr {$i + 4}]]
    set bottom [lindex $boxes [expr {$i + 2}]]
    set top    [lindex $boxes [expr {$i + 3}]]
    # The global placer counts each partial blockage as fixed area inside
    # every region (GPL-0017), so the fenced setting has none.
    if {$::env(KCA_LINKER_FENCES)} {
      continue
    }
    create_blockage -region [list [expr {$left / double($dbu)}] [expr {$bottom / double($dbu)}] \
      [expr {$right / double($dbu)}] [expr {$top / double($dbu)}]] -max_density $density
  }
}

utl::info FLW 903 [format "Macro rows at y = %.2f, %.2f, %.2f um; row 1 channels %.1f um." \
  $hit_row_y $cell_row_y $nbr_row_y $channel]

# ---------------------------------------------------------------------------
# Readout region
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] evolution_region.tcl]
if {$::env(KCA_LINKER_FENCES)} {
  source [file join [file dirname [info script]] linker_regions.tcl]
}
