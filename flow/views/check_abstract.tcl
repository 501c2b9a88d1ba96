# ===========================================================================
# check_abstract.tcl -- abstract LEF and Liberty models read back
# ===========================================================================

set design    $::env(DESIGN)
set views     $::env(VIEWS_DIR)
set work      $::env(WORK_DIR)
set corners   $::env(CORNERS)
set failures  0

# Paths timed at the small top
set input_port  hit0_tvalid
set output_port readout_tvalid
set period      7.272

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

read_lef $::env(TECH_LEF)
read_lef $views/$design.lef

set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  utl::error FLW 951 "$design.lef holds no macro $design."
}

# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------

if {[$master getType] ne "BLOCK"} {
  fail "$design is of class [$master getType], not BLOCK"
}

set signal_pins {}
set supply_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supply_pins [$mterm getName]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "TopMetal1"} {
          fail "supply pin [$mterm getName] has a shape on [[$box getTechLayer] getName]"
        }
      }
    }
  } else {
    lappend signal_pins [$mterm getName]
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] in {TopMetal2 TopVia2}} {
        fail "pin [$mterm getName] has a shape on [[$box getTechLayer] getName]"
      }
    }
  }
}
if {[lsort $supply_pins] ne {VDD VSS}} {
  fail "supply pins are {$supply_pins}, not VDD and VSS"
}

set obstructed {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {$layer ni $obstructed} {
    lappend obstructed $layer
  }
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  if {$layer ni $obstructed} {
    fail "no obstruction on $layer"
  }
}
foreach layer {TopMetal2 TopVia2} {
  if {$layer in $obstructed} {
    fail "obstruction on $layer"
  }
}

puts "abstract: [$master getWidth] x [$master getHeight] dbu, [llength $signal_pins] signal pins,\
  supply {$supply_pins}, obstructions on {$obstructed}"

# ---------------------------------------------------------------------------
# Liberty models
# ---------------------------------------------------------------------------

define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $views/${design}_$corner.lib
}

# Pins against the LEF, supplies included
foreach corner $corners {
  set library ${design}_$corner
  set lib_pins {}
  foreach port [get_lib_pins -quiet $library/$design/*] {
    if {![$port is_bus]} {
      lappend lib_pins [get_name $port]
    }
  }
  if {![llength $lib_pins]} {
    fail "$library has no cell $design"
    continue
  }
  set lef_pins [concat $signal_pins $supply_pins]
  foreach name $lef_pins {
    if {$name ni $lib_pins} {
      fail "$library lacks pin $name"
    }
  }
  foreach name $lib_pins {
    if {$name ni $lef_pins} {
      fail "$library has pin $name, which the LEF lacks"
    }
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set port [get_lib_pins -quiet $library/$design/[$mterm getName]]
    if {$port ne ""} {
      set lef_direction [string tolower [$mterm getIoType]]
      set lib_direction [get_property $port direction]
      if {$lef_direction ne $lib_direction} {
        fail "$library pin [$mterm getName] is $lib_direction, $lef_direction in the LEF"
      }
    }
  }
}

# ---------------------------------------------------------------------------
# Small top
# ---------------------------------------------------------------------------

# Top with every signal pin as a port
set widths [dict create]
set directions [dict create]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$mterm getName]
  set index -1
  regexp {^(.*)\[([0-9]+)\]$} $name -> name index
  dict set directions $name [string tolower [$mterm getIoType]]
  if {![dict exists $widths $name] || $index + 1 > [dict get $widths $name]} {
    dict set widths $name [expr {$index + 1}]
  }
}

set top_file $work/views_top.v
set stream [open $top_file w]
puts $stream "module views_top ("
puts $stream "  [join [dict keys $widths] ",\n  "]\n);"
dict for {name width} $widths {
  set range [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
  puts $stream "  [dict get $directions $name] $range$name;"
}
set connections [lmap name [dict keys $widths] {format ".%s(%s)" $name $name}]
puts $stream "\n  $design u_block (\n    [join $connections ",\n    "]\n  );\nendmodule"
close $stream

read_verilog $top_file
link_design views_top

create_clock -name clk  -period $period [get_ports clk]
create_clock -name pclk -period 20.0    [get_ports pclk]
set_propagated_clock [all_clocks]
set_input_delay  0.0 -clock clk [get_ports $input_port]
set_output_delay 0.0 -clock clk [get_ports $output_port]

# The clock-to-output must fall from slow to typical to fast. A search
# frees the paths of the one before it, so each slack is taken at once.
proc path_slack {args} {
  set ends [find_timing_paths {*}$args]
  if {[llength $ends] != 1} {
    return ""
  }
  return [get_property [lindex $ends 0] slack]
}

set previous ""
foreach corner $corners {
  set output_slack [path_slack -to [get_ports $output_port] -scenes $corner -path_delay max]
  set setup [path_slack -from [get_ports $input_port] -scenes $corner -path_delay max]
  set hold  [path_slack -from [get_ports $input_port] -scenes $corner -path_delay min]
  if {$output_slack eq "" || $setup eq "" || $hold eq ""} {
    fail "untimed path at $corner (output {$output_slack}, setup {$setup}, hold {$hold})"
    continue
  }
  set arrival [expr {$period - $output_slack}]

  puts [format "timing: %-16s clk to %s %.3f ns, %s setup slack %.3f ns, hold slack %.3f ns" \
    $corner $output_port $arrival $input_port $setup $hold]
  if {$previous ne "" && $arrival >= $previous} {
    fail "clock-to-output at $corner ($arrival ns) is not below the corner before it ($previous ns)"
  }
  set previous $arrival
}

report_checks -to [get_ports $output_port] -scenes [lindex $corners end]

if {$failures} {
  puts "check_abstract: FAIL ($failures)"
  exit 1
}
puts "check_abstract: PASS"
