# ===========================================================================
# spares.tcl -- spare clusters over the whole core
# ===========================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set reach  [expr {$::env(KCA_SPARE_DISTANCE) * $dbu}]
set share  $::env(KCA_SPARE_SHARE)

# Cells spread up to about 20 um from a cluster's centre once legalized, so
# centres are placed 25 um inside the spare distance.
set centre_reach [expr {$reach - 25 * $dbu}]

set spare_gates {
  sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1
  sg13g2_inv_1 sg13g2_inv_1 sg13g2_a21oi_1 sg13g2_a22oi_1
  sg13g2_xor2_1 sg13g2_mux2_1 sg13g2_buf_2 sg13g2_buf_2
}
set spare_flop  sg13g2_sdfrbpq_1
set tie_fanout  8

# ---------------------------------------------------------------------------
# Free row segments
# ---------------------------------------------------------------------------

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box dx] >= 40 * $dbu} {
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Nearest point of a row at least 20 um from its ends.
proc nearest_free {x y rows dbu} {
  set best {}
  set best_d2 -1
  set margin [expr {20 * $dbu}]
  foreach row $rows {
    lassign $row x0 y0 x1 y1
    set px [expr {max($x0 + $margin, min($x1 - $margin, $x))}]
    set py [expr {($y0 + $y1) / 2}]
    set d2 [expr {double($px - $x) ** 2 + double($py - $y) ** 2}]
    if {$best_d2 < 0 || $d2 < $best_d2} {
      set best_d2 $d2
      set best [list $px $py]
    }
  }
  return $best
}

# ---------------------------------------------------------------------------
# Cluster centres
# ---------------------------------------------------------------------------

set x0 [$core xMin]
set y0 [$core yMin]
set x1 [$core xMax]
set y1 [$core yMax]

# Every point of the core, macros included, must lie within the spare
# distance of a flop and of ten gates. A square lattice covers its reach at a
# pitch of reach * sqrt(2).
set pitch [expr {int($centre_reach * 1.41)}]
set centres {}
for {set y [expr {$y0 + $pitch / 2}]} {$y < $y1 + $pitch / 2} {incr y $pitch} {
  for {set x [expr {$x0 + $pitch / 2}]} {$x < $x1 + $pitch / 2} {incr x $pitch} {
    lappend centres [nearest_free [expr {min($x, $x1)}] [expr {min($y, $y1)}] $rows $dbu]
  }
}

proc uncovered_points {centres x0 y0 x1 y1 reach step} {
  set reach2 [expr {double($reach) ** 2}]
  set holes {}
  for {set y $y0} {$y <= $y1} {incr y $step} {
    for {set x $x0} {$x <= $x1} {incr x $step} {
      set covered 0
      foreach centre $centres {
        lassign $centre cx cy
        if {(double($cx - $x) ** 2 + double($cy - $y) ** 2) <= $reach2} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        lappend holes [list $x $y]
      }
    }
  }
  return $holes
}

# Snapping to rows leaves holes over the macros, so each one is patched.
set step [expr {10 * $dbu}]
set patches {}
foreach hole [uncovered_points $centres $x0 $y0 $x1 $y1 $centre_reach $step] {
  if {[llength [uncovered_points $patches {*}$hole {*}$hole $centre_reach $step]] > 0} {
    lappend patches [nearest_free {*}$hole $rows $dbu]
  }
}
set centres [concat $centres $patches]

# Extra clusters beside each linker, at the quartiles of its cells.
set linker_cells [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_linker([0-9])[./]} [$inst getName] -> linker]} {
    dict lappend linker_cells $linker [$inst getBBox]
  }
}
dict for {linker boxes} $linker_cells {
  set xs [lsort -integer [lmap box $boxes {$box xMin}]]
  set ys [lsort -integer [lmap box $boxes {$box yMin}]]
  set y_mid [lindex $ys [expr {[llength $ys] / 2}]]
  foreach quantile {0.25 0.75} {
    set x [lindex $xs [expr {int([llength $xs] * $quantile)}]]
    lappend centres [nearest_free $x $y_mid $rows $dbu]
  }
}

# Enough clusters for the share of all instances, ties included.
set per_cluster [expr {[llength $spare_gates] + 1}]
set ties_per_cluster [expr {int(ceil(([llength $spare_gates] * 2.2 + 3) / double($tie_fanout))) + 1}]
set others [llength [$block getInsts]]
set needed [expr {int(ceil($share * $others / ($per_cluster - $share * ($per_cluster + $ties_per_cluster))))}]
# Short of that, fill the lattice's gaps, half a pitch off.
for {set y $y0} {$y < $y1 && [llength $centres] < $needed} {incr y $pitch} {
  for {set x $x0} {$x < $x1 && [llength $centres] < $needed} {incr x $pitch} {
    lappend centres [nearest_free $x $y $rows $dbu]
  }
}

# ---------------------------------------------------------------------------
# Cells
# ---------------------------------------------------------------------------

set clock_net [[$block findBTerm clk] getNet]
set row_h     [expr {[[[lindex [$block getRows] 0] getSite] getHeight]}]

proc new_cell {name master_name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

set index 0
set gate_count 0
set frozen {}
foreach centre $centres {
  lassign $centre cx cy
  set cy [expr {$cy - $row_h / 2}]
  set prefix "spare_${index}"
  set x $cx

  set low_pins {}
  set flop [new_cell "${prefix}_flop" $spare_flop $x $cy]
  lappend low_pins [$flop findITerm D] [$flop findITerm SCD] [$flop findITerm SCE]
  [$flop findITerm CLK] connect $clock_net

  set lane 0
  set x_lane [list [expr {$x + [[$flop getMaster] getWidth]}] $x $x]
  foreach master_name $spare_gates {
    set row_offset [lindex {0 1 -1} $lane]
    set gx [lindex $x_lane $lane]
    set gate [new_cell "${prefix}_g$gate_count" $master_name $gx [expr {$cy + $row_offset * $row_h}]]
    lappend frozen $gate
    lset x_lane $lane [expr {$gx + [[$gate getMaster] getWidth]}]
    set lane [expr {($lane + 1) % 3}]
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal]} {
        lappend low_pins $iterm
      }
    }
    incr gate_count
  }

  # Tie cells with at most eight loads each.
  set tie_index 0
  for {set first 0} {$first < [llength $low_pins]} {incr first $tie_fanout} {
    set tie [new_cell "${prefix}_tielo$tie_index" sg13g2_tielo [lindex $x_lane 1] [expr {$cy + $row_h}]]
    lappend frozen $tie
    set net [odb::dbNet_create $block "${prefix}_low$tie_index"]
    [$tie findITerm L_LO] connect $net
    foreach iterm [lrange $low_pins $first [expr {$first + $tie_fanout - 1}]] {
      $iterm connect $net
    }
    lappend frozen $net
    incr tie_index
  }
  set tie [new_cell "${prefix}_tiehi" sg13g2_tiehi [lindex $x_lane 2] [expr {$cy - $row_h}]]
  set net [odb::dbNet_create $block "${prefix}_high"]
  [$tie findITerm L_HI] connect $net
  [$flop findITerm RESET_B] connect $net
  lappend frozen $tie $net

  incr index
}

# Supplies first, because global_connect skips dont_touch cells. The flop is
# left free, because the tree builder stops on a dont_touch sink.
global_connect
foreach object $frozen {
  $object setDoNotTouch 1
}

set total [llength [$block getInsts]]
set spares [expr {$index * $per_cluster}]
utl::info FLW 941 [format "Spares: %d clusters, %d cells, %.2f%% of %d instances." \
  $index $spares [expr {100.0 * $spares / $total}] $total]
