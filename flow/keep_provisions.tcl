# ===========================================================================
# keep_provisions.tcl -- B-stepping provisions kept through the floorplan
# ===========================================================================

# The floorplan removes logic that reaches no output, and the split terms
# and the links-over-four nets reach none until the B stepping connects
# them. Their drivers and nets are marked don't-touch, which keeps their
# fan-in, the split flags included. The kept link ORs are marked too, so
# that repair neither resizes them nor moves their tied input.
set block [ord::get_db_block]
set kept_nets  0
set kept_cells 0

foreach net [$block getNets] {
  if {![regexp {\.(split_term|links_over_four)(\\?\[|$)} [$net getName]]} {
    continue
  }
  $net setDoNotTouch 1
  incr kept_nets
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getInst] setDoNotTouch 1
      incr kept_cells
    }
  }
}

foreach inst [$block getInsts] {
  if {[string match *.u_split_link.u_cell [$inst getName]]} {
    $inst setDoNotTouch 1
    incr kept_cells
  }
}

puts "keep_provisions: $kept_nets nets and $kept_cells cells marked don't-touch"
if {$kept_nets == 0} {
  error "keep_provisions: no provision nets found"
}
