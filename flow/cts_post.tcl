# ===========================================================================
# cts_post.tcl -- SRAM clock pins, constraints and repair after the tree
# ===========================================================================

set block [ord::get_db_block]

# Gate buffers of the own trunk (clock_trunk.tcl) move again.
if {[info exists ::kca_gate_buffers]} {
  foreach name $::kca_gate_buffers {
    [$block findInst $name] setPlacementStatus PLACED
  }
}

# ---------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ---------------------------------------------------------------------------

# Each SRAM clock pin joins the nearest leaf net of the tree that its old
# net grew into. A leaf net drives registers, not tree buffers, and is
# taken only below the fanout limit of 8.
proc kca_tree_leaves {root_name} {
  set block [ord::get_db_block]
  set leaves {}
  set pending [list [$block findNet $root_name]]
  set seen {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match sg13g2_buf_* [$master getName]] \
          || [string match sg13g2_inv_* [$master getName]]} {
        foreach out [[$iterm getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      } else {
        incr sinks
      }
    }
    if {$sinks > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc kca_net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

proc kca_driver_xy {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  return ""
}

set leaves_by_root [dict create]
set fanout_limit 8
foreach entry $::kca_sram_clock_pins {
  lassign $entry inst_name pin root_name
  if {![dict exists $leaves_by_root $root_name]} {
    dict set leaves_by_root $root_name [kca_tree_leaves $root_name]
  }
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin]
  lassign [$iterm getAvgXY] found pin_x pin_y

  set best ""
  set best_distance 1e12
  foreach net [dict get $leaves_by_root $root_name] {
    if {[kca_net_loads $net] >= $fanout_limit} {
      continue
    }
    set xy [kca_driver_xy $net]
    if {$xy eq ""} {
      continue
    }
    set distance [expr {abs([lindex $xy 0] - $pin_x) + abs([lindex $xy 1] - $pin_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts_post: no leaf net of $root_name below $fanout_limit loads for $inst_name/$pin"
  }
  $iterm connect $best
  puts [format "cts_post: %s/%s on %s, %.1f um from its driver" $inst_name $pin \
    [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# ---------------------------------------------------------------------------
# Clock pins left without a driver
# ---------------------------------------------------------------------------

# The tree builder drops sinks that share one point without a message, so
# every register, clock gate and SRAM clock pin must still be driven.
if {[info exists ::env(KCA_CLOCK_TRUNK)] && $::env(KCA_CLOCK_TRUNK) == 1} {
  set floating {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    foreach pin [expr {[$master isBlock] ? {A_CLK B_CLK} : {CLK}}] {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      set driven 0
      if {$net ne "NULL"} {
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            set driven 1
          }
        }
      }
      if {!$driven} {
        lappend floating "[$inst getName]/$pin"
      }
    }
  }
  if {[llength $floating] > 0} {
    utl::error FLW 989 "[llength $floating] clock pins without a driver after the tree, first [lrange $floating 0 2]."
  }
}

# ---------------------------------------------------------------------------
# Wide clock leaves
# ---------------------------------------------------------------------------

# A leaf net whose sinks span more than KCA_LEAF_SPAN, or lie on both sides
# of a macro, is cut at the widest gap between its sinks until every part
# is narrow enough. Each part gets a leaf of the same cell at its centre,
# fed from the old leaf's input net, so that no leaf wire runs round a
# macro and needs antenna diodes, which would count as loads.
proc kca_leaf_sinks {net} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      continue
    }
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_inv_* [$master getName]]} {
      return {}
    }
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $iterm [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    return {}
  }
  return [list $driver $sinks]
}

proc kca_leaf_box {sinks} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
               [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# A macro lies between two sinks when it overlaps their span in one axis
# and separates them in the other.
proc kca_leaf_blocked {sinks} {
  foreach box $::kca_trunk_keepouts {
    lassign $box mx0 my0 mx1 my1
    set below 0
    set above 0
    set left 0
    set right 0
    foreach sink $sinks {
      lassign $sink iterm x y
      if {$x > $mx0 && $x < $mx1} {
        if {$y <= $my0} { incr below }
        if {$y >= $my1} { incr above }
      }
      if {$y > $my0 && $y < $my1} {
        if {$x <= $mx0} { incr left }
        if {$x >= $mx1} { incr right }
      }
    }
    if {($below && $above) || ($left && $right)} {
      return 1
    }
  }
  return 0
}

proc kca_leaf_parts {sinks span} {
  if {[llength $sinks] < 2} {
    return [list $sinks]
  }
  lassign [kca_leaf_box $sinks] x0 y0 x1 y1
  if {$x1 - $x0 + $y1 - $y0 <= $span && ![kca_leaf_blocked $sinks]} {
    return [list $sinks]
  }
  set axis [expr {$x1 - $x0 >= $y1 - $y0 ? 1 : 2}]
  set sorted [lsort -real -index $axis $sinks]
  set cut 1
  set gap -1.0
  for {set index 1} {$index < [llength $sorted]} {incr index} {
    set step [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
    if {$step > $gap} {
      set gap $step
      set cut $index
    }
  }
  return [concat [kca_leaf_parts [lrange $sorted 0 [expr {$cut - 1}]] $span] \
                 [kca_leaf_parts [lrange $sorted $cut end] $span]]
}

if {[info exists ::env(KCA_CLOCK_TRUNK)] && $::env(KCA_CLOCK_TRUNK) == 1
    && [info exists ::env(KCA_LEAF_SPAN)] && $::env(KCA_LEAF_SPAN) > 0} {
  set dbu [$block getDbUnitsPerMicron]
  set leaf_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      lappend leaf_nets $net
    }
  }
  set split_leaves 0
  set added_leaves 0
  foreach net $leaf_nets {
    set leaf [kca_leaf_sinks $net]
    if {$leaf eq "" || [llength [lindex $leaf 1]] < 2} {
      continue
    }
    lassign $leaf driver sinks
    set parts [kca_leaf_parts $sinks $::env(KCA_LEAF_SPAN)]
    if {[llength $parts] < 2} {
      continue
    }
    set old_leaf [$driver getInst]
    set master [$old_leaf getMaster]
    set input [[$old_leaf findITerm A] getNet]
    if {$input eq "NULL"} {
      continue
    }

    # Trunk taps and gate buffers stay where they are and keep the part
    # nearest to them. A tree builder's leaf moves to its part's centre.
    set fixed [expr {[string match clktrunk_* [$old_leaf getName]] || [string match clkgate_* [$old_leaf getName]]}]
    lassign [$old_leaf getLocation] driver_x driver_y
    set centres {}
    foreach part $parts {
      set sum_x 0.0
      set sum_y 0.0
      foreach sink $part {
        set sum_x [expr {$sum_x + [lindex $sink 1]}]
        set sum_y [expr {$sum_y + [lindex $sink 2]}]
      }
      lappend centres [list [expr {$sum_x / [llength $part]}] [expr {$sum_y / [llength $part]}]]
    }
    set kept 0
    if {$fixed} {
      set nearest 1e12
      for {set index 0} {$index < [llength $centres]} {incr index} {
        lassign [lindex $centres $index] x y
        set distance [expr {abs($x - $driver_x / double($dbu)) + abs($y - $driver_y / double($dbu))}]
        if {$distance < $nearest} {
          set nearest $distance
          set kept $index
        }
      }
    }

    for {set index 0} {$index < [llength $parts]} {incr index} {
      lassign [kca_trunk_clear {*}[lindex $centres $index]] x y
      if {$index == $kept && $fixed} {
        continue
      }
      if {$index == $kept} {
        set buffer $old_leaf
      } else {
        set name "clkleaf_${index}_[$net getName]"
        set buffer [odb::dbInst_create $block $master $name]
        set branch [odb::dbNet_create $block "${name}_net"]
        $branch setSigType CLOCK
        # A full input net would be split again below, one level more for
        # every sink under it, so the part then hangs below the old leaf.
        if {[kca_net_loads $input] < $fanout_limit} {
          [$buffer findITerm A] connect $input
        } else {
          [$buffer findITerm A] connect $net
        }
        [$buffer findITerm X] connect $branch
        foreach sink [lindex $parts $index] {
          [lindex $sink 0] disconnect
          [lindex $sink 0] connect $branch
        }
        incr added_leaves
      }
      $buffer setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
      $buffer setPlacementStatus PLACED
    }
    incr split_leaves
  }
  utl::info FLW 987 "$split_leaves clock leaves split, $added_leaves leaves added (span $::env(KCA_LEAF_SPAN) um)."
}

# ---------------------------------------------------------------------------
# Clock fanout limit
# ---------------------------------------------------------------------------

# The tree builder can leave a gated subtree's root driving more branch
# buffers than the Liberty limit of 8 (sign-off record, section 4). Any clock
# net over the limit gets its loads split by x among new buffers of the
# driver's own kind, each at the centre of its loads.
set kca_split_nets 0
foreach net [$block getNets] {
  set loads {}
  set driver ""
  set clock_pins 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
      if {[[$iterm getMTerm] getName] in {CLK A_CLK B_CLK}} {
        incr clock_pins
      }
    }
  }
  if {[llength $loads] <= $fanout_limit || $driver eq ""
      || ($clock_pins == 0 && [$net getSigType] ne "CLOCK")} {
    continue
  }
  set master [[$driver getInst] getMaster]
  if {![string match sg13g2_buf_* [$master getName]]} {
    set master [[ord::get_db] findMaster sg13g2_buf_16]
  }
  set keyed [lsort -real -index 0 [lmap iterm $loads {list [lindex [$iterm getAvgXY] 1] $iterm}]]
  set groups [expr {([llength $keyed] + $fanout_limit - 1) / $fanout_limit}]
  set size [expr {([llength $keyed] + $groups - 1) / $groups}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $keyed [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    # Buffer and branch net get names of their own: a Verilog netlist with
    # an instance and a net of one name does not read in Yosys (closure
    # record, section 6).
    set name "clksplit_${group}_[$net getName]"
    set buffer [odb::dbInst_create $block $master $name]
    set branch [odb::dbNet_create $block "${name}_net"]
    $branch setSigType CLOCK
    set sum_x 0.0
    set sum_y 0.0
    foreach item $members {
      set iterm [lindex $item 1]
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      $iterm disconnect
      $iterm connect $branch
    }
    $buffer setLocation [expr {int($sum_x / [llength $members])}] [expr {int($sum_y / [llength $members])}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
  }
  puts "cts_post: [$net getName] split, [llength $loads] loads on $groups buffers"
  incr kca_split_nets
}
global_connect
utl::info FLW 972 "$kca_split_nets clock nets split to the fanout limit."

# ---------------------------------------------------------------------------
# Port registers near the mean arrival
# ---------------------------------------------------------------------------

# Sign-off holds the registers on port paths within 0.5 ns of the mean clock
# arrival of all registers, at every corner. The own trunk does not balance
# its branches against each other, and most registers sit behind a clock
# gate, whose cell and buffers come on top of the trunk, so the ungated
# leaves (the reset synchronizers among them) arrive about 1 ns before the
# mean. Port registers of clk that arrive more than KCA_PORT_SPREAD before
# the mean get a chain of delay stages on their own clock pins, grown one
# stage at a time until they arrive within a third of it, so that each stays
# in its own gate's domain. Registers of one leaf share a chain. Scan and
# test ports are left out here; the ECO round balances the scan chains'
# first and last registers, and any late port register, on the extraction
# (kca_eco_port_registers in eco_common.tcl).
proc kca_is_gate_inst {inst} {
  string match *lgcp* [[$inst getMaster] getName]
}

proc kca_pin_arrival {iterm} {
  set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  if {[llength $pin] != 1} {
    return ""
  }
  return [get_property $pin arrival_max_rise]
}

# The database instances of the registers on paths from or to the ports
# that are not skipped, clocked by the clock named.
proc kca_port_registers {clock_name skip_ports} {
  set ins {}
  foreach port [all_inputs] {
    set skip 0
    foreach pattern $skip_ports {
      if {[string match $pattern [get_name $port]]} { set skip 1 }
    }
    if {!$skip} { lappend ins $port }
  }
  set outs {}
  foreach port [all_outputs] {
    set skip 0
    foreach pattern $skip_ports {
      if {[string match $pattern [get_name $port]]} { set skip 1 }
    }
    if {!$skip} { lappend outs $port }
  }
  # Each search frees the paths of the one before, so the pins are taken
  # before the next search.
  set pins {}
  foreach path [find_timing_paths -from $ins -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend pins [get_property $path endpoint]
  }
  foreach path [find_timing_paths -to $outs -group_path_count 100000 -endpoint_path_count 1000] {
    lappend pins [get_property $path startpoint]
  }
  set found [dict create]
  foreach pin $pins {
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[string match *lgcp* [get_property $cell ref_name]]} {
      continue
    }
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {[llength $clock_pin] != 1} {
      continue
    }
    if {[lsearch -exact [lmap clock [get_property $clock_pin clocks] {get_name $clock}] $clock_name] >= 0} {
      dict set found [sta::sta_to_db_inst $cell] 1
    }
  }
  return [dict keys $found]
}

if {[info exists ::env(KCA_CLOCK_TRUNK)] && $::env(KCA_CLOCK_TRUNK) == 1
    && [info exists ::env(KCA_PORT_SPREAD)] && $::env(KCA_PORT_SPREAD) > 0} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set spread $::env(KCA_PORT_SPREAD)
  set dbu [$block getDbUnitsPerMicron]

  # Mean late arrival of the registers of clk at the slow corner, clock
  # gates left out as sign-off does.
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
    utl::error FLW 942 "No register of clk found for the port-register balance."
  }
  set mean [expr {$sum / $count}]

  # Early port registers, grouped by leaf net.
  set groups [dict create]
  set late {}
  foreach inst [kca_port_registers clk {clk pclk scan_en test_mode scan_in* scan_out*}] {
    set name [$inst getName]
    set iterm [$inst findITerm CLK]
    set arrival [kca_pin_arrival $iterm]
    if {$arrival eq ""} {
      continue
    }
    if {$arrival > $mean + $spread} {
      lappend late $name
    } elseif {$arrival < $mean - $spread} {
      dict lappend groups [[$iterm getNet] getName] $iterm
    }
  }

  # One chain for each group: a new net under the old leaf carries the
  # group's clock pins, and each pass puts one more stage in front of them.
  set chains [dict create]
  dict for {leaf iterms} $groups {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $iterms]}]
    set y [expr {$sum_y / [llength $iterms]}]
    set tail [odb::dbNet_create $block "clkport_[dict size $chains]_net"]
    $tail setSigType CLOCK
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $tail
    }
    # The chain's head is its last stage: a buffer that drives the pins.
    set head [odb::dbInst_create $block [[ord::get_db] findMaster $::env(KCA_PORT_BUFFER)] "clkport_[dict size $chains]_0"]
    [$head findITerm A] connect [$block findNet $leaf]
    [$head findITerm X] connect $tail
    $head setLocation $x $y
    $head setPlacementStatus PLACED
    dict set chains [dict size $chains] [list $head $iterms $x $y 1]
  }
  set stages 0
  for {set pass 0} {$pass < 12 && [dict size $chains] > 0} {incr pass} {
    estimate_parasitics -placement
    set open [dict create]
    dict for {index chain} $chains {
      lassign $chain head iterms x y count
      set worst 1e9
      foreach iterm $iterms {
        set worst [expr {min($worst, [kca_pin_arrival $iterm])}]
      }
      set short [expr {$mean - $worst}]
      if {$short <= $spread / 3} {
        continue
      }
      # A delay cell while more than its delay is missing, else a buffer.
      set master [expr {$short > $::env(KCA_PORT_DELAY_NS) ? $::env(KCA_PORT_DELAY_CELL) : $::env(KCA_PORT_BUFFER)}]
      set stage [odb::dbInst_create $block [[ord::get_db] findMaster $master] "clkport_${index}_$count"]
      set input [[$head findITerm A] getNet]
      set link [odb::dbNet_create $block "clkport_${index}_${count}_net"]
      $link setSigType CLOCK
      [$head findITerm A] disconnect
      [$stage findITerm A] connect $input
      [$stage findITerm X] connect $link
      [$head findITerm A] connect $link
      $stage setLocation $x $y
      $stage setPlacementStatus PLACED
      incr stages
      dict set open $index [list $stage $iterms $x $y [expr {$count + 1}]]
    }
    set chains $open
  }
  global_connect
  utl::info FLW 943 [format "Port registers: mean arrival %.3f ns (slow, late), %d early groups given %d delay stages, %d still short, %d late: %s" \
    $mean [dict size $groups] $stages [dict size $chains] [llength $late] [lrange $late 0 4]]
  foreach {index chain} $chains {
    puts "cts_post: chain $index still short after 12 passes"
  }
}

# ---------------------------------------------------------------------------
# Clock leaves over the slew target
# ---------------------------------------------------------------------------

# With the own trunk the tree builder's cells are sg13g2_buf_8. A cell
# that drives any clock pin over KCA_LEAF_SLEW in the placement estimate
# gets the tap buffer's drive, because the tree builder leaves a few nets
# hundreds of microns long for one far register. A second pass takes the
# parents of the cells that the first one resized.
if {[info exists ::env(KCA_CLOCK_TRUNK)] && $::env(KCA_CLOCK_TRUNK) == 1} {
  set_propagated_clock [all_clocks]
  set tree_cells [list $::env(KCA_LEAF_BUFFER) $::env(KCA_ROOT_BUFFER) {*}$::env(KCA_TREE_BUFFERS)]
  set tap_cell [lindex [get_lib_cells */$::env(KCA_TAP_BUFFER)] 0]
  set resized 0
  for {set pass 0} {$pass < 2} {incr pass} {
    estimate_parasitics -placement
    set slow_cells [dict create]
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} {
        continue
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || [[$driver getMaster] getName] ni $tree_cells
          || [string match clktrunk_* [$driver getName]] || [string match clkgate_* [$driver getName]]} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {[llength $pin] == 1 && max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > $::env(KCA_LEAF_SLEW)} {
          dict set slow_cells [$driver getName] 1
          break
        }
      }
    }
    dict for {name flag} $slow_cells {
      set cell [get_cells -quiet $name]
      if {[llength $cell] != 1} {
        utl::error FLW 988 "Clock cell $name not found in the timer."
      }
      replace_cell $cell $tap_cell
    }
    incr resized [dict size $slow_cells]
  }
  utl::info FLW 997 "$resized clock tree cells resized to $::env(KCA_TAP_BUFFER) for slew."
}

# ---------------------------------------------------------------------------
# Constraints against the built tree
# ---------------------------------------------------------------------------

# The port budgets count from the mean register arrival, which the SDC
# reads off the tree once it exists.
set ::clock_tree_built 1
source $::env(KCA_FLOW_SDC)
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Setup and hold repair at both corners
# ---------------------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_tns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ---------------------------------------------------------------------------
# Setup again on the legal placement
# ---------------------------------------------------------------------------

# Legalizing the hold buffers moves cells round them far enough to pull a
# chain of drive-1 gates apart and lose most of the setup that the repair
# reached. One setup pass runs on the legal placement, then legalization of
# what it changed. The pass meets setup, and its own legalization loses a
# part of it again (parasitics record, section 3).
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -verbose
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_tns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
