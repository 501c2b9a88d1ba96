# ===========================================================================
# report_place.tcl -- setup and named paths after placement
# ===========================================================================

set project_dir $::env(PROJECT_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(ODB_FILE)
read_sdc [file join $project_dir constraints func.sdc]
source [file join $project_dir flow set_rc.tcl]
estimate_parasitics -placement

proc unit_of {pin_name} {
  if {[string first / $pin_name] < 0} {
    return port
  }
  set inst [lindex [split $pin_name /] 0]
  if {[regexp {^(u_[a-z_]+[0-9]*)[./]} $inst -> unit]} {
    return $unit
  }
  return top
}

# Path ends live only until the next search, so each table is printed as
# soon as its paths are found.
# The path's pins run from the endpoint back through the ideal clock to its
# port, so the launch point is the first register, macro or data port seen
# from the far end.
proc launch_point {pins} {
  foreach pin [lreverse $pins] {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} {
      if {$name ni {clk pclk}} {
        return $name
      }
      continue
    }
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[regexp {^(sg13g2_s?df|RM_)} $cell]} {
      return $name
    }
  }
  return [get_full_name [lindex $pins end]]
}

proc path_table {title paths} {
  puts "\n$title"
  puts [format "  %-8s  %-22s  %-22s  %s" slack "start unit" "end unit" endpoint]
  foreach path_end $paths {
    set pins [[$path_end path] pins]
    set start [launch_point $pins]
    set end [get_full_name [[$path_end vertex] pin]]
    set slack [sta::time_sta_ui [$path_end slack]]
    puts [format "  %8.3f  %-22s  %-22s  %s" $slack [unit_of $start] [unit_of $end] $end]
  }
}

# ---------------------------------------------------------------------------
# Totals
# ---------------------------------------------------------------------------

puts "\nSetup, slow corner, func mode"
report_wns -digits 3
report_tns -digits 3
report_design_area

# ---------------------------------------------------------------------------
# Named paths
# ---------------------------------------------------------------------------

set sram_cells [get_cells -quiet {*u_macro}]
path_table "SRAM read paths (macro clock to first flop)" \
  [find_timing_paths -from $sram_cells -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
path_table "SRAM input paths" \
  [find_timing_paths -to $sram_cells -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]

set evolution_cells [get_cells -quiet {*u_evolution*}]
if {[llength $evolution_cells] > 0} {
  path_table "Evolution loop" \
    [find_timing_paths -from $evolution_cells -to $evolution_cells -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
}

foreach linker {0 1 2} {
  set cells [get_cells -quiet "u_linker${linker}*"]
  if {[llength $cells] > 0} {
    path_table "Linker $linker loop" \
      [find_timing_paths -from $cells -to $cells -path_delay max -group_path_count 3 -endpoint_path_count 1 -sort_by_slack]
  }
}

path_table "Worst 20 paths of each path group" \
  [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]

puts "\nWorst path in full"
report_checks -path_delay max -fields {fanout capacitance slew} -digits 3
