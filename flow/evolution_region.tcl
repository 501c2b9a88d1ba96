# ===========================================================================
# evolution_region.tcl -- readout and evolution engine below the cell banks
# ===========================================================================

# The evolution engine's state lookup reads the neighbour queue head in one
# cycle. Spread freely, its registers lay on both sides of the cell-bank row
# and the lookup nets detoured round a cell bank. The readout's registers and
# the logic that feeds only them are held in the band between the cell-bank
# row and the neighbour-bank row during global placement. The group is
# removed again once global placement ends, so that the tree and the repair
# buffers can go anywhere.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc kca_is_register {master} {
  return [regexp {^sg13g2_(s?df|s?dl|s?lgcp|slgcp|lgcp)} [$master getName]]
}

# ---------------------------------------------------------------------------
# Members
# ---------------------------------------------------------------------------

set member_pattern {^u_readout[./]}
set members [dict create]
set sinks_in {}
set sinks_out {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend sinks_out $inst
  } elseif {[kca_is_register $master]} {
    if {[regexp $member_pattern [$inst getName]]} {
      dict set members [$inst getName] $inst
      lappend sinks_in $inst
    } else {
      lappend sinks_out $inst
    }
  }
}

# Combinational fan-in of a set of sinks, up to registers, macros and ports.
# Each net's driver is looked up once, because the reset and scan-enable
# nets reach thousands of pins.
proc kca_fanin_cone {sinks} {
  global kca_drivers
  set cone [dict create]
  set pending $sinks
  for {set index 0} {$index < [llength $pending]} {incr index} {
    foreach iterm [[lindex $pending $index] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      set id [$net getId]
      if {![info exists kca_drivers($id)]} {
        set kca_drivers($id) ""
        if {[$net getSigType] ni {POWER GROUND CLOCK}} {
          foreach driver [$net getITerms] {
            if {[$driver isOutputSignal]} {
              set source [$driver getInst]
              set master [$source getMaster]
              if {![$master isBlock] && ![kca_is_register $master]} {
                set kca_drivers($id) $source
              }
            }
          }
        }
      }
      set source $kca_drivers($id)
      if {$source ne "" && ![dict exists $cone [$source getName]]} {
        dict set cone [$source getName] $source
        lappend pending $source
      }
    }
  }
  return $cone
}

# Logic that also feeds a register, macro or port outside the readout stays
# free.
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
    foreach driver [[$bterm getNet] getITerms] {
      if {[$driver isOutputSignal] && ![kca_is_register [[$driver getInst] getMaster]]} {
        lappend sinks_out [$driver getInst]
      }
    }
  }
}
set own    [kca_fanin_cone $sinks_in]
set others [kca_fanin_cone $sinks_out]
foreach inst $sinks_out {
  dict set others [$inst getName] $inst
}
dict for {name inst} $own {
  if {![dict exists $others $name]} {
    dict set members $name $inst
  }
}

# ---------------------------------------------------------------------------
# Region
# ---------------------------------------------------------------------------

# Between the neighbour-bank row and the cell-bank row in y, less the macro
# halos, centred between neighbour banks 1 and 2 in x, and wide enough to
# hold its cells at a density of 0.48. Global placement diverges (GPL-0305)
# with the region beside partial blockages in the edge bands, so the edge
# bands carry none (closure record, section 2).
foreach inst [$block getInsts] {
  if {[regexp {^u_(cell_bank2|neighbour_bank1|neighbour_bank2)[./]u_macro$} [$inst getName] -> unit]} {
    set macro_box($unit) [$inst getBBox]
  }
}
set bank_box  $macro_box(cell_bank2)
set left_box  $macro_box(neighbour_bank1)
set right_box $macro_box(neighbour_bank2)

set area 0.0
dict for {name inst} $members {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}
set region_density 0.48

set halo [expr {int($::env(KCA_HALO_PINS) * $dbu) + int(3.78 * $dbu)}]
set y0 [expr {[$left_box yMax] + $halo}]
set y1 [expr {[$bank_box yMin] - $halo}]
set centre [expr {([$left_box xMin] + [$left_box xMax] + [$right_box xMin] + [$right_box xMax]) / 4}]
set half_width [expr {int($area / $region_density / (($y1 - $y0) / double($dbu)) * $dbu / 2)}]
set x0 [expr {$centre - $half_width}]
set x1 [expr {$centre + $half_width}]
# With the linker fences (linker_regions.tcl), the region's east edge lies
# 10 um west of the gap between cell banks 2 and 3, which linker 2 takes.
if {$::env(KCA_LINKER_FENCES)} {
  foreach inst [$block getInsts] {
    if {[regexp {^u_cell_bank2[./]u_macro$} [$inst getName]]} {
      set x1 [expr {[[$inst getBBox] xMax] - int(10 * $dbu)}]
      set x0 [expr {$x1 - 2 * $half_width}]
    }
  }
}

set region [odb::dbRegion_create $block evolution]
odb::dbBox_create $region $x0 $y0 $x1 $y1
set group [odb::dbGroup_create $region evolution]

dict for {name inst} $members {
  $group addInst $inst
}
set region_area [expr {($x1 - $x0) * double($y1 - $y0) / ($dbu * $dbu)}]

utl::info FLW 951 [format "Evolution region %.1f x %.1f um at (%.1f, %.1f): %d cells (%d registers), %.0f um2, %.1f%% of the region." \
  [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}] \
  [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
  [dict size $members] [llength $sinks_in] $area [expr {100.0 * $area / $region_area}]]
