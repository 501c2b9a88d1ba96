# ===========================================================================
# eco_b.tcl -- B stepping as a metal-only ECO on A's routed database
# ===========================================================================

# Runs through the flow's 'run' target, for the flow's corners, libraries
# and layer settings. Every change moves a pin of a kept or spare cell, so
# no cell is added, moved or removed and the fillers stay in place.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(KCA_ECO_SOURCE)/6_final.odb
read_sdc $::env(KCA_ECO_SOURCE)/6_final.sdc
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Split clock nets that still share a name with their buffer get names of
# their own, so that B's layout netlist reads (eco_common.tcl).
source [file join [file dirname [info script]] eco_common.tcl]
kca_rename_split_nets

# Repeater spacing on the links-over-four paths, and the distance below
# which a net keeps its own driver (um)
set ::kca_segment [expr {500 * $dbu}]
set ::kca_reach   [expr {120 * $dbu}]

# ---------------------------------------------------------------------------
# Helpers
# ---------------------------------------------------------------------------

set ::kca_touched [dict create]
set ::kca_dirty   [dict create]
set ::kca_used    {}
set ::kca_taken   [dict create]
set ::kca_new_net 0

proc kca_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc kca_um {xy} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [format "(%.2f, %.2f)" [expr {double([lindex $xy 0]) / $dbu}] [expr {double([lindex $xy 1]) / $dbu}]]
}

proc kca_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco_b: net [$net getName] has no driving cell"
}

proc kca_is_tie {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc kca_find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco_b: net $name not found"
  }
  return $net
}

proc kca_net {} {
  set block [ord::get_db_block]
  while {[$block findNet "eco_b_net$::kca_new_net"] ne "NULL"} {
    incr ::kca_new_net
  }
  return [odb::dbNet_create $block "eco_b_net$::kca_new_net"]
}

# Loads on a net: input pins and output ports.
proc kca_loads {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    incr loads [$iterm isInputSignal]
  }
  return $loads
}

# The nets that carry one signal through A's buffer trees: up from the net
# through buffers to the tree's root, then down through every buffer.
proc kca_same_signal {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]
        || [string match spare_* [$driver getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]
          && ![string match spare_* [$inst getName]]} {
        set out [[$inst findITerm X] getNet]
        if {$out ne "NULL" && $out ni $nets} {
          lappend nets $out
        }
      }
    }
  }
  return $nets
}

# An input that joins a net already at the Liberty fanout limit of 8 takes
# the nearest net of the same buffer tree that has room, because a ninth
# load is an electrical miss at sign-off.
set ::kca_fanout_limit 8
proc kca_with_room {iterm net} {
  if {![$iterm isInputSignal] || [kca_is_tie $net] || [kca_loads $net] < $::kca_fanout_limit} {
    return $net
  }
  lassign [kca_centre [$iterm getInst]] x y
  set best ""
  set best_distance -1
  foreach candidate [kca_same_signal $net] {
    if {[kca_loads $candidate] >= $::kca_fanout_limit} {
      continue
    }
    set driver [kca_driver $candidate]
    lassign [kca_centre [$driver getInst]] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco_b: net [$net getName] drives $::kca_fanout_limit loads and no net of its buffer tree has room"
  }
  puts "eco_b: [$net getName] is at the fanout limit; [[$iterm getInst] getName] joins [$best getName] of the same tree"
  return $best
}

# Spare cells and nets carry don't-touch marks, which odb enforces on
# every connection, so each mark is lifted for the change and put back.
proc kca_connect {iterm net} {
  set inst [$iterm getInst]
  set net [kca_with_room $iterm $net]
  set inst_mark [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set mark [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $mark
    dict set ::kca_touched [$old getName] $old
    dict set ::kca_dirty [$old getName] $old
  }
  set mark [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $mark
  dict set ::kca_touched [$net getName] $net
  dict set ::kca_dirty [$net getName] $net
  $inst setDoNotTouch $inst_mark
  puts [format "eco_b: %-48s %-6s %s -> %s" [$inst getName] [[$iterm getMTerm] getName] \
    [expr {$old eq "NULL" ? "-" : [$old getName]}] [$net getName]]
}

# A spare is free while every signal input is tied and no output has a load.
proc kca_spare_free {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        continue
      }
      if {![kca_is_tie $net]} {
        return 0
      }
    } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        return 0
      }
    }
  }
  return 1
}

proc kca_take_spare {master x y} {
  set best ""
  set best_distance -1
  foreach inst [dict get $::kca_spares $master] {
    if {[dict exists $::kca_taken [$inst getName]] || ![kca_spare_free $inst]} {
      continue
    }
    lassign [kca_centre $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco_b: no free spare $master left"
  }
  dict set ::kca_taken [$best getName] 1
  lappend ::kca_used [list [$best getName] $master [kca_um [$best getLocation]]]
  return $best
}

# The scan flop, not a spare, that is nearest to a flop on the flop's own
# clock leaf, with a scan input that a chain drives; empty if none.
proc kca_scan_next {flop} {
  lassign [kca_centre $flop] x y
  set next ""
  set next_distance -1
  foreach iterm [[[$flop findITerm CLK] getNet] getITerms] {
    set inst [$iterm getInst]
    set scan_in [$inst findITerm SCD]
    if {$inst eq $flop || $scan_in eq "NULL" || [string match spare_* [$inst getName]]
        || [$scan_in getNet] eq "NULL" || [kca_is_tie [$scan_in getNet]]} {
      continue
    }
    lassign [kca_centre $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$next_distance < 0 || $distance < $next_distance} {
      set next $inst
      set next_distance $distance
    }
  }
  return $next
}

# The free spare flop nearest to a point whose clock leaf also clocks a scan
# flop of a chain, which the new register joins. A leaf of spare flops
# only has no chain to join.
proc kca_take_scan_flop {x y} {
  set master sg13g2_sdfrbpq_1
  set candidates {}
  foreach inst [dict get $::kca_spares $master] {
    if {[dict exists $::kca_taken [$inst getName]] || ![kca_spare_free $inst]} {
      continue
    }
    lassign [kca_centre $inst] sx sy
    lappend candidates [list [expr {abs($sx - $x) + abs($sy - $y)}] $inst]
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    set inst [lindex $candidate 1]
    if {[kca_scan_next $inst] ne ""} {
      dict set ::kca_taken [$inst getName] 1
      lappend ::kca_used [list [$inst getName] $master [kca_um [$inst getLocation]]]
      return $inst
    }
  }
  error "eco_b: no free spare flop shares a clock leaf with a scan flop"
}

# The cluster's tie-high net, for inputs that a change holds at 1
proc kca_high {inst} {
  regexp {^(spare_[0-9]+)_} [$inst getName] -> cluster
  set tie [[ord::get_db_block] findInst "${cluster}_tiehi"]
  if {$tie eq "NULL"} {
    error "eco_b: no tie-high cell in the cluster of [$inst getName]"
  }
  return [[$tie findITerm L_HI] getNet]
}

# Repeaters from the net's driver towards (x, y), one spare buffer a
# segment. Returns the net that arrives there.
proc kca_buffered {net x y} {
  lassign [kca_centre [[kca_driver $net] getInst]] sx sy
  set distance [expr {abs($x - $sx) + abs($y - $sy)}]
  if {$distance <= $::kca_reach} {
    return $net
  }
  set stages [expr {int(ceil(double($distance) / $::kca_segment))}]
  for {set stage 0} {$stage < $stages} {incr stage} {
    set px [expr {$sx + ($x - $sx) * $stage / $stages}]
    set py [expr {$sy + ($y - $sy) * $stage / $stages}]
    set buffer [kca_take_spare sg13g2_buf_2 $px $py]
    kca_connect [$buffer findITerm A] $net
    set net [kca_net]
    kca_connect [$buffer findITerm X] $net
  }
  return $net
}

# OR of two nets on a spare mux: the select takes one, the 1 input is
# tied high and the 0 input takes the other, which should be the later.
proc kca_or {mux late early output} {
  kca_connect [$mux findITerm A0] $late
  kca_connect [$mux findITerm A1] [kca_high $mux]
  kca_connect [$mux findITerm S] $early
  kca_connect [$mux findITerm X] $output
}

# A spare buffer halfway between the driver and the loads takes the loads.
proc kca_split {net} {
  lassign [kca_centre [[kca_driver $net] getInst]] sx sy
  set loads {}
  set cx 0
  set cy 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
      lassign [kca_centre [$iterm getInst]] x y
      incr cx $x
      incr cy $y
    }
  }
  set count [llength $loads]
  set buffer [kca_take_spare sg13g2_buf_2 [expr {($sx + $cx / $count) / 2}] [expr {($sy + $cy / $count) / 2}]]
  set half [kca_net]
  foreach iterm $loads {
    kca_connect $iterm $half
  }
  kca_connect [$buffer findITerm A] $net
  kca_connect [$buffer findITerm X] $half
}

proc kca_antenna_nets {report} {
  set count [check_antennas -report_file $report]
  if {$count == 0} {
    return {}
  }
  set names {}
  set handle [open $report]
  while {[gets $handle line] >= 0} {
    if {[regexp {^Net:\s+(\S+)} $line -> name]} {
      lappend names $name
    }
  }
  close $handle
  if {[llength $names] == 0} {
    error "eco_b: check_antennas found $count violations, and $report names no net"
  }
  return [lsort -unique $names]
}

# Nets whose pins changed lose their wires and are routed globally again.
proc kca_route_dirty {} {
  dict for {name net} $::kca_dirty {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set ::kca_dirty [dict create]
  global_route -end_incremental
}

# ---------------------------------------------------------------------------
# Design objects
# ---------------------------------------------------------------------------

set ::kca_spares [dict create]
set kept_ors {}
set flag ""
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^spare_[0-9]+_(flop|g[0-9]+)$} $name]} {
    dict lappend ::kca_spares [[$inst getMaster] getName] $inst
  } elseif {[regexp {^(u_linker[0-9]+)\.g_lane\\\[([0-9]+)\\\]\.u_split_link\.u_cell$} $name -> linker lane]} {
    lappend kept_ors [list $linker $lane $inst]
  } elseif {[string match {u_control.u_core_regs.link_overflow_flag*} $name] && [$inst findITerm D] ne "NULL"} {
    set flag $inst
  }
}
if {$flag eq ""} {
  error "eco_b: STATUS bit 7 flop u_control.u_core_regs.link_overflow_flag not found"
}
set linkers [lsort -unique [lmap entry $kept_ors {lindex $entry 0}]]
if {[llength $linkers] != 3 || [llength $kept_ors] != 12} {
  error "eco_b: [llength $kept_ors] kept link ORs in [llength $linkers] linkers, 12 in 3 expected"
}

proc kca_free_count {} {
  set counts [dict create]
  dict for {master insts} $::kca_spares {
    dict set counts $master 0
    foreach inst $insts {
      if {[kca_spare_free $inst]} {
        dict incr counts $master
      }
    }
  }
  return $counts
}
set free_before [kca_free_count]

# The new register keeps the name that B's synthesis gives it, so that
# equivalence pairs it by name.
set register {}
set netlist [open $::env(KCA_B_NETLIST)]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*sg13g2_\w+\s+\\(u_control\.u_core_regs\.link_overflow_q\S*)\s+\(} $line -> name]} {
    lappend register $name
  }
}
close $netlist
if {[llength $register] != 1} {
  error "eco_b: [llength $register] link_overflow_q registers in $::env(KCA_B_NETLIST), 1 expected"
}
set register [lindex $register 0]

# ---------------------------------------------------------------------------
# Connections
# ---------------------------------------------------------------------------

# Global routing follows every change from here on. With the own trunk,
# every net first gets a global route, so that the trunk's nets have
# guides when they are routed afresh below.
source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment Metal5 0.10
if {$::env(KCA_CLOCK_TRUNK)} {
  global_route -congestion_iterations 30 -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/eco_b_congestion.rpt
}
global_route -start_incremental

# Split-half link: each kept OR's tied input moves to its lane's split term.
# The kept split-term drivers are drive-1 buffers placed by their fan-in,
# up to 0.6 mm from the OR. Their output diffusion is too small to protect
# a long wire from the antenna rule, so a spare buffer next to the driver
# takes any split term longer than the reach.
# The OR is symmetric, and A's timing repair may have swapped its inputs,
# so the tied input is taken, whichever it is.
foreach entry $kept_ors {
  lassign $entry linker lane inst
  set pin ""
  foreach name {B A} {
    if {$pin eq "" && [kca_is_tie [[$inst findITerm $name] getNet]]} {
      set pin [$inst findITerm $name]
    }
  }
  if {$pin eq ""} {
    error "eco_b: [$inst getName] has no tied input, so the database is not A's"
  }
  lassign [kca_centre $inst] x y
  kca_connect $pin [kca_buffered [kca_find_net "$linker.split_term\\\[$lane\\\]"] $x $y]
}

# New register on the spare flop nearest to the centroid of the three
# linkers' links-over-four drivers. Beside STATUS bit 7 at the west edge
# the path from linker 2 misses setup, while the path from the register to
# STATUS bit 7 has most of a period to spare.
lassign [kca_centre $flag] fx fy
set cx 0
set cy 0
foreach linker $linkers {
  lassign [kca_centre [[kca_driver [kca_find_net "$linker.links_over_four"]] getInst]] sx sy
  set cx [expr {$cx + $sx / [llength $linkers]}]
  set cy [expr {$cy + $sy / [llength $linkers]}]
}
set flop [kca_take_scan_flop $cx $cy]
set spare_name [$flop getName]
$flop rename $register
set q_name [regsub {\$.*$} $register ""]
set q_net [expr {[$block findNet $q_name] eq "NULL" ? [odb::dbNet_create $block $q_name] : [kca_net]}]
kca_connect [$flop findITerm Q] $q_net
kca_connect [$flop findITerm RESET_B] [[$flag findITerm RESET_B] getNet]

# The spare is already a sink of a leaf of clk. No clock pin moves, so the
# leaf keeps its fanout, which is held to the Liberty limit of 8.
set leaf [[$flop findITerm CLK] getNet]
set sinks 0
foreach iterm [$leaf getITerms] {
  incr sinks [$iterm isInputSignal]
}
puts "eco_b: clock leaf [$leaf getName] drives $sinks sinks, [$flop getName] among them"
if {$sinks > 8} {
  error "eco_b: clock leaf [$leaf getName] drives $sinks sinks, more than 8"
}

# Scan: the flop joins the chain ahead of the nearest scan flop on its own
# leaf, and takes over that flop's scan input.
lassign [kca_centre $flop] x y
set next [kca_scan_next $flop]
if {$next eq ""} {
  error "eco_b: no scan flop on clock leaf [$leaf getName]"
}
puts "eco_b: scan chain entry ahead of [$next getName]"
kca_connect [$flop findITerm SCD] [[$next findITerm SCD] getNet]
kca_connect [$flop findITerm SCE] [[$next findITerm SCE] getNet]
kca_connect [$next findITerm SCD] $q_net

# STATUS bit 7 is also set by the new register
set old_d [[$flag findITerm D] getNet]
set set_net [kca_net]
kca_connect [$flag findITerm D] $set_net
kca_or [kca_take_spare sg13g2_mux2_1 $fx $fy] $old_d [kca_buffered $q_net $fx $fy] $set_net

# Links beyond four: the farthest linker's net enters the last OR, next to
# the new register, and the two nearer ones meet first, at their centroid
# with that OR.
set sources {}
foreach linker $linkers {
  set net [kca_find_net "$linker.links_over_four"]
  lassign [kca_centre [[kca_driver $net] getInst]] sx sy
  lappend sources [list [expr {abs($sx - $x) + abs($sy - $y)}] $net $sx $sy]
}
set sources [lsort -integer -index 0 $sources]
lassign [lindex $sources 0] - near_net near_x near_y
lassign [lindex $sources 1] - middle_net middle_x middle_y
lassign [lindex $sources 2] - far_net

set d_net [kca_net]
kca_connect [$flop findITerm D] $d_net
set last [kca_take_spare sg13g2_mux2_1 $x $y]
lassign [kca_centre $last] lx ly
set first [kca_take_spare sg13g2_mux2_1 [expr {($near_x + $middle_x + $lx) / 3}] \
  [expr {($near_y + $middle_y + $ly) / 3}]]
lassign [kca_centre $first] mx my
set first_net [kca_net]
kca_or $first [kca_buffered $middle_net $mx $my] [kca_buffered $near_net $mx $my] $first_net
kca_or $last [kca_buffered $far_net $lx $ly] [kca_buffered $first_net $lx $ly] $d_net

# ---------------------------------------------------------------------------
# Routing and antennas
# ---------------------------------------------------------------------------

kca_route_dirty

# A's own antenna violations, before B's routing
set a_violators [kca_antenna_nets $::env(REPORTS_DIR)/eco_b_antennas_a.log]

# The own trunk's nets are routed afresh. Given their wires, the router
# reroutes parts of them beside the changed nets and leaves them in pieces
# without an error (run record of the revision, section 7).
if {$::env(KCA_CLOCK_TRUNK)} {
  puts "eco_b: [kca_destroy_nets [kca_trunk_net_names]] trunk nets routed afresh"
}

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_b_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/eco_b_maze.log -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

# Diodes would add cells. A net that still breaks the antenna rule is
# mostly a buffer-to-buffer segment whose wire reaches its driver through a
# higher layer than the gate. It is cut in two by another spare buffer.
# Nets that broke the rule in A already are A's to mend and are left out.
proc kca_b_violators {report a_violators} {
  set names {}
  foreach name [kca_antenna_nets $report] {
    if {$name ni $a_violators} {
      lappend names $name
    }
  }
  return $names
}
set round 0
set violators [kca_b_violators $::env(REPORTS_DIR)/eco_b_antennas_$round.log $a_violators]
while {[llength $violators] > 0 && $round < 2} {
  incr round
  puts "eco_b: antenna round $round on $violators"
  global_route -start_incremental
  foreach name $violators {
    kca_split [kca_find_net $name]
  }
  kca_route_dirty
  detailed_route {*}$route_args
  set violators [kca_b_violators $::env(REPORTS_DIR)/eco_b_antennas_$round.log $a_violators]
}
puts "eco_b: [llength $violators] nets break the antenna rule after $round rounds: $violators"
puts "eco_b: [llength $a_violators] nets broke it in A already: $a_violators"

# Wires that the extraction would split (eco_common.tcl)
kca_join_junctions {}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
set source_sdc [open $::env(KCA_ECO_SOURCE)/6_final.sdc]
set eco_sdc [open $::env(RESULTS_DIR)/6_1_fill.sdc w]
fcopy $source_sdc $eco_sdc
close $source_sdc
close $eco_sdc

# ---------------------------------------------------------------------------
# Timing of the B paths
# ---------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_b.spef
read_spef $::env(RESULTS_DIR)/eco_b.spef

puts "eco_b: B paths on the extracted routes"
report_checks -to [$flop getName]/D -format full_clock_expanded -fields {cap slew fanout} -digits 3
report_checks -to [$flop getName]/D -path_delay min -digits 3
report_checks -to [$flag getName]/D -digits 3
report_checks -to [$flag getName]/D -path_delay min -digits 3
report_checks -to [$next getName]/SCD -path_delay min -digits 3
report_checks -through [get_pins *u_split_link.u_cell/X] -group_path_count 12 \
  -endpoint_path_count 1 -format end -digits 3
report_check_types -max_slew -max_capacitance -violators

# ---------------------------------------------------------------------------
# Summary and results
# ---------------------------------------------------------------------------

puts "eco_b: spare cells used"
foreach entry $::kca_used {
  puts [format "eco_b:   %-18s %-18s %s" {*}$entry]
}
puts "eco_b: [$flop getName] is $spare_name"
set free_after [kca_free_count]
dict for {master count} $free_before {
  puts [format "eco_b: free %-18s %4d before, %4d after" $master $count [dict get $free_after $master]]
}
puts "eco_b: [dict size $::kca_touched] nets with changed pins: [lsort [dict keys $::kca_touched]]"

