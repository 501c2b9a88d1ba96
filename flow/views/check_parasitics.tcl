# ===========================================================================
# check_parasitics.tcl -- netlist, SPEF and SDC read back, one corner
# ===========================================================================

set design  $::env(DESIGN)
set views   $::env(VIEWS_DIR)
set corner  $::env(CORNER)
set mode    $::env(MODE)

foreach lef_file $::env(LEF_FILES) {
  read_lef $lef_file
}
foreach lib_file $::env(LIB_FILES) {
  read_liberty $lib_file
}
read_verilog $views/$design.v
link_design $design

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

read_spef $views/${design}_$corner.spef

# A driver may lack parasitics only where its net has no other pin (spare
# outputs, unused macro outputs, unread address bits).
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated ""
set partial ""
set names {}
set unparsed {}
foreach line [split $annotation "\n"] {
  if {[regexp {^Found ([0-9]+) unannotated drivers} $line -> count]} {
    set unannotated $count
  } elseif {[regexp {^Found ([0-9]+) partially unannotated drivers} $line -> count]} {
    set partial $count
  } elseif {[regexp {^ +(\S+)$} $line -> name]} {
    lappend names $name
  } elseif {[string trim $line] ne ""} {
    lappend unparsed $line
  }
}
if {$unannotated eq "" || $partial eq "" || [llength $unparsed]
    || [llength $names] != $unannotated + $partial} {
  puts "FAIL annotation report not understood: [llength $names] names, counts {$unannotated} {$partial}"
  foreach line [lrange $unparsed 0 9] {
    puts "FAIL unparsed: $line"
  }
  puts "check_parasitics: FAIL"
  exit 1
}

set loaded {}
set unknown {}
foreach name $names {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
    if {$net eq ""} {
      lappend unknown $name
      continue
    }
  } else {
    lappend unknown $name
    continue
  }
  if {$net in {"" NULL}} {
    continue
  }
  if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend loaded $name
  }
}

puts "parasitics: $corner, $unannotated drivers without parasitics, [llength $loaded] of them with loads,\
  $partial partially annotated"
foreach name [lrange $loaded 0 19] {
  puts "FAIL no parasitics on the loaded net of $name"
}
foreach name [lrange $unknown 0 19] {
  puts "FAIL driver $name or its net not found"
}
if {[llength $loaded] || [llength $unknown] || $partial} {
  puts "check_parasitics: FAIL"
  exit 1
}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

# As at sign-off, the port budgets are taken against the built tree.
set ::clock_tree_built 1
read_sdc $views/${design}_$mode.sdc
set_propagated_clock [all_clocks]

puts "timing: $mode at $corner"
report_worst_slack -max -digits 3
report_tns -max -digits 1
report_worst_slack -min -digits 3

puts "check_parasitics: PASS"
