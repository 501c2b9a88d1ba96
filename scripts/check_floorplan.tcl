# ===========================================================================
# check_floorplan.tcl -- placed design against floorplan and scan targets
# ===========================================================================

set project_dir [expr {[info exists ::env(PROJECT_DIR)] ? $::env(PROJECT_DIR) : [pwd]}]
set odb_file    $::env(ODB_FILE)

set failures 0

proc fail {message} {
  upvar #0 failures failures
  puts "FAIL: $message"
  incr failures
}

proc pass {message} {
  puts "pass: $message"
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

# Flow settings come from the flow configuration itself.
set settings [dict create]
set config [open [file join $project_dir flow config.mk]]
foreach line [split [read $config] "\n"] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config

# The routed design must lie within 2 points of 52%. After global
# placement the tree, hold buffers, fanout trees and repair are still to
# come, so that stage's band is the routed one scaled by the ratio of the
# content at global placement to the routed content. Release 1.1's tree and
# repairs took the standard-cell area from 1.53 to 2.05 mm2, a ratio of
# 0.835 (Floorplan Derivation, section 2). The revision's outline
# (KCA_OUTLINE) comes with its own trunk, which adds less: 0.892
# (section 8). The setting is read through make, so that it follows
# KCA_REVISION and make's command line.
set outline [string trim [exec make --no-print-directory -s -f [file join $project_dir flow config.mk] \
  --eval {kca-print-outline: ; @echo $(KCA_OUTLINE)} kca-print-outline]]
if {$outline ni {0 1}} {
  fail "KCA_OUTLINE reads '$outline', not 0 or 1"
}
set placement_ratio [expr {$outline == 1 ? 0.892 : 0.835}]
if {[info exists ::env(KCA_UTILIZATION_STAGE)] && $::env(KCA_UTILIZATION_STAGE) eq "placement"} {
  set utilization_target  [expr {52.0 * $placement_ratio}]
  set utilization_low     [expr {50.0 * $placement_ratio}]
  set utilization_high    [expr {54.0 * $placement_ratio}]
} else {
  set utilization_target  52.0
  set utilization_low     50.0
  set utilization_high    54.0
}
set spare_distance        [dict get $settings KCA_SPARE_DISTANCE]
set spare_share_min       2.0
set halo_sides            [dict get $settings KCA_HALO_SIDES]
set halo_pins             [dict get $settings KCA_HALO_PINS]
set edge_band             [dict get $settings KCA_EDGE_BAND]
set channel_density       [dict get $settings KCA_CHANNEL_DENSITY]
set linker_fences         [dict get $settings KCA_LINKER_FENCES]
set top_signal_layer      Metal5
set chain_count           8
set site_w                0.48
set row_h                 3.78

if {[dict get $settings MAX_ROUTING_LAYER] ne $top_signal_layer} {
  fail "MAX_ROUTING_LAYER is [dict get $settings MAX_ROUTING_LAYER], not $top_signal_layer"
}

if {![file exists $odb_file]} {
  fail "database $odb_file is missing"
  puts "check_floorplan: FAIL ($failures)"
  exit 1
}
read_db $odb_file

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

puts [format "Die   %.2f x %.2f um, core %.2f x %.2f um at (%.2f, %.2f)" \
  [microns [$die dx]] [microns [$die dy]] [microns [$core dx]] [microns [$core dy]] \
  [microns [$core xMin]] [microns [$core yMin]]]

# ---------------------------------------------------------------------------
# Utilization
# ---------------------------------------------------------------------------

# Spares and macros count, fillers do not.
set cell_area  0.0
set spare_area 0.0
set macro_area 0.0
set macros {}
set spare_flops {}
set spare_gates {}
set instances 0
set fillers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]

  # Filler cells of the routed design are neither logic nor instances here
  if {[$master getType] eq "CORE_SPACER"} {
    incr fillers
    continue
  }
  incr instances
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
    if {[regexp {^sg13g2_sdf} [$master getName]]} {
      lappend spare_flops $inst
    } elseif {![regexp {_tie(hi|lo)$} [$master getName]]} {
      lappend spare_gates $inst
    }
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $spare_area + $macro_area) / $core_area}]

puts [format "%-28s %12d (left out)" "filler cells" $fillers]
puts [format "%-28s %12.0f um2" "standard cells" $cell_area]
puts [format "%-28s %12.0f um2" "spare clusters" $spare_area]
puts [format "%-28s %12.0f um2" "macros" $macro_area]
puts [format "%-28s %12.0f um2" "core" $core_area]
puts [format "%-28s %12.1f %%  (target %.1f, band %.1f to %.1f)" "utilization" \
  $utilization $utilization_target $utilization_low $utilization_high]
if {$utilization < $utilization_low || $utilization > $utilization_high} {
  fail [format "utilization %.1f%% outside %.1f%% to %.1f%%" $utilization $utilization_low $utilization_high]
} else {
  pass "utilization"
}

# ---------------------------------------------------------------------------
# Macro rows, orientation, grid and overlap
# ---------------------------------------------------------------------------

set section_start $failures
set row_of {hit_buffer 1 cell_bank 2 neighbour_bank 3}
set orient_of {1 R0 2 R0 3 MX}
set units [dict create]
foreach inst $macros {
  if {![regexp {^u_(hit_buffer|cell_bank|neighbour_bank)([0-9])[./]u_macro$} [$inst getName] -> kind index]} {
    fail "macro [$inst getName] belongs to no row"
    continue
  }
  dict set units $kind $index $inst
}

set expected {hit_buffer 5 cell_bank 4 neighbour_bank 3}
dict for {kind count} $expected {
  if {![dict exists $units $kind] || [dict size [dict get $units $kind]] != $count} {
    fail "expected $count macros of $kind"
  }
}

set centre_x [dict create]
set row_y [dict create]
foreach inst $macros {
  if {![regexp {^u_(hit_buffer|cell_bank|neighbour_bank)([0-9])} [$inst getName] -> kind index]} {
    continue
  }
  set row [dict get $row_of $kind]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  dict set centre_x $kind $index [expr {([$box xMin] + [$box xMax]) / 2}]
  dict lappend row_y $row [$box yMin]
  puts [format "%-26s row %d  %-3s  (%.2f, %.2f) to (%.2f, %.2f)  %s" [$inst getName] $row $orient \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] \
    [$inst getPlacementStatus]]
  if {$orient ne [dict get $orient_of $row]} {
    fail "[$inst getName] is $orient, row $row wants [dict get $orient_of $row]"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "[$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]
      || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    fail "[$inst getName] leaves the core"
  }
  set grid_x [expr {([$box xMin] - [$core xMin]) % round($site_w * $dbu)}]
  set grid_y [expr {([$box yMin] - [$core yMin]) % round($row_h * $dbu)}]
  if {$grid_x != 0 || $grid_y != 0 || [$box xMin] % 5 != 0 || [$box yMin] % 5 != 0} {
    fail "[$inst getName] is off the placement grid"
  }
}

for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}

# Rows stack north to south, each row on one height.
set heights {}
foreach row {1 2 3} {
  set ys [lsort -unique [dict get $row_y $row]]
  if {[llength $ys] != 1} {
    fail "row $row macros are not level"
  }
  lappend heights [lindex $ys 0]
}
if {!([lindex $heights 0] > [lindex $heights 1] && [lindex $heights 1] > [lindex $heights 2])} {
  fail "macro rows are not ordered north to south"
}

# Cell bank p lies between hit buffers p and p+1, and neighbour bank j
# between cell banks j and j+1.
foreach p {0 1 2 3} {
  set c [dict get $centre_x cell_bank $p]
  if {$c <= [dict get $centre_x hit_buffer $p] || $c >= [dict get $centre_x hit_buffer [expr {$p + 1}]]} {
    fail "cell bank $p is not between hit buffers $p and [expr {$p + 1}]"
  }
}
foreach j {0 1 2} {
  set c [dict get $centre_x neighbour_bank $j]
  if {$c <= [dict get $centre_x cell_bank $j] || $c >= [dict get $centre_x cell_bank [expr {$j + 1}]]} {
    fail "neighbour bank $j is not between cell banks $j and [expr {$j + 1}]"
  }
}

# Edge bands for the port registers and spares.
set top_band    [microns [expr {[$core yMax] - [[[dict get $units hit_buffer 0] getBBox] yMax]}]]
set bottom_band [microns [expr {[[[dict get $units neighbour_bank 0] getBBox] yMin] - [$core yMin]}]]
puts [format "%-28s %8.2f um north, %8.2f um south" "edge bands" $top_band $bottom_band]
if {$top_band < $edge_band - $row_h || $bottom_band < $edge_band - $row_h} {
  fail "an edge band is narrower than $edge_band um"
}
if {$failures == $section_start} {
  pass "macro rows, orientation, grid and bands"
}

# ---------------------------------------------------------------------------
# Keep-outs
# ---------------------------------------------------------------------------

# No row may reach into a macro's halo. Partial blockages must hold the
# channels between macros of one row until global placement, and be gone
# once cells are placed, since the detailed placer takes them as full
# (place_global_post.tcl).
set halo_misses 0
foreach inst $macros {
  set box [$inst getBBox]
  set hx [expr {round($halo_sides * $dbu)}]
  set hy [expr {round($halo_pins * $dbu)}]
  foreach row [$block getRows] {
    set r [$row getBBox]
    if {[$r xMin] < [$box xMax] + $hx && [$r xMax] > [$box xMin] - $hx
        && [$r yMin] < [$box yMax] + $hy && [$r yMax] > [$box yMin] - $hy} {
      incr halo_misses
    }
  }
}
set partial 0
foreach blockage [$block getBlockages] {
  if {abs([$blockage getMaxDensity] - $channel_density) < 0.01} {
    incr partial
  }
}
set channels [expr {[llength $macros] - 3}]
# The fenced setting (KCA_LINKER_FENCES) places no channel blockage.
set wanted [expr {$linker_fences ? 0 : $channels}]
puts [format "%-28s %d rows inside halos, %d blockages at %.0f%% for %d channels" "keep-outs" \
  $halo_misses $partial $channel_density $channels]
if {$halo_misses > 0} {
  fail "$halo_misses rows reach into macro halos"
}
# Cells count as placed once most of them have a placed status; a few carry
# one from the floorplan stage.
set std_cells 0
set placed_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    incr std_cells
    if {[$inst getPlacementStatus] in {PLACED LOCKED}} {
      incr placed_count
    }
  }
}
set placed_cells [expr {$std_cells > 0 && $placed_count * 2 > $std_cells}]
if {$placed_cells == 0 && $partial != $wanted} {
  fail "$partial blockages at $channel_density% for $channels channels, $wanted wanted"
}
if {$placed_cells > 0 && $partial > 0} {
  fail "$partial channel blockages left on placed cells"
}
if {$halo_misses == 0
    && (($placed_cells == 0 && $partial == $wanted) || ($placed_cells > 0 && $partial == 0))} {
  pass "halos and channel blockages"
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

set side_misses 0
set sides [dict create north 0 south 0 west 0 east 0]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set box [$bterm getBBox]
  if {[$box yMax] >= [$die yMax]} {
    set side north
  } elseif {[$box yMin] <= [$die yMin]} {
    set side south
  } elseif {[$box xMin] <= [$die xMin]} {
    set side west
  } elseif {[$box xMax] >= [$die xMax]} {
    set side east
  } else {
    set side none
  }
  if {[regexp {^hit[0-4]_} $name]} {
    set wanted north
  } elseif {[regexp {^readout_} $name]} {
    set wanted south
  } else {
    set wanted west
  }
  if {$side ne "none"} {
    dict incr sides $side
  }
  if {$side ne $wanted} {
    fail "pin $name is on the $side edge, wanted $wanted"
    incr side_misses
  }
  foreach pin [$bterm getBPins] {
    foreach pin_box [$pin getBoxes] {
      set layer [[$pin_box getTechLayer] getName]
      if {$layer ni {Metal2 Metal3 Metal4 Metal5}} {
        fail "pin $name is on $layer"
      }
    }
  }
}
puts [format "%-28s %s" "pins by edge" $sides]
if {$side_misses == 0} {
  pass "pin edges"
}

# ---------------------------------------------------------------------------
# Layers
# ---------------------------------------------------------------------------

set top2 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] ne "NULL" && [[$wire getTechLayer] getName] eq "TopMetal2"} {
        incr top2
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach pin_box [$pin getBoxes] {
      if {[[$pin_box getTechLayer] getName] eq "TopMetal2"} {
        incr top2
      }
    }
  }
}
set max_layer [[ord::get_db_tech] findRoutingLayer [$block getMaxRoutingLayer]]
set max_name [expr {$max_layer eq "NULL" ? "unset" : [$max_layer getName]}]
puts [format "%-28s %s (signal), %d shapes on TopMetal2" "routing layers" $max_name $top2]
if {$top2 > 0} {
  fail "$top2 shapes on TopMetal2"
}
if {$max_name ne $top_signal_layer} {
  fail "the database's top routing layer is $max_name"
}
if {$top2 == 0 && $max_name eq $top_signal_layer} {
  pass "routing layers"
}

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {gcp} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {_(buf|inv|dlygate)} $master]} {
      # Delay stages on a clock pin balance early port registers.
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Scan data loads of a net, looking through buffers and hold delay cells,
# and the output ports
# that the same net reaches.
proc scan_loads {net} {
  set found {}
  set ports {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {_(buf|dlygate)} $master] && ![string match spare_* [$inst getName]]} {
        lappend pending [[$inst findITerm X] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found $inst
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports $bterm
      }
    }
  }
  return [list $found $ports]
}

set domain_cache [dict create]
proc domain_of {inst} {
  upvar #0 domain_cache cache
  set net [[$inst findITerm CLK] getNet]
  if {![dict exists $cache $net]} {
    dict set cache $net [clock_port $net]
  }
  return [dict get $cache $net]
}

proc first_stage {inst} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [driver_of $net]
  if {$driver eq ""} {
    return 0
  }
  set source [$driver getInst]
  set master [[$source getMaster] getName]
  if {[regexp {_tie(hi|lo)$} $master]} {
    return 1
  }
  if {[regexp {^sg13g2_sdf} $master] && [domain_of $source] ne [domain_of $inst]} {
    return 1
  }
  return 0
}

set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  if {[regexp {^sg13g2_sdf} $master]} {
    incr scan_flops
  } elseif {[regexp {^sg13g2_(df|dl[lh])} $master]} {
    incr plain_flops
  }
}

set on_chain [dict create]
set chained 0
for {set k 0} {$k < $chain_count} {incr k} {
  set scan_in  [$block findBTerm "scan_in\[$k\]"]
  set scan_out [$block findBTerm "scan_out\[$k\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL" || [$scan_in getNet] eq "NULL"} {
    fail "chain $k has no scan_in or scan_out port"
    continue
  }
  set wanted_clock [expr {$k < 7 ? "clk" : "pclk"}]
  set length 0
  set wrong_clock 0
  set last ""
  set net [$scan_in getNet]
  set ended 0
  while {1} {
    lassign [scan_loads $net] loads ports
    if {[llength $loads] == 0 && $scan_out in $ports} {
      set ended 1
      break
    }
    if {[llength $loads] != 1} {
      fail "chain $k forks or breaks after $length flops ([llength $loads] scan loads)"
      break
    }
    set load [lindex $loads 0]
    if {[dict exists $on_chain $load]} {
      fail "chain $k loops at [$load getName]"
      break
    }
    dict set on_chain $load $k
    incr length
    if {[domain_of $load] ne $wanted_clock} {
      incr wrong_clock
    }
    set last $load
    set net [[$load findITerm Q] getNet]
    if {$net eq "NULL"} {
      fail "chain $k stops at [$load getName] with Q open"
      break
    }
  }
  set chained [expr {$chained + $length}]
  set tail [expr {$last eq "" ? "-" : [$last getName]}]
  puts [format "chain %d  %-4s %6d flops  ends at %s" $k $wanted_clock $length $tail]
  if {$wrong_clock > 0} {
    fail "chain $k has $wrong_clock flops off $wanted_clock"
  }
  if {$ended && $last ne "" && [first_stage $last]} {
    fail "chain $k ends on a synchronizer first stage"
  }
}
puts [format "%-28s %d scan flops, %d on chains, %d plain flops" "scan" $scan_flops $chained $plain_flops]
if {$chained != $scan_flops} {
  fail "[expr {$scan_flops - $chained}] scan flops are on no chain"
}
if {$plain_flops > 0} {
  fail "$plain_flops flops are not scan flops"
}
if {$chained == $scan_flops && $plain_flops == 0} {
  pass "scan chains"
}

# ---------------------------------------------------------------------------
# Spare coverage
# ---------------------------------------------------------------------------

set share [expr {100.0 * ([llength $spare_flops] + [llength $spare_gates]) / $instances}]
puts [format "%-28s %d flops, %d gates, %.2f%% of %d instances" "spares" \
  [llength $spare_flops] [llength $spare_gates] $share $instances]
if {$share < $spare_share_min} {
  fail [format "spares are %.2f%% of instances, below %.1f%%" $share $spare_share_min]
}

# Buckets of one spare distance, so the 3 x 3 around a point holds every
# spare within reach.
set bucket [expr {round($spare_distance * $dbu)}]
proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set flop_buckets [dict create]
foreach inst $spare_flops {
  lassign [centre_of $inst] x y
  dict lappend flop_buckets "[expr {$x / $bucket}],[expr {$y / $bucket}]" [list $x $y]
}
set gate_buckets [dict create]
foreach inst $spare_gates {
  lassign [centre_of $inst] x y
  dict lappend gate_buckets "[expr {$x / $bucket}],[expr {$y / $bucket}]" [list $x $y]
}

# Distance to the n-th nearest point within reach, or beyond reach.
proc nth_distance {buckets x y bucket n} {
  set bx [expr {$x / $bucket}]
  set by [expr {$y / $bucket}]
  set distances {}
  for {set i -1} {$i <= 1} {incr i} {
    for {set j -1} {$j <= 1} {incr j} {
      set key "[expr {$bx + $i}],[expr {$by + $j}]"
      if {[dict exists $buckets $key]} {
        foreach point [dict get $buckets $key] {
          lassign $point px py
          lappend distances [expr {hypot($px - $x, $py - $y)}]
        }
      }
    }
  }
  if {[llength $distances] < $n} {
    return [expr {2.0 * $bucket}]
  }
  return [lindex [lsort -real $distances] [expr {$n - 1}]]
}

set step [expr {10 * $dbu}]
set worst_flop 0.0
set worst_gate 0.0
set worst_flop_at {}
set worst_gate_at {}
for {set y [$core yMin]} {$y <= [$core yMax]} {incr y $step} {
  for {set x [$core xMin]} {$x <= [$core xMax]} {incr x $step} {
    set d [nth_distance $flop_buckets $x $y $bucket 1]
    if {$d > $worst_flop} {
      set worst_flop $d
      set worst_flop_at [list [microns $x] [microns $y]]
    }
    set d [nth_distance $gate_buckets $x $y $bucket 10]
    if {$d > $worst_gate} {
      set worst_gate $d
      set worst_gate_at [list [microns $x] [microns $y]]
    }
  }
}
set worst_flop [microns $worst_flop]
set worst_gate [microns $worst_gate]
puts [format "%-28s %.1f um at (%.0f, %.0f)" "worst distance to a flop" $worst_flop {*}$worst_flop_at]
puts [format "%-28s %.1f um at (%.0f, %.0f)" "worst to the tenth gate" $worst_gate {*}$worst_gate_at]
if {$worst_flop > $spare_distance} {
  fail [format "a core point is %.1f um from the nearest spare flop" $worst_flop]
}
if {$worst_gate > $spare_distance} {
  fail [format "a core point is %.1f um from its tenth spare gate" $worst_gate]
}
if {$worst_flop <= $spare_distance && $worst_gate <= $spare_distance && $share >= $spare_share_min} {
  pass "spare coverage and share"
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

if {$failures > 0} {
  puts "check_floorplan: FAIL ($failures)"
  exit 1
}
puts "check_floorplan: PASS"
