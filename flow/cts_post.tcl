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
# Clock fanout limit
# ---------------------------------------------------------------------------

# The tree builder left the root of u_linker2's window gate driving its 16
# branch buffers in run 16 against the Liberty limit of 8. Any clock net over
# the limit gets its loads split by x among new buffers of the driver's own
# kind, each at the centre of its loads.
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
    # an instance and a net of one name does not read (Yosys, run 17).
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
# Clock leaves over the slew target
# ---------------------------------------------------------------------------

# With the own trunk the leaves are sg13g2_buf_8. A leaf whose sink sees
# more than KCA_LEAF_SLEW in the placement estimate gets the tap buffer's
# drive, because the tree builder leaves a few leaf nets hundreds of
# microns long for one far register.
if {[info exists ::env(KCA_CLOCK_TRUNK)] && $::env(KCA_CLOCK_TRUNK) == 1} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set clock_pins [all_registers -clock_pins]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend clock_pins {*}[get_pins -quiet "[$inst getName]/A_CLK [$inst getName]/B_CLK"]
    }
  }
  set slow_leaves [dict create]
  foreach pin $clock_pins {
    if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) <= $::env(KCA_LEAF_SLEW)} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
      set leaf [$driver instance]
      if {[get_property $leaf ref_name] eq $::env(KCA_LEAF_BUFFER)} {
        dict set slow_leaves [get_full_name $leaf] $leaf
      }
    }
  }
  dict for {name leaf} $slow_leaves {
    replace_cell $leaf [lindex [get_lib_cells */$::env(KCA_TAP_BUFFER)] 0]
  }
  utl::info FLW 997 "[dict size $slow_leaves] clock leaves resized to $::env(KCA_TAP_BUFFER) for slew."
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

# Legalizing the hold buffers moves cells round them: in run 14 by up to
# 169 um, which took setup from 0.000 at the end of the repair to -2.41 ns
# (u_builder2's window start, a chain of drive-1 gates pulled apart). One
# setup pass on the legal placement, then legalization of what it changed:
# on the same placement (run 15) the pass reached +0.006 ns and the design
# read -0.613 ns after legalization.
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -verbose
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_tns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
