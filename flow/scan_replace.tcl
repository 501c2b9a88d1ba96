# ===========================================================================
# scan_replace.tcl -- swap every flop for its scan twin
# ===========================================================================

# Runs after the floorplan and before the power grid, because on this kit
# the swap fails once the grid is built. The scan data inputs stay open until the
# chains are stitched after global placement.

set block [ord::get_db_block]
set db    [ord::get_db]

# ---------------------------------------------------------------------------
# Provisions released
# ---------------------------------------------------------------------------

# The don't-touch marks of keep_provisions.tcl have served once dead logic
# is gone. They are cleared here because the grid's global connection
# skips don't-touch cells, which left their supply pins open.
set released 0
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    incr released
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
  }
}
puts "scan_replace: $released kept cells released"

set scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

# ---------------------------------------------------------------------------
# Scan enable net
# ---------------------------------------------------------------------------

set scan_en_port [$block findBTerm scan_en]
set scan_en_net  [$scan_en_port getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en_net
}

# ---------------------------------------------------------------------------
# Swap
# ---------------------------------------------------------------------------

# The masters differ in pin count, so each flop is rebuilt under its own name
# with the same connections.
set swapped 0
set others  {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twin $master_name]} {
    if {[regexp {^sg13g2_(df|dl)} $master_name]} {
      lappend others $master_name
    }
    continue
  }

  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }
  set dont_touch [$inst isDoNotTouch]

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master_name]] $name]
  foreach {pin net} $pins {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_en_net
  $scan_inst setDoNotTouch $dont_touch
  incr swapped
}

if {[llength $others] > 0} {
  utl::error FLW 911 "Flops without a scan twin: [lsort -unique $others]"
}

utl::info FLW 910 "Scan replace: $swapped flops swapped to scan flops."
