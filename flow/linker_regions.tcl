# ===========================================================================
# linker_regions.tcl -- fences for linkers 1 and 2 (KCA_LINKER_FENCES = 1)
# ===========================================================================

# Sourced by macro_place.tcl after evolution_region.tcl, only with
# KCA_LINKER_FENCES = 1, which is off in the flow. Without a fence, linker
# 2's registers can lie on both sides of cell bank 3, and its window loop
# then runs round the macro (closure record, section 11). Each fence holds
# a linker's registers and the logic that feeds only them during global
# placement: linker 1 in the gap between cell banks 1 and 2 and a box north
# of the row, linker 2 in the gap between cell banks 2 and 3 and a box
# south of the row, east of the readout region, which evolution_region.tcl
# then places west of that gap. Each box is sized for KCA_LINKER_DENSITY of
# the linker's own cells, less the gap's area. The setting has been taken
# to global routing only (closure record, section 15). place_global_post.tcl
# removes the fences with the readout region.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set linker_density $::env(KCA_LINKER_DENSITY)
set north_height [expr {int($::env(KCA_LINKER_NORTH) * $dbu)}]

foreach inst [$block getInsts] {
  if {[regexp {^u_cell_bank(\d)[./]u_macro$} [$inst getName] -> k]} {
    set cell_bank_box($k) [$inst getBBox]
  }
}
set readout [$block findRegion evolution]
if {$readout eq "NULL"} {
  utl::error FLW 991 "Linker fences need the readout region, which is missing."
}
set readout_box [lindex [$readout getBoundaries] 0]
set halo [expr {int($::env(KCA_HALO_PINS) * $dbu) + int(3.78 * $dbu)}]

foreach linker {1 2} {
  set sinks_in {}
  set sinks_out {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend sinks_out $inst
    } elseif {[kca_is_register $master]} {
      if {[regexp "^u_linker${linker}\[./\]" [$inst getName]]} {
        lappend sinks_in $inst
      } else {
        lappend sinks_out $inst
      }
    }
  }
  # kca_fanin_cone caches each net's driver in kca_drivers
  array unset ::kca_drivers
  set own [kca_fanin_cone $sinks_in]
  array unset ::kca_drivers
  set others [kca_fanin_cone $sinks_out]
  set members [dict create]
  foreach inst $sinks_in {
    dict set members [$inst getName] $inst
  }
  dict for {name inst} $own {
    if {![dict exists $others $name] && [$inst getGroup] eq "NULL"} {
      dict set members $name $inst
    }
  }
  set area 0.0
  dict for {name inst} $members {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  }

  set gap_x0 [$cell_bank_box($linker) xMax]
  set gap_x1 [$cell_bank_box([expr {$linker + 1}]) xMin]
  set gap_y0 [expr {[$cell_bank_box($linker) yMin] - $halo}]
  set gap_y1 [expr {[$cell_bank_box($linker) yMax] + $halo}]
  set gap_area [expr {($gap_x1 - $gap_x0) * double($gap_y1 - $gap_y0) / ($dbu * $dbu)}]
  set box_area [expr {$area / $linker_density - $gap_area}]

  set region [odb::dbRegion_create $block linker$linker]
  odb::dbBox_create $region $gap_x0 $gap_y0 $gap_x1 $gap_y1
  if {$linker == 1} {
    set height $north_height
    set width [expr {int($box_area / ($height / double($dbu)) * $dbu)}]
    set centre [expr {($gap_x0 + $gap_x1) / 2}]
    set box [list [expr {$centre - $width / 2}] $gap_y1 [expr {$centre + $width / 2}] [expr {$gap_y1 + $height}]]
  } else {
    set bottom [$readout_box yMin]
    set height [expr {$gap_y0 - $bottom}]
    set width [expr {int($box_area / ($height / double($dbu)) * $dbu)}]
    set box [list $gap_x0 $bottom [expr {$gap_x0 + $width}] $gap_y0]
  }
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region linker$linker]
  dict for {name inst} $members {
    $group addInst $inst
  }
  utl::info FLW 990 [format "Linker %d fence: gap x %.1f to %.1f um, box (%.1f, %.1f) to (%.1f, %.1f) um; %d cells, %.0f um2 at %.2f." \
    $linker [expr {$gap_x0 / double($dbu)}] [expr {$gap_x1 / double($dbu)}] \
    {*}[lmap value $box {expr {$value / double($dbu)}}] [dict size $members] $area $linker_density]
}
