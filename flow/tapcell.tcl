# ===========================================================================
# tapcell.tcl -- row cuts and keep-outs around the SRAMs
# ===========================================================================

# The kit needs no tap cells. Rows are cut back from every macro, so no cell
# sits against a macro edge and the macro pins keep their access.
cut_rows -halo_width_x $::env(KCA_HALO_SIDES) -halo_width_y $::env(KCA_HALO_PINS)

# ---------------------------------------------------------------------------
# North band over the hit buffers
# ---------------------------------------------------------------------------

# In run 17 builder 1's window logic spread over the corners of hit buffers
# 1 and 2 into the north band (134 registers and about 700 gates there). The
# band's 40 um hold too few east-west tracks for it: the routers took 167
# nets round the hit buffers (4.4 mm for a span of 0.3 mm at worst, 233 mm
# over the span in all), and the slew at those gates reached 10 ns. The rows
# of the band lose their stretch over each hit buffer; over the channels,
# under the hit groups' pins, they stay.
set block [ord::get_db_block]
set spans {}
set band_y0 {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^u_hit_buffer[0-9][./]u_macro$} [$inst getName]]} {
    set box [$inst getBBox]
    lappend spans [list [$box xMin] [$box xMax]]
    if {$band_y0 eq "" || [$box yMax] < $band_y0} {
      set band_y0 [$box yMax]
    }
  }
}
if {[llength $spans] != 5} {
  utl::error FLW 910 "Found [llength $spans] hit buffers, expected 5."
}
set spans [lsort -integer -index 0 $spans]
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $band_y0} {
    continue
  }
  set site    [$row getSite]
  set site_w  [$site getWidth]
  set name    [$row getName]
  set orient  [$row getOrient]
  set y       [$box yMin]
  set x_start [$box xMin]
  set x_end   [$box xMax]
  set pieces  {}
  foreach span $spans {
    lassign $span sx0 sx1
    if {$sx1 <= $x_start || $sx0 >= $x_end} {
      continue
    }
    lappend pieces [list $x_start $sx0]
    set x_start $sx1
  }
  lappend pieces [list $x_start $x_end]
  odb::dbRow_destroy $row
  set index 0
  foreach piece $pieces {
    lassign $piece px0 px1
    # Keep the row's site grid: start on a whole site from the old origin.
    set first [expr {[$box xMin] + int(ceil(($px0 - [$box xMin]) / double($site_w))) * $site_w}]
    set sites [expr {($px1 - $first) / $site_w}]
    if {$sites >= 1} {
      odb::dbRow_create $block "${name}_n$index" $site $first $y $orient HORIZONTAL $sites $site_w
      incr index
    }
  }
  incr cut
}
utl::info FLW 911 "North band: $cut rows cut over [llength $spans] hit buffers."
