# ===========================================================================
# flow_timing.tcl -- endpoint slacks as the flow's ECO session reads them
# ===========================================================================

# Run through the ORFS 'run' target, so that the Liberty files, corners and
# layer RC are the flow's own for the settings given to make.
foreach name {KCA_PROBE_ODB KCA_PROBE_SDC KCA_PROBE_SPEF_DIR KCA_PROBE_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "flow_timing: $name is not set"
  }
}
set order [expr {[info exists ::env(KCA_PROBE_ORDER)] ? $::env(KCA_PROBE_ORDER) : "eco"}]
if {$order ni {eco signoff}} {
  error "flow_timing: KCA_PROBE_ORDER is $order, not eco or signoff"
}

proc read_constraints {} {
  set ::clock_tree_built 1
  uplevel #0 [list source $::env(KCA_PROBE_SDC)]
  set_propagated_clock [all_clocks]
}

proc read_parasitics {} {
  foreach corner $::env(CORNERS) {
    set files [glob -nocomplain -directory $::env(KCA_PROBE_SPEF_DIR) ${corner}_*.spef]
    if {[llength $files] != 1} {
      error "flow_timing: expected one ${corner} SPEF in $::env(KCA_PROBE_SPEF_DIR), found [llength $files]"
    }
    read_spef -corner $corner [lindex $files 0]
  }
}

# Design
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(KCA_PROBE_ODB)

# Constraints and parasitics
# The ECO rounds read the constraints before any parasitics (eco), and the
# sign-off command reads the SPEF, the constraints and the SPEF again
# (signoff). The order decides the register that port budgets count from.
if {$order eq "eco"} {
  read_constraints
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
  read_parasitics
} else {
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
  read_parasitics
  read_constraints
  read_parasitics
}

# Every endpoint, worst path each
set out [open $::env(KCA_PROBE_OUT).part w]
puts $out [join [list order $order] \t]
foreach key [lsort [array names ::clock_arrival::chosen]] {
  puts $out [join [list reference {*}[split $key ,]] \t]
}
foreach corner $::env(CORNERS) {
  foreach file $::env([string toupper $corner]_LIB_FILES) {
    puts $out [join [list liberty $corner $file] \t]
  }
}
foreach corner $::env(CORNERS) {
  foreach side {max min} {
    set count 0
    foreach end [find_timing_paths -path_delay $side -scenes $corner \
                   -group_path_count 10000000 -endpoint_path_count 1] {
      puts $out [join [list slack $corner $side [$end check_role] \
        [format %.6f [expr {[$end slack] * 1e9}]] [get_full_name [$end pin]]] \t]
      incr count
    }
    puts "flow_timing: $corner $side, $count endpoints"
  }
}
puts $out end
close $out
file rename -force $::env(KCA_PROBE_OUT).part $::env(KCA_PROBE_OUT)
