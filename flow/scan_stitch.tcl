# ===========================================================================
# scan_stitch.tcl -- eight chains stitched by location
# ===========================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set core_chains 7
set column_width [expr {20 * $dbu}]

# ---------------------------------------------------------------------------
# Clock domain of a net
# ---------------------------------------------------------------------------

# Walk back through clock gates, buffers and inverters to a clock port.
proc clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {gcp} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {_(buf|inv)_} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# ---------------------------------------------------------------------------
# Scan flops by domain
# ---------------------------------------------------------------------------

set domain_of_net [dict create]
set flops [dict create clk {} pclk {}]
set domain_of_flop [dict create]

foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_sdf} [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {![dict exists $domain_of_net $clock_net]} {
    dict set domain_of_net $clock_net [clock_port $clock_net]
  }
  set domain [dict get $domain_of_net $clock_net]
  if {![dict exists $flops $domain]} {
    utl::error FLW 931 "Scan flop [$inst getName] is clocked from '$domain', not clk or pclk."
  }
  dict lappend flops $domain $inst
  dict set domain_of_flop $inst $domain
}

# ---------------------------------------------------------------------------
# Synchronizer first stages
# ---------------------------------------------------------------------------

# A flop whose D comes straight from a flop of the other clock, or from a tie
# cell as in a reset synchronizer, is a first stage. No chain may end on one,
# because scan_out would then load a metastable node.
proc first_stage {inst domain_of_flop} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    if {[regexp {_tie(hi|lo)$} [[$driver getMaster] getName]]} {
      return 1
    }
    if {[dict exists $domain_of_flop $driver]
        && [dict get $domain_of_flop $driver] ne [dict get $domain_of_flop $inst]} {
      return 1
    }
  }
  return 0
}

# ---------------------------------------------------------------------------
# Ordering
# ---------------------------------------------------------------------------

# Chains 0 to 6 take the clk flops in seven horizontal bands of equal count,
# and chain 7 takes the pclk flops. Each chain runs east along the upper half
# of its band and back west along the lower half, so both ends sit near the
# west edge where scan_in and scan_out are.

# Snake through 20 um columns, eastward or westward.
proc snake {insts column_width eastward} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set column [expr {$x / $column_width}]
    set along [expr {$column % 2 == 0 ? $y : -$y}]
    lappend keyed [list $column $along $inst]
  }
  set order [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  if {!$eastward} {
    set order [lreverse $order]
  }
  return [lmap item $order {lindex $item 2}]
}

# Flops of one clock net follow each other, so that a shift hop crosses
# from one gated branch of the tree to another only where the net changes.
# Stitched by location alone, the chains need thousands of hold buffers on
# scan inputs between neighbours on different gated branches. The nets are
# taken in order of their mean x.
proc grouped_snake {insts column_width eastward} {
  set groups [dict create]
  foreach inst $insts {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set keyed {}
  dict for {net members} $groups {
    set sum 0.0
    foreach inst $members {
      set sum [expr {$sum + [lindex [$inst getLocation] 0]}]
    }
    lappend keyed [list [expr {$sum / [llength $members]}] $members]
  }
  set order [lsort -real -index 0 $keyed]
  if {!$eastward} {
    set order [lreverse $order]
  }
  set chain {}
  foreach item $order {
    set chain [concat $chain [snake [lindex $item 1] $column_width $eastward]]
  }
  return $chain
}

proc u_turn {insts column_width} {
  set by_y [lsort -integer -index 0 [lmap inst $insts {list [lindex [$inst getLocation] 1] $inst}]]
  set half [expr {[llength $by_y] / 2}]
  set lower [lmap item [lrange $by_y 0 [expr {$half - 1}]] {lindex $item 1}]
  set upper [lmap item [lrange $by_y $half end] {lindex $item 1}]
  return [concat [grouped_snake $upper $column_width 1] [grouped_snake $lower $column_width 0]]
}

set chains {}
set core_flops [lsort -integer -index 0 \
  [lmap inst [dict get $flops clk] {list [lindex [$inst getLocation] 1] $inst}]]
set count [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$count * $chain / $core_chains}]
  set last  [expr {$count * ($chain + 1) / $core_chains - 1}]
  set band [lmap item [lrange $core_flops $first $last] {lindex $item 1}]
  lappend chains [u_turn $band $column_width]
}
lappend chains [u_turn [dict get $flops pclk] $column_width]

# Move the last flop that is no first stage to the tail of each chain.
set ordered {}
foreach chain $chains {
  set tail [expr {[llength $chain] - 1}]
  while {$tail >= 0 && [first_stage [lindex $chain $tail] $domain_of_flop]} {
    incr tail -1
  }
  if {$tail < 0} {
    utl::error FLW 932 "A chain holds only synchronizer first stages."
  }
  set keeper [lindex $chain $tail]
  lappend ordered [concat [lreplace $chain $tail $tail] [list $keeper]]
}

# ---------------------------------------------------------------------------
# Stitching
# ---------------------------------------------------------------------------

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_q_[$inst getId]"]
    $iterm connect $net
  }
  return $net
}

set index 0
foreach chain $ordered {
  set scan_in  [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]

  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$index"]
    $scan_in connect $net
  }
  foreach inst $chain {
    [$inst findITerm SCD] connect $net
    set net [output_net $inst]
  }

  # scan_out is tied low in the RTL. Free it and drop the tie if it serves
  # nothing else.
  set old_net [$scan_out getNet]
  $scan_out disconnect
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    set loads 0
    set ties {}
    foreach iterm [$old_net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend ties [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach tie $ties {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $old_net
    }
  }
  $scan_out connect $net

  utl::info FLW 933 "Scan chain $index: [llength $chain] flops."
  incr index
}
