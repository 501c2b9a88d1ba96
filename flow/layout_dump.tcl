# ===========================================================================
# layout_dump.tcl -- instance boxes by unit for the layout picture
# ===========================================================================

read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set out [open $::env(DUMP_FILE) w]

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
puts $out "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"

# Instances by unit
set units {builder linker ingress evolution readout control sequencer hit_port cell_port}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  set kind other
  if {[[$inst getMaster] isBlock]} {
    set kind macro
  } elseif {[string match spare_* $name]} {
    set kind spare
  } elseif {[regexp {^u_([a-z_]+?)[0-9]*[./]} $name -> unit] && $unit in $units} {
    set kind $unit
  }
  puts $out "inst $kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# Signal pins
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $out "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}

# Placement blockages
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $out "blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

close $out
