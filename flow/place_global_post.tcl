# ===========================================================================
# place_global_post.tcl -- region release, read registers, spares
# ===========================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Evolution region
# ---------------------------------------------------------------------------

# The legalizer treats a region as a fence, and the tree and repair buffers
# join no group, so the region ends with global placement.
set region [$block findRegion evolution]
if {$region eq "NULL"} {
  utl::error FLW 961 "Region evolution not found after global placement."
}
foreach group [$region getGroups] {
  odb::dbGroup_destroy $group
}
odb::dbRegion_destroy $region
# The linker fences (KCA_LINKER_FENCES) end with it.
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# ---------------------------------------------------------------------------
# Channel blockages
# ---------------------------------------------------------------------------

# The partial blockages keep global placement at half density in the gaps
# between macros of one row. The detailed placer takes any blockage as full
# and empties the channels, which held 17% to 34% of their area in cells
# after global placement. Builder 1's channel logic then goes into the north
# band over the hit buffers, and the routers take its nets round the hit
# buffers (closure record, section 8). The blockages end with global
# placement, like the region.
set released 0
foreach blockage [$block getBlockages] {
  if {abs([$blockage getMaxDensity] - $::env(KCA_CHANNEL_DENSITY)) < 0.01} {
    odb::dbBlockage_destroy $blockage
    incr released
  }
}
utl::info FLW 964 "Released $released channel blockages after global placement."

# ---------------------------------------------------------------------------
# SRAM read-data registers at the macro pins
# ---------------------------------------------------------------------------

# Each register that captures a DOUT bit goes one row outside the pin halo,
# under its pin, for the legalizer to settle. The macro output then drives a
# few microns of wire, and the register output carries the distance.
set row_h [[[lindex [$block getRows] 0] getSite] getHeight]
set halo  [expr {int($::env(KCA_HALO_PINS) * $dbu)}]
set moved 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set box [$macro getBBox]
  set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal] || [[$load getMTerm] getName] ne "D"} {
        continue
      }
      set flop [$load getInst]
      set width [[$flop getMaster] getWidth]
      if {$pin_y < $centre_y} {
        set y [expr {[$box yMin] - $halo - 2 * $row_h}]
      } else {
        set y [expr {[$box yMax] + $halo + $row_h}]
      }
      $flop setLocation [expr {$pin_x - $width / 2}] $y
      incr moved
    }
  }
}
utl::info FLW 962 "$moved SRAM read-data registers placed at their macro pins."

# ---------------------------------------------------------------------------
# Spare clusters
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] spares.tcl]
