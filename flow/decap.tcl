# ===========================================================================
# decap.tcl -- decap cells in the free sites before detailed routing
# ===========================================================================

# Capacitance at 1.2 V in fF, from an ngspice run of each kit cell
set ::kca_decap_cells {sg13g2_decap_8 35.5 sg13g2_decap_4 17.9}
set decap_target_ff [expr {$::env(KCA_DECAP_PF) * 1000.0}]

# Row area, cell area and decap figures
proc kca_decap_figures {} {
  set block [ord::get_db_block]
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
  }

  set cell_area 0.0
  set decap_area 0.0
  set decaps 0
  set capacitance 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[dict exists $::kca_decap_cells [$master getName]]} {
      incr decaps
      set decap_area [expr {$decap_area + $area}]
      set capacitance [expr {$capacitance + [dict get $::kca_decap_cells [$master getName]]}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  return [dict create rows $row_area cells $cell_area decaps $decaps decap_area $decap_area \
    capacitance $capacitance]
}

proc kca_decap_report {label figures} {
  set rows [dict get $figures rows]
  set used [expr {[dict get $figures cells] + [dict get $figures decap_area]}]
  utl::info FLW 982 [format "Decap %s: %d cells, %.0f um2, %.1f pF; rows %.1f%% used, %.0f um2 free (%.1f%%)" \
    $label [dict get $figures decaps] [dict get $figures decap_area] \
    [expr {[dict get $figures capacitance] / 1000.0}] [expr {100.0 * $used / $rows}] \
    [expr {$rows - $used}] [expr {100.0 * ($rows - $used) / $rows}]]
}

# Supplies of every decap
proc kca_decap_check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $::kca_decap_cells [[$inst getMaster] getName]]} {
      continue
    }
    foreach pin {VDD VSS} {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $pin} {
        incr open
      }
    }
  }
  if {$open > 0} {
    utl::error FLW 983 "$open decap supply pins are not on their own supply net."
  }
}

# Placeholder diodes beside every cell that has free sites next to it
proc kca_decap_hold_diode_sites {} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set width  [$master getWidth]

  set segments {}
  set orients {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax]]
    dict set orients [$box yMin] [$row getOrient]
  }
  set spans {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
  }

  # A gap narrower than two diodes gets one, which serves both sides.
  set holders {}
  dict for {y row_segments} $segments {
    if {![dict exists $spans $y]} {
      continue
    }
    set cells [lsort -integer -index 0 [dict get $spans $y]]
    foreach segment $row_segments {
      lassign $segment row_start row_end
      set sites {}
      set edge $row_start
      foreach cell $cells {
        lassign $cell x0 x1
        if {$x1 <= $row_start || $x0 >= $row_end} {
          continue
        }
        if {$x0 - $edge >= $width} {
          if {$edge > $row_start} {
            lappend sites $edge
          }
          if {$x0 - $edge >= 2 * $width || $edge == $row_start} {
            lappend sites [expr {$x0 - $width}]
          }
        }
        set edge [expr {max($edge, $x1)}]
      }
      if {$edge > $row_start && $row_end - $edge >= $width} {
        lappend sites $edge
      }

      foreach x $sites {
        set inst [odb::dbInst_create $block $master "decap_hold_[llength $holders]"]
        $inst setOrient [dict get $orients $y]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend holders $inst
      }
    }
  }
  return $holders
}

# ---------------------------------------------------------------------------
# Insertion
# ---------------------------------------------------------------------------

set before [kca_decap_figures]
kca_decap_report "before" $before

# The antenna repair after the router puts its diodes beside the gates and
# stopped on full rows before (DPL-0036). insert_decap ignores placement
# padding, so the three sites beside each cell are filled with placeholder
# diodes while the decaps go in.
set holders [kca_decap_hold_diode_sites]
utl::info FLW 985 "Diode sites held beside cells: [llength $holders]"

# insert_decap ranks the free sites by a drop map, which any new instance
# clears, so the map is made after the placeholders.
analyze_power_grid -net VDD -corner [lindex $::env(CORNERS) 0]
insert_decap -target_cap $decap_target_ff -cells $::kca_decap_cells -net VDD

foreach holder $holders {
  odb::dbInst_destroy $holder
}

# Supplies and legality
global_connect
kca_decap_check_supplies
check_placement -verbose

set after [kca_decap_figures]
kca_decap_report "after" $after

# A shortfall means that the rows left too little room outside the diode sites.
set smallest [tcl::mathfunc::min {*}[dict values $::kca_decap_cells]]
if {[dict get $after capacitance] < $decap_target_ff - $smallest} {
  utl::error FLW 984 [format "Decap reached %.1f of %.1f pF." \
    [expr {[dict get $after capacitance] / 1000.0}] [expr {$decap_target_ff / 1000.0}]]
}
