# ===========================================================================
# clock_trunk.tcl -- balanced clk trunk with taps for the tree builder
# ===========================================================================

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]

set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

set ::kca_trunk_master  [[ord::get_db] findMaster $::env(KCA_TRUNK_BUFFER)]
set ::kca_trunk_spacing $::env(KCA_TRUNK_SPACING)
set columns             $::env(KCA_TRUNK_COLUMNS)
set rows                2
set ::kca_trunk_buffers {}
set ::kca_trunk_nets    {}

# The SRAM clock pins stay on clk and are clustered with the registers.
set ::kca_sram_clock_pins {}

if {$::kca_trunk_master eq "NULL"} {
  utl::error FLW 992 "Trunk buffer $::env(KCA_TRUNK_BUFFER) not found."
}
set ::kca_tap_master [[ord::get_db] findMaster $::env(KCA_TAP_BUFFER)]
if {$::kca_tap_master eq "NULL" || [string match *inv* $::env(KCA_TAP_BUFFER)]} {
  utl::error FLW 993 "Tap buffer $::env(KCA_TAP_BUFFER) not found or inverting."
}
foreach master [list $::kca_trunk_master $::kca_tap_master] {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      set ::kca_trunk_pin([$master getName],[$mterm getIoType]) [$mterm getName]
    }
  }
}
if {$columns < 2 || ($columns & ($columns - 1)) != 0} {
  utl::error FLW 994 "KCA_TRUNK_COLUMNS must be a power of two, not $columns."
}
if {![info exists ::env(CTS_ARGS)] || $::env(CTS_ARGS) eq ""} {
  utl::error FLW 995 "The trunk needs CTS_ARGS, so that the tree builder keeps to the tap nets."
}

# ---------------------------------------------------------------------------
# Keep-outs
# ---------------------------------------------------------------------------

# Trunk buffers are kept 5 um clear of every macro and inside the core.
set ::kca_trunk_keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::kca_trunk_keepouts [list \
      [expr {[$box xMin] / double($dbu) - 5}] [expr {[$box yMin] / double($dbu) - 5}] \
      [expr {[$box xMax] / double($dbu) + 5}] [expr {[$box yMax] / double($dbu) + 5}]]
  }
}
set ::kca_trunk_core [list [expr {$core_x0 + 5}] [expr {$core_y0 + 5}] \
                          [expr {$core_x1 - 5}] [expr {$core_y1 - 5}]]

proc kca_trunk_clear {x y} {
  lassign $::kca_trunk_core cx0 cy0 cx1 cy1
  set x [expr {min(max($x, $cx0), $cx1)}]
  set y [expr {min(max($y, $cy0), $cy1)}]
  foreach box $::kca_trunk_keepouts {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set below [expr {$y0 > $cy0 ? $y - $y0 : 1e9}]
      set above [expr {$y1 < $cy1 ? $y1 - $y : 1e9}]
      set y [expr {$below <= $above ? $y0 : $y1}]
    }
  }
  return [list $x $y]
}

# ---------------------------------------------------------------------------
# Trunk construction
# ---------------------------------------------------------------------------

# One trunk cell and the net it drives, named after its place in the tree
proc kca_trunk_buffer {input x y name {master ""}} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  if {$master eq ""} {
    set master $::kca_trunk_master
  }
  lassign [kca_trunk_clear $x $y] x y
  set inst [odb::dbInst_create $block $master "clktrunk_$name"]
  set net  [odb::dbNet_create $block "clktrunk_${name}_net"]
  $net setSigType CLOCK
  $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm $::kca_trunk_pin([$master getName],INPUT)] connect $input
  [$inst findITerm $::kca_trunk_pin([$master getName],OUTPUT)] connect $net
  lappend ::kca_trunk_buffers $inst
  lappend ::kca_trunk_nets $net
  return $net
}

# Repeaters share a run (a list of corner points) evenly, at most the
# spacing apart. A run that leaves a branching buffer starts with half a
# span, since that buffer drives two runs.
proc kca_trunk_run {input points branching name} {
  set legs {}
  set length 0.0
  foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
    set leg [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    lappend legs [list $x0 $y0 $x1 $y1 $length $leg]
    set length [expr {$length + $leg}]
  }
  set spacing $::kca_trunk_spacing
  if {$branching} {
    set count [expr {$length <= $spacing / 2.0 ? 0 : int(ceil(($length - $spacing / 2.0) / $spacing))}]
    set span  [expr {$length / ($count + 0.5)}]
    set first [expr {$span / 2.0}]
  } else {
    set count [expr {max(0, int(ceil($length / $spacing)) - 1)}]
    set span  [expr {$length / ($count + 1.0)}]
    set first $span
  }
  for {set step 0} {$step < $count} {incr step} {
    set at [expr {$first + $step * $span}]
    foreach leg $legs {
      lassign $leg x0 y0 x1 y1 start size
      if {$at <= $start + $size} {
        set f [expr {($at - $start) / $size}]
        break
      }
    }
    set input [kca_trunk_buffer $input [expr {$x0 + $f * ($x1 - $x0)}] \
                 [expr {$y0 + $f * ($y1 - $y0)}] "${name}_r$step"]
  }
  return $input
}

# Binary tree in x: level k splits each column group in two at a quarter of
# its width either side of its centre.
proc kca_trunk_node {input x y width depth name} {
  set net [kca_trunk_buffer $input $x $y $name]
  if {$depth == 0} {
    return [list [list $name $net $x $y]]
  }
  set offset [expr {$width / 4.0}]
  set taps {}
  foreach side {w e} sign {-1 1} {
    set child_x [expr {$x + $sign * $offset}]
    set branch [kca_trunk_run $net [list $x $y $child_x $y] 1 "$name$side"]
    lappend taps {*}[kca_trunk_node $branch $child_x $y [expr {$width / 2.0}] [expr {$depth - 1}] "$name$side"]
  }
  return $taps
}

# Every path from the port to a tap has the same number of stages. With
# inverters that number must be even, so the entry is doubled when the
# count comes out odd. The flow clones each clock inverter once for every
# load (repair_clock_inverters), so trunk inverters are marked don't-touch
# and the taps, which drive registers, are always buffers.
proc kca_trunk_inversions {net} {
  set inversions 0
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return $inversions
    }
    set master [[$driver getMaster] getName]
    if {[string match *inv* $master]} {
      incr inversions
    }
    set net [[$driver findITerm $::kca_trunk_pin($master,INPUT)] getNet]
  }
}

set root_net [[$block findBTerm clk] getNet]
if {$root_net eq "NULL"} {
  utl::error FLW 996 "Port clk has no net."
}
set port_box [[$block findBTerm clk] getBBox]
set port_y   [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]

set sinks {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks $iterm
  }
}

# Entry from the port down to the middle row and along it to the centre
set trunk_y  [expr {($core_y0 + $core_y1) / 2.0}]
set centre_x [expr {($core_x0 + $core_x1) / 2.0}]
set entry    [kca_trunk_buffer $root_net [expr {$core_x0 + 5}] $port_y entry]
set entry    [kca_trunk_run $entry [list [expr {$core_x0 + 5}] $port_y [expr {$core_x0 + 5}] $trunk_y \
                $centre_x $trunk_y] 0 entry]

set depth 0
while {(1 << $depth) < $columns} {
  incr depth
}
set columns_out [kca_trunk_node $entry $centre_x $trunk_y [expr {$core_x1 - $core_x0}] $depth c]

# Each column splits north and south to taps at a quarter of the core's height.
set height [expr {$core_y1 - $core_y0}]
set taps {}
foreach column $columns_out {
  lassign $column name net x y
  foreach side {s n} sign {-1 1} {
    set tap_y [expr {$y + $sign * $height / 4.0}]
    set branch [kca_trunk_run $net [list $x $y $x $tap_y] 1 "$name$side"]
    lappend taps [list [kca_trunk_buffer $branch $x $tap_y "$name${side}_tap" $::kca_tap_master] $x $tap_y]
  }
}

if {[kca_trunk_inversions [lindex $taps 0 0]] % 2 == 1} {
  set entry_inst [[$block findInst clktrunk_entry] findITerm $::kca_trunk_pin([$::kca_trunk_master getName],INPUT)]
  $entry_inst disconnect
  set pair [kca_trunk_buffer $root_net [expr {$core_x0 + 5}] $port_y entry_pair]
  $entry_inst connect $pair
}

# ---------------------------------------------------------------------------
# Clock gates at their sinks
# ---------------------------------------------------------------------------

# With KCA_GATE_AT_SINKS each clock gate moves to the centre of its own
# sinks before it gets its buffer, because the tree builder roots a gated
# tree there and the gate would otherwise drive a few hundred microns of
# wire to that root at every gated level. With KCA_INNER_GATES at "outer",
# a gate under another gate is placed near that outer gate instead, so
# that the outer tree reaches them in a few short clusters, and its own
# buffer drives the wire to its registers. Legalization after the repair
# settles the moved gates.
proc kca_sink_centre {net} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

if {[info exists ::env(KCA_GATE_AT_SINKS)] && $::env(KCA_GATE_AT_SINKS) == 1} {
  set inner_at_outer [expr {[info exists ::env(KCA_INNER_GATES)] && $::env(KCA_INNER_GATES) eq "outer"}]
  set inner {}
  set outer {}
  foreach inst [$block getInsts] {
    if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
      continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    set parent ""
    if {$clock_net ne "NULL"} {
      foreach iterm [$clock_net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_*lgcp_* [[[$iterm getInst] getMaster] getName]]} {
          set parent [$iterm getInst]
        }
      }
    }
    if {$parent ne ""} {
      lappend inner [list $inst $parent]
    } else {
      lappend outer [list $inst ""]
    }
  }
  set order [expr {$inner_at_outer ? [concat $outer $inner] : [concat $inner $outer]}]
  set moved 0
  foreach entry $order {
    lassign $entry inst parent
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL" || [$inst getPlacementStatus] in {FIRM LOCKED}} {
      continue
    }
    set centre [kca_sink_centre $net]
    if {$centre eq ""} {
      continue
    }
    # The tree builder drops sinks that share one point, so an inner gate
    # goes a third of the way from its outer gate to its own sinks.
    if {$inner_at_outer && $parent ne ""} {
      lassign [$parent getLocation] outer_x outer_y
      set centre [list [expr {$outer_x + ([lindex $centre 0] - $outer_x) / 3.0}] \
                       [expr {$outer_y + ([lindex $centre 1] - $outer_y) / 3.0}]]
    }
    lassign [kca_trunk_clear [expr {[lindex $centre 0] / double($dbu)}] [expr {[lindex $centre 1] / double($dbu)}]] x y
    $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
    $inst setPlacementStatus PLACED
    incr moved
  }
  puts "clock_trunk: [llength $inner] gates under a gate, $moved gates moved"
}

# ---------------------------------------------------------------------------
# Sinks to taps
# ---------------------------------------------------------------------------

# Every clk sink (register, clock gate, SRAM clock pin) moves to the tap of
# its column and half.
set column_w [expr {($core_x1 - $core_x0) / double($columns)}]
set tap_loads [dict create]
foreach iterm $sinks {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set location [[$iterm getInst] getLocation]
    set x [lindex $location 0]
    set y [lindex $location 1]
  }
  set x [expr {$x / double($dbu)}]
  set y [expr {$y / double($dbu)}]
  set column [expr {min($columns - 1, max(0, int(($x - $core_x0) / $column_w)))}]
  set row    [expr {$y >= $trunk_y ? 1 : 0}]
  set tap    [lindex $taps [expr {$column * $rows + $row}]]
  set net    [lindex $tap 0]
  $iterm disconnect
  $iterm connect $net
  dict incr tap_loads [$net getName]
}

# A tap without sinks is removed with its buffer.
set tap_nets {}
foreach tap $taps {
  set net [lindex $tap 0]
  if {![dict exists $tap_loads [$net getName]]} {
    set driver [[lindex [$net getITerms] 0] getInst]
    set ::kca_trunk_buffers [lsearch -all -inline -not -exact $::kca_trunk_buffers $driver]
    set ::kca_trunk_nets [lsearch -all -inline -not -exact $::kca_trunk_nets $net]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    continue
  }
  lappend tap_nets [$net getName]
}

# ---------------------------------------------------------------------------
# Non-default rule on the trunk
# ---------------------------------------------------------------------------

# Double width halves the trunk's resistance, and double spacing offsets
# the wider wire's capacitance. The tap nets keep the rule too, since each
# runs from its tap buffer to the tree builder's first buffer, which can
# be a few hundred microns away.
create_ndr -name clock_trunk -spacing {*2} -width {*2}
foreach net $::kca_trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# ---------------------------------------------------------------------------
# Nets for the tree builder
# ---------------------------------------------------------------------------

# The clock gates (drive 1) would drive the tree builder's first buffer,
# which it places at the centre of the gated registers, hundreds of microns
# away. Each gate gets its own buffer on its site, and the tree builder
# grows the buffer's net instead. The buffers are FIRM while the tree is
# built, because the tree builder moves a net's driver to the root of its
# tree (cts_post.tcl makes them PLACED again).
set gate_master [[ord::get_db] findMaster $::env(KCA_GATE_BUFFER)]
set gated_nets {}
set ::kca_gate_buffers {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set buffer [odb::dbInst_create $block $gate_master "clkgate_[$inst getId]"]
  set branch [odb::dbNet_create $block "clkgate_[$inst getId]_net"]
  $branch setSigType CLOCK
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $branch
    }
  }
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus FIRM
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch
  lappend gated_nets [$branch getName]
  lappend ::kca_gate_buffers [$buffer getName]
}

# Trunk and gate buffers made here join the supplies, which the grid's
# connection rules gave only to the cells that existed then. The trunk's
# inverters are marked dont_touch only after that, since global_connect
# skips dont_touch instances (ODB-0383), which left their supply pins on
# no net (run record of the revision, section 6).
global_connect
foreach inst $::kca_trunk_buffers {
  if {[string match *inv* [[$inst getMaster] getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}

# The tree builder gets the tap nets, the gate buffers' nets and pclk by
# name. Without the list it would buffer the trunk again.
set pclk_net [[$block findBTerm pclk] getNet]
set tree_nets [concat $tap_nets $gated_nets]
if {$pclk_net ne "NULL"} {
  lappend tree_nets [$pclk_net getName]
}
# The names go over as one braced word, because the tree builder splits
# them at spaces and would keep the braces of a Tcl list.
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[join $tree_nets " "]}"

puts [format "clock_trunk: %d buffers, %d taps with sinks, %d sinks of clk, %d gated nets, %.0f um between repeaters" \
  [llength $::kca_trunk_buffers] [llength $tap_nets] [llength $sinks] [llength $gated_nets] $::kca_trunk_spacing]
