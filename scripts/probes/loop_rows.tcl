# ===========================================================================
# loop_rows.tcl -- one-cycle loop paths that cross a macro row
# ===========================================================================

# ODB_FILE=... [GLOBAL_ROUTE=1] [PROPAGATED=1] \
#   openroad -no_init -exit scripts/probes/loop_rows.tcl
# Ends with "loop_rows: PASS" only when none of the 100 worst paths of any
# loop has cells both north and south of one macro row.

set project_dir [file normalize [file join [file dirname [info script]] .. ..]]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set path_count 100

proc give_up {message} {
  puts "loop_rows: FAIL ($message)"
  exit 1
}

foreach lib [list sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
               sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
               sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib] {
  read_liberty [file join $kit $lib]
}
if {![info exists ::env(ODB_FILE)] || ![file exists $::env(ODB_FILE)]} {
  give_up "no database"
}
read_db $::env(ODB_FILE)
read_sdc [file join $project_dir constraints flow.sdc]
source [file join $project_dir flow set_rc.tcl]

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

# Guides read from a file give no parasitics (GRT-0008), so the design is
# routed again here with the flow's layer adjustments.
if {[info exists ::env(GLOBAL_ROUTE)] && $::env(GLOBAL_ROUTE)} {
  set_global_routing_layer_adjustment Metal3 0.35
  set_global_routing_layer_adjustment Metal4 0.10
  set_global_routing_layer_adjustment Metal5 0.0
  global_route -congestion_iterations 30 -allow_congestion
  estimate_parasitics -global_routing
  set parasitics "global routes"
} else {
  estimate_parasitics -placement
  set parasitics placement
}

# The port budgets count from the mean register arrival, which the SDC
# reads off the built tree, so it is read again once the wires exist.
if {[info exists ::env(PROPAGATED)] && $::env(PROPAGATED)} {
  set ::clock_tree_built 1
  read_sdc [file join $project_dir constraints flow.sdc]
  set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------------------
# Macro rows
# ---------------------------------------------------------------------------

# Macros with the same bottom edge form one row.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict set rows [$box yMin] [$box yMax]
  }
}
if {[dict size $rows] != 3} {
  give_up "[dict size $rows] macro rows found, 3 expected"
}

# The path's pins run from the endpoint back through the clock tree, so
# the data path ends at the first register output met.
proc data_path_heights {path_end} {
  set heights {}
  foreach pin [[$path_end path] pins] {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} {
      break
    }
    set cell [get_cells -of_objects $pin]
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || $inst eq ""} {
      give_up "no instance for $name"
    }
    set box [$inst getBBox]
    lappend heights [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[get_property $pin direction] eq "output" && [regexp {^(sg13g2_s?df|RM_)} [get_property $cell ref_name]]} {
      return $heights
    }
  }
  give_up "no launch register on the path to [get_full_name [[$path_end vertex] pin]]"
}

proc crossed_rows {path_end rows} {
  set heights [data_path_heights $path_end]
  set crossed {}
  dict for {bottom top} $rows {
    set north 0
    set south 0
    foreach y $heights {
      if {$y > $top} {
        set north 1
      } elseif {$y < $bottom} {
        set south 1
      }
    }
    if {$north && $south} {
      lappend crossed [format "%.0f" [expr {$bottom / 1000.0}]]
    }
  }
  return $crossed
}

# ---------------------------------------------------------------------------
# Loops
# ---------------------------------------------------------------------------

# The window loop is every path between registers of one linker. The
# evolution loop is every path from a readout register to the evolution
# engine's registers.
set registers [all_registers -cells]
proc registers_matching {registers pattern} {
  set found {}
  foreach cell $registers {
    if {[regexp $pattern [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  return $found
}
set loops {}
foreach j {0 1 2} {
  set cells [registers_matching $registers "^u_linker${j}\[./\]"]
  lappend loops "linker $j window" $cells $cells
}
lappend loops "evolution" [registers_matching $registers {^u_readout[./]}] \
  [registers_matching $registers {^u_readout[./]u_evolution[./]}]

puts "parasitics: $parasitics"
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -format end -group_path_count 10 -digits 3

# Register endpoints
set register_wns 1e30
set register_tns 0.0
set register_failing 0
foreach pin [all_registers -data_pins] {
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack eq "INF"} {
    continue
  }
  set register_wns [expr {min($register_wns, $slack)}]
  if {$slack < 0} {
    set register_tns [expr {$register_tns + $slack}]
    incr register_failing
  }
}
puts [format "register endpoints: worst %.3f ns, total %.3f ns, %d failing" $register_wns $register_tns $register_failing]

set failures 0
foreach {loop from to} $loops {
  if {[llength $from] == 0 || [llength $to] == 0} {
    give_up "no registers for the $loop loop"
  }
  set paths [find_timing_paths -from $from -to $to -path_delay max \
               -group_path_count $path_count -endpoint_path_count $path_count -sort_by_slack]
  if {[llength $paths] == 0} {
    give_up "no paths for the $loop loop"
  }
  # A path end's own slack carries no reconvergence credit on a propagated
  # clock, so the loop's figure is the worst slack of its endpoints. Path
  # ends live only until the next timing query, so the endpoints are timed
  # after the walk.
  set endpoints {}
  set crossing 0
  set example ""
  foreach path_end $paths {
    lappend endpoints [[$path_end vertex] pin]
    set crossed [crossed_rows $path_end $rows]
    if {[llength $crossed]} {
      incr crossing
      if {$example eq ""} {
        set example [format "%s, row at y = %s um" [get_full_name [[$path_end vertex] pin]] [join $crossed ", "]]
      }
    }
  }
  set worst 1e30
  foreach pin $endpoints {
    set worst [expr {min($worst, [get_property $pin slack_max])}]
  }
  puts [format "%-18s paths %3d  worst %7.3f ns  crossing a macro row %3d" $loop [llength $endpoints] $worst $crossing]
  if {$crossing} {
    puts "  first: $example"
    incr failures
  }
}

# ---------------------------------------------------------------------------
# SRAM input slew
# ---------------------------------------------------------------------------

set limit 0.595
set over 0
set worst_slew 0.0
set worst_pin none
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin direction] ne "input" || [get_property $pin is_clock]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew > $limit} {
      incr over
    }
  }
}
puts [format "SRAM inputs over %.3f ns: %d (worst %.3f ns at %s)" $limit $over $worst_slew $worst_pin]

if {$failures} {
  puts "loop_rows: FAIL ($failures loops cross a macro row)"
  exit 1
}
puts "loop_rows: PASS"
