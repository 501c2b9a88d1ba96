# ===========================================================================
# write_views.tcl -- abstract LEF and netlists of the routed block
# ===========================================================================

read_db $::env(ODB_FILE)

set block  [ord::get_db_block]
set design [$block getName]
set views  $::env(VIEWS_DIR)

# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------

# Each routed layer is covered whole, from Metal1 to TopMetal1. The supply
# pins are the TopMetal1 straps, and TopMetal2 stays empty for the chip.
write_abstract_lef -bloat_occupied_layers $views/$design.lef

# ---------------------------------------------------------------------------
# Netlists
# ---------------------------------------------------------------------------

# Cells without a signal pin (fillers) are left out of the logical netlist
# only. The netlist with supply pins lists every placed cell, for LVS.
set unwired {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!$signal} {
      lappend unwired [$master getName]
    }
  }
}

if {[llength $unwired]} {
  write_verilog -remove_cells $unwired $views/$design.v
} else {
  write_verilog $views/$design.v
}
write_verilog -include_pwr_gnd $views/${design}_pg.v

puts "write_views: [llength [$block getInsts]] instances, left out of $design.v: [join $unwired {, }]"
