# ===========================================================================
# eco_common.tcl -- steps that the ECO rounds share
# ===========================================================================

# Used by eco_spef.tcl, the ECO round on extracted parasitics, and for the
# net names by eco_b.tcl.

set ::kca_flow_dir [file dirname [file normalize [info script]]]

# One SPEF for each corner of the flow
proc kca_read_spef {folder} {
  foreach corner {slow fast} {
    set files [glob -nocomplain -directory $folder ${corner}_*.spef]
    if {[llength $files] != 1} {
      utl::error FLW 960 "Expected one ${corner} SPEF in $folder, found [llength $files]."
    }
    read_spef -corner $corner [lindex $files 0]
  }
}

# Nets whose extracted parasitics reach only some of their pins. A routed
# wire can branch from a junction that the extraction does not join (run
# record of the revision, section 6), and the sign-off's parasitics check
# then fails on a net that is routed. Read on the sign-off SPEF before any
# repair, such nets lose their wires with the touched ones and are routed
# again. Returns the net names.
proc kca_partial_nets {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set nets [dict create]
  set partial 0
  foreach line [split $text "\n"] {
    if {[regexp {^Found \d+ partially unannotated drivers} $line]} {
      set partial 1
      continue
    }
    if {[regexp {^Found } $line]} {
      set partial 0
      continue
    }
    if {$partial && [regexp {^ (\S+)$} $line -> pin_name]} {
      # By exact name: a pattern's brackets match differently once an SDC
      # is read.
      set pin [sta::find_pin $pin_name]
      set net [expr {$pin eq "" || $pin eq "NULL" ? "" : [get_nets -quiet -of_objects $pin]}]
      if {[llength $net] != 1} {
        utl::error FLW 944 "No net found for the partly annotated driver $pin_name."
      }
      dict set nets [[sta::sta_to_db_net $net] getName] 1
    }
  }
  return [dict keys $nets]
}

# Wires of the nets named are destroyed, so that the round routes them
# again. Returns the number of nets that still had wires.
proc kca_destroy_nets {names} {
  set count 0
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# Decap cells can't go back in once the design is routed, so with decap
# only the filler cells are removed, and the decap cells stay locked like
# every other unchanged cell.
proc kca_remove_fillers {} {
  if {!$::env(KCA_DECAP)} {
    remove_fillers
    return
  }
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  utl::info FLW 986 "Removed $removed filler cells, decap cells kept."
}

# Name -> {master location} of every instance, taken before any repair.
proc kca_snapshot {} {
  set before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $before
}

# One repair step inside an incremental global route, so that the router
# takes every net that the step creates or changes. Cells that the step
# left alone are locked while new and resized cells are legalized, and
# placed again afterwards. Repairs outside an incremental route leave new
# nets without a global route, and those stay open after detailed routing.
proc kca_repair_step {before script} {
  global_route -start_incremental
  uplevel 1 $script
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental -allow_congestion
}

# Signal and clock nets on a new, resized or moved cell, as name -> net
proc kca_touched_nets {before} {
  set touched [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set touched [$net getName] $net
      }
    }
  }
  return $touched
}

# Every signal or clock net on a new, resized or moved cell loses its
# detailed wires, so that the router lays it again against the changed pins.
# Returns the number of nets.
proc kca_destroy_touched {before} {
  set touched [kca_touched_nets $before]
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return [dict size $touched]
}

# Hold endpoints that the repair leaves under its margin on the extraction
# get a delay cell at the pin, where setup at the same pin has room for it.
# The repair's own moves on such endpoints were taken back, and only the
# estimates on the nets that it tried read as mended. Returns the number of
# cells.
proc kca_hold_delay_cells {margin setup_floor} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  # Endpoints first: another timing query or a netlist change leaves the
  # paths found unusable.
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -slack_max $margin \
      -group_path_count 10000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend endpoints [list [get_full_name [get_property $path endpoint]] \
      [get_property $path slack]]
  }
  set count 0
  foreach endpoint $endpoints {
    lassign $endpoint name slack
    set pin [sta::find_pin $name]
    set iterm [expr {$pin eq "" ? "NULL" : [sta::sta_to_db_pin $pin]}]
    if {$iterm eq "" || $iterm eq "NULL"} {
      continue
    }
    set setup [get_property $pin slack_max]
    if {$setup < $setup_floor} {
      puts [format "eco: hold at %s left at %.3f ns, setup %.3f ns" $name $slack $setup]
      continue
    }
    lassign [$iterm getAvgXY] - x y
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name holddly -net_name holddly_net
    puts [format "eco: hold at %s %.3f ns, delay cell" $name $slack]
    incr count
  }
  return $count
}

# Each signal and clock net with its pins, one line a net, tab-separated
proc kca_write_net_pins {path} {
  set handle [open $path w]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set fields [list [$net getName]]
    foreach iterm [$net getITerms] {
      lappend fields "[[$iterm getInst] getName]:[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend fields "P:[$bterm getName]"
    }
    puts $handle [join $fields "\t"]
  }
  close $handle
}

# The repair estimates every net that it tries, and the estimate stays
# where it takes the change back. A long net so left on its placement
# estimate read twice its extracted load, which hid a hold miss on a path
# through it (run record of the revision, section 7). All nets are
# estimated again, and the extraction is read once more without the nets
# on new, resized or moved cells and without the nets whose pins differ
# from the extraction's, which keep their estimates.
proc kca_refresh_parasitics {before spef_folder} {
  set touched [kca_touched_nets $before]
  set folder [file join $::env(RESULTS_DIR) eco_refresh_spef]
  file mkdir $folder
  set names_file [file join $folder touched_nets.txt]
  set handle [open $names_file w]
  puts $handle [join [dict keys $touched] "\n"]
  close $handle
  set pins_file [file join $folder pins.txt]
  kca_write_net_pins $pins_file
  foreach corner {slow fast} {
    set files [glob -nocomplain -directory $spef_folder ${corner}_*.spef]
    if {[llength $files] != 1} {
      utl::error FLW 953 "Expected one ${corner} SPEF in $spef_folder, found [llength $files]."
    }
    set source [lindex $files 0]
    puts [exec python3 [file join $::kca_flow_dir spef_drop_nets.py] $source \
      [file join $folder [file tail $source]] $names_file $pins_file]
  }
  estimate_parasitics -placement
  kca_read_spef $folder
  return [dict size $touched]
}

# Clock leaves whose buffer stands far from its sinks: the sinks beyond the
# reach get a buffer of the tree's type at their centroid, because a leaf
# routed round a macro breaks the clock-pin slew limit. Returns the number
# of buffers.
proc kca_split_far_clock_leaves {reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {int($reach * $dbu)}]
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set sinks {}
    set leaf 1
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend sinks $iterm
        if {[regexp {^sg13g2_(buf|inv)_} [$master getName]] && ![string match clkload* [[$iterm getInst] getName]]} {
          set leaf 0
        }
      }
    }
    if {$driver eq "" || !$leaf || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [$driver getAvgXY] - dx dy
    set far {}
    set cx 0
    set cy 0
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] - x y
      if {abs($x - $dx) + abs($y - $dy) > $limit} {
        lappend far $iterm
        incr cx $x
        incr cy $y
      }
    }
    if {[llength $far] > 0} {
      lappend leaves [list $net $driver $far [expr {$cx / [llength $far]}] [expr {$cy / [llength $far]}]]
    }
  }
  set count 0
  foreach leaf $leaves {
    lassign $leaf net driver far cx cy
    set far_ids {}
    foreach iterm $far {
      lappend far_ids [$iterm getId]
    }
    set pins {}
    foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
      if {[[sta::sta_to_db_pin $pin] getId] in $far_ids} {
        lappend pins $pin
      }
    }
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell [[[$driver getInst] getMaster] getName] \
      -load_pins $pins -location [list [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}]] \
      -buffer_name clkfar -net_name clkfar_net]]
    [[$buffer findITerm X] getNet] setSigType CLOCK
    incr count
  }
  return $count
}

# Clock sinks whose slew is over the limit get a buffer of their driver's
# type at their centroid, one buffer for each net. This takes the sinks
# that the distance rule misses: spare flops on trunk nets, and short
# leaves whose wire runs round a macro. Slew at slow is about 1.2 times
# that at typical, so a limit of 0.150 ns at slow keeps about 25 ps under
# the typical limit. The slew is the largest over the loaded corners.
# Returns the number of buffers.
proc kca_split_slow_clock_sinks {limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set groups [dict create]
  foreach pin [get_pins {*/CLK */A_CLK */B_CLK}] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $limit} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    dict lappend groups [$net getName] $pin
  }
  set count 0
  dict for {name pins} $groups {
    set net [$block findNet $name]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      utl::error FLW 976 "Clock net $name has slow sinks and no driver."
    }
    set type [[[$driver getInst] getMaster] getName]
    if {![string match sg13g2_buf_* $type]} {
      utl::warn FLW 977 "Clock net $name: [llength $pins] slow sinks left, driver $type is no buffer."
      continue
    }
    set cx 0
    set cy 0
    foreach pin $pins {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] - x y
      incr cx $x
      incr cy $y
    }
    set cx [expr {double($cx) / [llength $pins] / $dbu}]
    set cy [expr {double($cy) / [llength $pins] / $dbu}]
    set worst [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]]
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $type -load_pins $pins \
      -location [list $cx $cy] -buffer_name clkslow -net_name clkslow_net]]
    [[$buffer findITerm X] getNet] setSigType CLOCK
    puts [format "eco: %s, %d slow sinks (worst %.3f ns) on a buffer at (%.0f, %.0f)" $name \
      [llength $pins] $worst $cx $cy]
    incr count
  }
  return $count
}

# Registers on port paths within the sign-off's 0.5 ns of the mean clock
# arrival of all registers of clk. The tree step delays early port
# registers on placement estimates and leaves scan ports out, while the
# sign-off's functional mode times the scan chains' first and last
# registers at the scan ports too, and those that sit behind two clock
# gates in builder 0 arrive over 0.5 ns late on the extraction (run
# record of the revision, section 6). Timed here on the sign-off
# extraction at slow (late arrivals), a port register more than spread
# late moves its clock pin up its own branch, across buffers only, to the
# first net that arrives within a third of spread after the mean and has
# a load to spare. One more than spread early gets a delay stage, a
# sg13g2_dlygate4sd3_1 while more than 0.5 ns is missing and a
# sg13g2_buf_4 after that. Ports held constant by the test pins are left
# out. The nets that a moved pin leaves or joins are added to
# ::kca_port_nets, to be routed again. Returns the number of registers
# changed.
proc kca_eco_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

proc kca_eco_port_registers {spread} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set sum 0.0
  set count 0
  foreach pin [get_pins -quiet -of_objects [all_registers -clock clk -cells] -filter "name == CLK"] {
    if {[string match *lgcp* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 948 "No register of clk found for the port-register balance."
  }
  set mean [expr {$sum / $count}]

  set ins {}
  foreach port [all_inputs] {
    if {[get_name $port] ni {clk pclk scan_en test_mode}} {
      lappend ins $port
    }
  }
  set pins {}
  foreach path [find_timing_paths -from $ins -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend pins [get_property $path endpoint]
  }
  foreach path [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1000] {
    lappend pins [get_property $path startpoint]
  }
  set registers [dict create]
  foreach pin $pins {
    if {[get_property $pin is_port]} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [string match *lgcp* [[$inst getMaster] getName]]} {
      continue
    }
    set clock_pin [sta::find_pin "[$inst getName]/CLK"]
    if {[lsearch -exact [lmap clock [get_property $clock_pin clocks] {get_name $clock}] clk] < 0} {
      continue
    }
    dict set registers [$inst getName] $iterm
  }

  # Decide on the extraction first: late registers and their target nets,
  # early registers by leaf.
  set late_moves {}
  set late_left {}
  set early [dict create]
  dict for {name iterm} $registers {
    set arrival [get_property [sta::find_pin "$name/CLK"] arrival_max_rise]
    if {$arrival < $mean - $spread} {
      dict lappend early [[$iterm getNet] getName] $iterm
      continue
    }
    if {$arrival <= $mean + $spread} {
      continue
    }
    # Up the branch, across buffers only, so that the register stays
    # under its own clock gate.
    set net [$iterm getNet]
    set target ""
    for {set level 0} {$level < 16} {incr level} {
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        break
      }
      set net [[$driver findITerm A] getNet]
      set at [get_property [sta::find_pin "[$driver getName]/A"] arrival_max_rise]
      if {$at < $mean - $spread} {
        break
      }
      if {$at <= $mean + $spread / 3 && [kca_eco_loads $net] < 7} {
        set target $net
        break
      }
    }
    if {$target eq ""} {
      lappend late_left $name
    } else {
      lappend late_moves [list $name $iterm $arrival $target]
    }
  }

  # Early registers get delay stages through the resizer, before any
  # netlist edit of the timer's own.
  set changed 0
  dict for {leaf iterms} $early {
    set pins [lmap iterm $iterms {sta::find_pin "[[$iterm getInst] getName]/CLK"}]
    set cx 0
    set cy 0
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] - x y
      incr cx $x
      incr cy $y
    }
    set location [list [expr {double($cx) / [llength $iterms] / $dbu}] [expr {double($cy) / [llength $iterms] / $dbu}]]
    set loads $pins
    for {set stage 0} {$stage < 8} {incr stage} {
      set worst [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]
      set short [expr {$mean - $worst}]
      if {$short <= $spread / 3} {
        break
      }
      set type [expr {$short > 0.5 ? "sg13g2_dlygate4sd3_1" : "sg13g2_buf_4"}]
      set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $type -load_pins $loads \
        -location $location -buffer_name clkport -net_name clkport_net]]
      [[$buffer findITerm X] getNet] setSigType CLOCK
      set loads [list [sta::find_pin "[$buffer getName]/A"]]
    }
    puts [format "eco: %d early port registers on %s, %d delay stages" [llength $iterms] $leaf $stage]
    incr changed [llength $iterms]
  }

  # Late registers move their clock pins. The resizer's parasitics are
  # then out of step with the netlist, so the caller estimates and reads
  # the extraction again before the next repair.
  foreach move $late_moves {
    lassign $move name iterm arrival target
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $target
    lappend ::kca_port_nets [$old getName] [$target getName]
    puts [format "eco: %s at %.3f ns (mean %.3f) moved from %s to %s" $name $arrival $mean \
      [$old getName] [$target getName]]
    incr changed
  }
  utl::info FLW 949 [format "Port registers: mean %.3f ns (slow, late), %d early, %d late moved, %d late left: %s" \
    $mean [dict size $early] [llength $late_moves] [llength $late_left] [lrange $late_left 0 4]]
  return $changed
}

# Macro inputs over their slew limit get a buffer at the pin. Hold repair
# puts delay cells in front of the SRAM inputs, and a delay cell's own
# output ramp can exceed the macro's 0.595 ns, which repair_design does not
# mend on a net that short. The pins are read once on the extracted
# parasitics, before any repair step, and again when the buffers go in,
# because each step's incremental global route can put placement estimates
# on nets that it reroutes. kca_slow_macro_inputs returns the pin names;
# kca_buffer_slow_macro_inputs buffers those given and those over the limit
# now, except a pin that a buffer of this step already drives, and returns
# the number of buffers.
proc kca_slow_macro_inputs {} {
  set block [ord::get_db_block]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)/(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name mterm]} {
      set inst [$block findInst $name]
      if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
        lappend pins "$name/$mterm"
      }
    } elseif {[string match *VIOLATED* $line]} {
      utl::error FLW 975 "Unparsed slew report line: $line"
    }
  }
  return [lsort -unique $pins]
}

proc kca_buffer_slow_macro_inputs {early} {
  set block [ord::get_db_block]
  set count 0
  foreach name [lsort -unique [concat $early [kca_slow_macro_inputs]]] {
    set pin [get_pins $name]
    set iterm [sta::sta_to_db_pin $pin]
    set driven 0
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal] && [string match pinbuf* [[$other getInst] getName]]} {
        set driven 1
      }
    }
    if {$driven} {
      continue
    }
    lassign [$iterm getAvgXY] - x y
    set dbu [$block getDbUnitsPerMicron]
    set slew [get_property $pin slew_max]
    set buffer [insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name pinbuf -net_name pinbuf_net]
    puts [format "eco: %s at %.3f ns, buffer %s" $name $slew [get_full_name $buffer]]
    incr count
  }
  return $count
}

# Weak drivers on long routed nets get a strong buffer beside them. The
# repair's own buffering works on a Steiner tree of the pin locations, which
# runs straight across a macro, while the routed net goes round it. A
# drive-1 gate whose net runs round a cell bank is then left with several
# nanoseconds of slew, which neither repair_design nor setup repair mends
# (closure record, section 17).
# kca_weak_drivers reads the extracted parasitics before any repair step
# (for the reason given at kca_slow_macro_inputs) and returns the driver
# pins (name -> pin) whose output slew at slow is over slew_limit, or over
# stage_limit on the worst path of an endpoint whose setup slack is under
# slack_limit, output ports left out. kca_buffer_weak_drivers then lets each drive its net's
# loads through a sg13g2_buf_4 at its own output (sg13g2_buf_8 where its
# slew is over 2 ns), or sizes a sg13g2_buf_1 or _2 driver to sg13g2_buf_4.
# Strong buffers, clock nets, nets to ports and spare cells are left. It
# returns the number of drivers changed.
proc kca_weak_drivers {slew_limit stage_limit slack_limit} {
  set drivers [dict create]
  foreach pin [get_pins -hierarchical -filter "direction == output" *] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $slew_limit} {
      dict set drivers [get_full_name $pin] $pin
    }
  }
  set slow_stages 0
  foreach path_end [find_timing_paths -path_delay max -group_path_count 10000 \
                      -endpoint_path_count 1 -slack_max $slack_limit] {
    if {[$path_end is_output_delay] || ![$path_end is_check]} {
      continue
    }
    foreach pin [[$path_end path] pins] {
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > $stage_limit} {
        dict set drivers [get_full_name $pin] $pin
        incr slow_stages
      }
    }
  }
  utl::info FLW 979 [format "Weak drivers: %d pins, %d stages over %.2f ns on setup paths under %.2f ns." \
    [dict size $drivers] $slow_stages $stage_limit $slack_limit]
  return $drivers
}

proc kca_buffer_weak_drivers {drivers} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffered 0
  set sized 0
  dict for {name pin} $drivers {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]
        || [llength [$net getBTerms]] > 0 || [[$inst getMaster] isBlock]
        || [string match spare_* [$inst getName]]
        || [regexp {^sg13g2_(buf|inv)_(4|8|16)$} $master]
        || [string match sg13g2_tie* $master]} {
      continue
    }
    if {[regexp {^sg13g2_buf_[12]$} $master]} {
      replace_cell [get_cells -of_objects $pin] sg13g2_buf_4
      incr sized
      continue
    }
    set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
    if {[llength $loads] == 0} {
      continue
    }
    set type [expr {[get_property $pin slew_max] > 2.0 ? "sg13g2_buf_8" : "sg13g2_buf_4"}]
    lassign [$iterm getAvgXY] - x y
    insert_buffer -buffer_cell $type -load_pins $loads \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name weakbuf -net_name weakbuf_net
    incr buffered
  }
  utl::info FLW 978 [format "Weak drivers: %d buffered, %d buffers sized." $buffered $sized]
  return [expr {$buffered + $sized}]
}

# Every signal and clock net loses its detailed wires and keeps its global
# route, so that the router lays the whole design again on the guides.
# After a round that changes thousands of nets, routing only those stops
# with DRT-0206 (checkConnectivity) on nets round the corner of a cell bank,
# some of them untouched. Returns the number of nets.
proc kca_destroy_all_wires {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}

# global_connect skips dont_touch instances (ODB-0383), such as the own
# trunk's inverters, so their marks are lifted while it runs. Returns the
# number of instances whose marks were lifted.
proc kca_global_connect {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend held $inst
    }
  }
  global_connect
  foreach inst $held {
    $inst setDoNotTouch 1
  }
  return [llength $held]
}

# Nets on the own trunk's non-default rule. The round's router, given
# their routed wires, rerouted parts of them next to the changed nets and
# left 50 of them in pieces without an error (run record of the revision,
# section 6); routed afresh with the changed nets they are laid as in the
# flow's detailed routing.
proc kca_trunk_net_names {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
      lappend names [$net getName]
    }
  }
  return $names
}

# ---------------------------------------------------------------------------
# Collinear segments joined
# ---------------------------------------------------------------------------

# The detailed router writes each wire segment as a path of its own, and
# the extraction joins them where their ends meet. Where four or more
# segment ends of one layer meet at one point, a branch can come out of the
# extraction on its own, though the metal is joined (LVS clean, yet partly
# annotated in the sign-off's parasitics check; run record of the revision,
# section 6). Such a net is written again with each straight run of
# collinear segments as one path.
# The shapes stay the same; the extraction counts the overlap at the joined
# ends once instead of twice.

# A net's wire as a list of paths {layer type items}; an item is
# {P x y}, {B via}, {V techvia} or {R dx1 dy1 dx2 dy2}. Returns an empty
# list for a wire with any other part (junctions, rules, virtual wires),
# which is left as it is.
proc kca_wire_paths {net} {
  set wire [$net getWire]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set paths {}
  set path {}
  set known 1
  while {$known} {
    set op [$decoder next]
    switch $op {
      0 {
        if {$path ne {}} {
          lappend paths $path
        }
        set path [list [[$decoder getLayer] getName] [$decoder getWireType] {}]
      }
      4 {
        lset path 2 [linsert [lindex $path 2] end [list P {*}[$decoder getPoint]]]
      }
      6 {
        lset path 2 [linsert [lindex $path 2] end [list B [[$decoder getVia] getName]]]
      }
      7 {
        lset path 2 [linsert [lindex $path 2] end [list V [[$decoder getTechVia] getName]]]
      }
      8 {
        # The decoder's getRect takes references that Tcl can't pass; a
        # rectangle's four offsets are the data at its junction id.
        set id [$decoder getJunctionId]
        set rect [list R]
        foreach k {0 1 2 3} {
          lappend rect [$wire getData [expr {$id + $k}]]
        }
        lset path 2 [linsert [lindex $path 2] end $rect]
      }
      12 {
        break
      }
      default {
        set known 0
      }
    }
  }
  rename $decoder ""
  if {!$known} {
    return {}
  }
  if {$path ne {}} {
    lappend paths $path
  }
  return $paths
}

proc kca_is_segment {path} {
  set items [lindex $path 2]
  return [expr {[llength $items] == 2 && [lindex $items 0 0] eq "P" \
    && [lindex $items 1 0] eq "P"}]
}

# The highest count of same-layer segment ends at one point
proc kca_segment_ends {paths} {
  set ends [dict create]
  foreach path $paths {
    if {[kca_is_segment $path]} {
      foreach item [lindex $path 2] {
        dict incr ends [list [lindex $path 0] {*}[lrange $item 1 2]]
      }
    }
  }
  set most 0
  foreach count [dict values $ends] {
    set most [expr {max($most, $count)}]
  }
  return $most
}

# Returns {joined paths}: segments of one layer and type that continue
# each other in a straight line become one.
proc kca_join_collinear {paths} {
  set segments {}
  set others {}
  foreach path $paths {
    if {![kca_is_segment $path]} {
      lappend others $path
      continue
    }
    lassign $path layer type items
    lassign [lindex $items 0] - ax ay
    lassign [lindex $items 1] - bx by
    if {$ax > $bx || ($ax == $bx && $ay > $by)} {
      lassign [list $bx $by $ax $ay] ax ay bx by
    }
    lappend segments [list $layer $type $ax $ay $bx $by]
  }
  set joined 0
  set changed 1
  while {$changed} {
    set changed 0
    set count [llength $segments]
    for {set i 0} {$i < $count && !$changed} {incr i} {
      lassign [lindex $segments $i] li ti ax ay bx by
      for {set j 0} {$j < $count && !$changed} {incr j} {
        lassign [lindex $segments $j] lj tj cx cy dx dy
        if {$i == $j || $li ne $lj || $ti ne $tj || $bx != $cx || $by != $cy} {
          continue
        }
        # Ends are ordered, so d lies beyond b: the joined run covers both.
        if {($ax == $bx && $cx == $dx) || ($ay == $by && $cy == $dy)} {
          set segments [lreplace $segments $i $i [list $li $ti $ax $ay $dx $dy]]
          set segments [lreplace $segments $j $j]
          incr joined
          set changed 1
        }
      }
    }
  }
  set result {}
  foreach segment $segments {
    lassign $segment layer type ax ay bx by
    lappend result [list $layer $type [list [list P $ax $ay] [list P $bx $by]]]
  }
  return [list $joined [concat $result $others]]
}

proc kca_write_paths {net paths} {
  set tech [ord::get_db_tech]
  set block [ord::get_db_block]
  set encoder [odb::dbWireEncoder]
  $encoder begin [$net getWire]
  foreach path $paths {
    lassign $path layer type items
    $encoder newPath [$tech findLayer $layer] $type
    foreach item $items {
      switch [lindex $item 0] {
        P { $encoder addPoint [lindex $item 1] [lindex $item 2] }
        B { $encoder addVia [$block findVia [lindex $item 1]] }
        V { $encoder addTechVia [$tech findVia [lindex $item 1]] }
        R { $encoder addRect {*}[lrange $item 1 4] }
      }
    }
  }
  $encoder end
  rename $encoder ""
}

# Joins the segments of every routed net with four or more segment ends at
# one point, and of the nets named. Returns the number of nets written.
proc kca_join_junctions {names} {
  set nets 0
  set pairs 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set named [expr {[$net getName] in $names}]
    set paths [kca_wire_paths $net]
    if {$paths eq {}} {
      if {$named} {
        utl::warn FLW 952 "[$net getName]: wire not of plain paths, left as routed."
      }
      continue
    }
    if {!$named && [kca_segment_ends $paths] < 4} {
      continue
    }
    lassign [kca_join_collinear $paths] joined paths
    if {$joined > 0} {
      kca_write_paths $net $paths
      incr nets
      incr pairs $joined
    }
  }
  utl::info FLW 950 "Collinear segments joined: $pairs joins on $nets nets."
  return $nets
}

# Detailed routing of the changed nets, antenna repair with the spare tie
# nets opened to diodes, fill and supplies; the database and its SDC are
# written as the flow's 6_1_fill. The nets named have their collinear
# segments joined along with those found by kca_join_junctions.
proc kca_route_fill_write {rounds {joined_names {}}} {
  set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/eco_maze.log -droute_end_iter 64 -verbose 1]
  kca_detailed_route $route_args
  kca_spare_marks 0
  set antenna_rounds 0
  while {[check_antennas] && $antenna_rounds < $rounds} {
    repair_antennas
    kca_detailed_route $route_args
    incr antenna_rounds
  }
  check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
  if {![design_is_routed -verbose]} {
    utl::error FLW 974 "Nets left unrouted after the ECO's detailed routing."
  }
  kca_spare_marks 1
  kca_join_junctions $joined_names
  filler_placement $::env(FILL_CELLS)
  kca_global_connect
  check_placement -verbose
  write_db  $::env(RESULTS_DIR)/6_1_fill.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
}

# Detailed routing of an ECO can stop with DRT-0206 (checkConnectivity: a
# pin not visited) on nets that the ECO did not touch. The router names
# them in the log; their wires are destroyed too and the routing runs
# again, up to three times.
proc kca_detailed_route {route_args} {
  set stem [expr {[info exists ::env(RUN_LOG_NAME_STEM)] ? $::env(RUN_LOG_NAME_STEM) : "6_0_eco"}]
  set log [file join $::env(LOG_DIR) "$stem.log"]
  for {set attempt 1} {1} {incr attempt} {
    set offset [expr {[file exists $log] ? [file size $log] : 0}]
    if {![catch {detailed_route {*}$route_args} message]} {
      return
    }
    if {![string match *DRT-0206* $message] || $attempt >= 3 || ![file exists $log]} {
      error $message
    }
    set handle [open $log]
    seek $handle $offset
    set text [read $handle]
    close $handle
    set names {}
    foreach pattern {{checkConnectivity break, net (\S+)} {Error: (\S+) \d+ pin not visited}} {
      foreach {match name} [regexp -all -inline -line $pattern $text] {
        lappend names $name
      }
    }
    set broken 0
    foreach name [lsort -unique $names] {
      set net [[ord::get_db_block] findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr broken
      }
    }
    if {$broken == 0} {
      error "$message (no routed net named in $log)"
    }
    utl::warn FLW 966 "Detailed routing stopped (DRT-0206); $broken named nets lose their wires, attempt [expr {$attempt + 1}]."
  }
}

proc kca_eco_report {label} {
  puts "eco: $label"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# A Verilog netlist with an instance and a net of one name does not read
# in Yosys, so split clock nets named like their buffers (clksplit_*) are
# renamed. Only names change, no wire or pin.
proc kca_rename_split_nets {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[string match clksplit_* $name] && [$block findInst $name] ne "NULL"} {
      $net rename "${name}_net"
      incr renamed
    }
  }
  utl::info FLW 965 "Renamed $renamed split clock nets apart from their buffers."
}
