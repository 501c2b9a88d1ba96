# ===========================================================================
# write_netlist.tcl -- Verilog netlist of a layout database
# ===========================================================================

read_db $::env(ODB_FILE)
set block [ord::get_db_block]

# Same netlist as the sign-off writes: cells without signal pins (fill,
# decap) are left out.
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
  set signals 0
  foreach pin [$master getMTerms] {
    incr signals [expr {[$pin getSigType] ni {POWER GROUND}}]
  }
  if {!$signals} {
    lappend physical [$master getName]
  }
}

write_verilog -remove_cells $physical $::env(NETLIST_FILE)
puts "write_netlist: [llength [$block getInsts]] instances, removed: $physical"
