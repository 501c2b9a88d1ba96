# ===========================================================================
# unit_plan.tcl -- rows 2 and 3 and unit regions from unit areas
# ===========================================================================

# Sourced by macro_place.tcl with KCA_UNIT_PLAN = 1, after row 1 is placed
# and with its row heights and procs in scope.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc kca_is_register {master} {
  return [regexp {^sg13g2_(s?df|dl[hl]|s?lgcp)} [$master getName]]
}

# ---------------------------------------------------------------------------
# Unit members
# ---------------------------------------------------------------------------

# A gate joins a unit when every register, macro and port that it feeds
# belongs to that unit. Labels spread back from the sinks, and a gate that
# is reached from two units is marked shared and spreads that instead, so
# each gate changes label at most twice.
set units {u_linker0 u_linker1 u_linker2 u_readout}
array unset kca_label
array unset kca_driver
set pending {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [kca_is_register $master]} {
    set unit macro
    if {![$master isBlock] && [regexp {^(u_[a-z_]+[0-9]*)[./]} [$inst getName] -> prefix]} {
      set unit $prefix
    }
    set kca_label([$inst getName]) $unit
    lappend pending $inst $unit
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
    foreach driver [[$bterm getNet] getITerms] {
      set source [$driver getInst]
      if {[$driver isOutputSignal] && ![info exists kca_label([$source getName])]} {
        set kca_label([$source getName]) port
        lappend pending $source port
      }
    }
  }
}

for {set index 0} {$index < [llength $pending]} {incr index 2} {
  set sink  [lindex $pending $index]
  set label [lindex $pending [expr {$index + 1}]]
  foreach iterm [$sink getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    # The reset and scan-enable nets reach thousands of pins, so each
    # net's driver is looked up once.
    set net [$iterm getNet]
    set id [$net getId]
    if {![info exists kca_driver($id)]} {
      set kca_driver($id) ""
      if {[$net getSigType] ni {POWER GROUND CLOCK}} {
        foreach driver [$net getITerms] {
          set source [$driver getInst]
          if {[$driver isOutputSignal] && ![[$source getMaster] isBlock] && \
              ![kca_is_register [$source getMaster]]} {
            set kca_driver($id) $source
          }
        }
      }
    }
    set source $kca_driver($id)
    if {$source ne ""} {
      set name [$source getName]
      if {![info exists kca_label($name)]} {
        set kca_label($name) $label
        lappend pending $source $label
      } elseif {$kca_label($name) ne $label && $kca_label($name) ne "shared"} {
        set kca_label($name) shared
        lappend pending $source shared
      }
    }
  }
}

set members [dict create]
set unit_area [dict create]
foreach unit $units {
  dict set members $unit {}
  dict set unit_area $unit 0.0
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists kca_label($name)] || [lsearch -exact $units $kca_label($name)] < 0} {
    continue
  }
  set unit $kca_label($name)
  set master [$inst getMaster]
  dict lappend members $unit $inst
  dict set unit_area $unit [expr {[dict get $unit_area $unit] + \
    [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}

# ---------------------------------------------------------------------------
# Columns of the linker band
# ---------------------------------------------------------------------------

# Each linker and the readout take a column of their own between rows 2
# and 3, in the order of KCA_UNIT_ORDER, sized for the planned density. No
# neighbour bank lies under the readout, so its column reaches down to row
# 3's bottom edge.
set halo      [expr {$::env(KCA_HALO_PINS) + $row_h}]
set band_y0   [expr {$nbr_row_y + $wide_h + $halo}]
set band_y1   [expr {$cell_row_y - $halo}]
set floor_y0  $nbr_row_y
set spacing   $::env(KCA_UNIT_SPACING)
set density   [dict create u_linker0 $::env(KCA_LINKER_DENSITY) u_linker1 $::env(KCA_LINKER_DENSITY) \
                 u_linker2 $::env(KCA_LINKER_DENSITY) u_readout $::env(KCA_READOUT_DENSITY)]

set order {}
foreach word $::env(KCA_UNIT_ORDER) {
  lappend order [dict get {linker0 u_linker0 linker1 u_linker1 linker2 u_linker2 readout u_readout} $word]
}
if {[lsort $order] ne [lsort $units]} {
  utl::error FLW 934 "KCA_UNIT_ORDER must name linker0, linker1, linker2 and readout once each."
}

set widths [dict create]
set total_w [expr {$spacing * ([llength $order] - 1)}]
foreach unit $order {
  set height [expr {$band_y1 - $band_y0}]
  if {$unit eq "u_readout"} {
    set height [expr {$band_y1 - $floor_y0}]
  }
  set width [expr {[dict get $unit_area $unit] / [dict get $density $unit] / $height}]
  dict set widths $unit $width
  set total_w [expr {$total_w + $width}]
}
if {$total_w > $core_w - 2 * $band} {
  utl::error FLW 935 [format "Unit columns need %.0f um, more than the core's %.0f um." $total_w $core_w]
}

set left [expr {$core_x0 + ($core_w - $total_w) / 2.0}]
set columns [dict create]
foreach unit $order {
  set right [expr {$left + [dict get $widths $unit]}]
  dict set columns $unit [list $left $right]
  set left [expr {$right + $spacing}]
}
proc column_centre {columns unit} {
  lassign [dict get $columns $unit] left right
  return [expr {($left + $right) / 2.0}]
}

# ---------------------------------------------------------------------------
# Rows 2 and 3
# ---------------------------------------------------------------------------

# Neighbour bank j sits under linker j's column, and the gap between cell
# banks j and j+1 over it. A cell bank between two linkers is centred
# between them, and an outer cell bank keeps the pitch of the linker
# column beside it.
set nbr_centres {}
foreach j {0 1 2} {
  lappend nbr_centres [column_centre $columns u_linker$j]
}
set cell_centres {}
foreach p {0 1 2 3} {
  if {$p == 0} {
    set pitch_half [expr {([dict get $widths u_linker0] + $spacing) / 2.0}]
    lappend cell_centres [expr {[lindex $nbr_centres 0] - $pitch_half}]
  } elseif {$p == 3} {
    set pitch_half [expr {([dict get $widths u_linker2] + $spacing) / 2.0}]
    lappend cell_centres [expr {[lindex $nbr_centres 2] + $pitch_half}]
  } else {
    lappend cell_centres [expr {([lindex $nbr_centres [expr {$p - 1}]] + [lindex $nbr_centres $p]) / 2.0}]
  }
}
# Cell bank p must also lie between the centres of hit buffers p and p+1,
# where builder p sits, so a bank beyond them is pulled in to the spacing.
foreach p {0 1 2 3} {
  set low  [expr {[lindex $hit_centres $p] + $spacing}]
  set high [expr {[lindex $hit_centres [expr {$p + 1}]] - $spacing}]
  lset cell_centres $p [expr {min($high, max($low, [lindex $cell_centres $p]))}]
}
foreach p {1 2 3} {
  set gap [expr {[lindex $cell_centres $p] - [lindex $cell_centres [expr {$p - 1}]] - $bank_w}]
  if {$gap < 2 * $::env(KCA_HALO_SIDES) + 20.0} {
    utl::error FLW 936 [format "Cell banks %d and %d are %.1f um apart." [expr {$p - 1}] $p $gap]
  }
}
if {[lindex $cell_centres 0] - $bank_w / 2.0 < $core_x0 || [lindex $cell_centres 3] + $bank_w / 2.0 > $core_x1} {
  utl::error FLW 937 "The cell-bank row is wider than the core."
}

place_row $cell_banks      $cell_centres $cell_row_y R0 $core_x0 $site_w
place_row $neighbour_banks $nbr_centres  $nbr_row_y  MX $core_x0 $site_w

lassign [dict get $columns u_readout] readout_x0 readout_x1
foreach inst $neighbour_banks {
  set box [$inst getBBox]
  if {[$box xMax] / double($dbu) + $::env(KCA_HALO_SIDES) > $readout_x0 && \
      [$box xMin] / double($dbu) - $::env(KCA_HALO_SIDES) < $readout_x1} {
    utl::error FLW 938 "The readout column lies over [$inst getName]."
  }
}

# ---------------------------------------------------------------------------
# Regions
# ---------------------------------------------------------------------------

# The readout keeps the region name evolution, which place_global_post.tcl
# removes with every other region when global placement ends.
foreach unit $order {
  lassign [dict get $columns $unit] x0 x1
  set y0 $band_y0
  if {$unit eq "u_readout"} {
    set name evolution
    set y0 $floor_y0
  } else {
    set name [string range $unit 2 end]
  }
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($band_y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst [dict get $members $unit] {
    $group addInst $inst
  }
  set box_area [expr {($x1 - $x0) * ($band_y1 - $y0)}]
  utl::info FLW 939 [format "%-10s x %7.1f to %7.1f, y %6.1f to %6.1f um: %5d cells, %6.0f um2, %.1f%%." \
    $name $x0 $x1 $y0 $band_y1 [llength [dict get $members $unit]] [dict get $unit_area $unit] \
    [expr {100.0 * [dict get $unit_area $unit] / $box_area}]]
}

set kca_readout_centre [column_centre $columns u_readout]
