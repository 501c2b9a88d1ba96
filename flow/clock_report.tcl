# ===========================================================================
# clock_report.tcl -- clock tree figures of a database at one corner
# ===========================================================================

set corner  $::env(CORNER)
set project $::env(PROJECT_DIR)
set views   [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_*} $corner]

# ---------------------------------------------------------------------------
# Libraries, database, constraints
# ---------------------------------------------------------------------------

set cell_lib [glob $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_${views}.lib]
read_liberty $cell_lib
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set macro_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [lsearch $macro_masters [$master getName]] < 0} {
    lappend macro_masters [$master getName]
    read_liberty [glob $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/[$master getName]_${views}.lib]
  }
}

source $project/flow/set_rc.tcl
set ::clock_tree_built 1
source $project/constraints/func.sdc
set_propagated_clock [all_clocks]

# A database after global routing carries its guides.
set routed 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]] > 0} {
    set routed 1
    break
  }
}
if {$routed} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
puts "clock_report: [file tail $::env(ODB_FILE)] at $corner, parasitics [expr {$routed ? "of global routes" : "of placement"}]"

# ---------------------------------------------------------------------------
# Clock network from the ports
# ---------------------------------------------------------------------------

proc kca_is_gate {inst} {
  string match *lgcp* [[$inst getMaster] getName]
}

proc kca_is_sink {iterm} {
  set inst [$iterm getInst]
  expr {[[$inst getMaster] isBlock] || ([[$iterm getMTerm] getName] eq "CLK" && ![kca_is_gate $inst])}
}

proc kca_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

# Each entry: instance, kind (buffer, gate, dummy), source of its activity
set network {}
set clock_nets {}
set sinks {}
set pending {}
foreach port {clk pclk} {
  lappend pending [list [[$block findBTerm $port] getNet] $port]
}
while {[llength $pending] > 0} {
  set pending [lassign $pending entry]
  lassign $entry net source
  lappend clock_nets $net
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[kca_is_sink $iterm]} {
      lappend sinks $iterm
      continue
    }
    set out [kca_output $inst]
    if {[kca_is_gate $inst]} {
      lappend network [list $inst gate $source]
      if {$out ne ""} {
        lappend pending [list [$out getNet] "[string map {\\ {}} [$inst getName]].GCLK"]
      }
    } elseif {$out eq ""} {
      lappend network [list $inst dummy $source]
    } else {
      lappend network [list $inst buffer $source]
      lappend pending [list [$out getNet] $source]
    }
  }
}

# Every register and SRAM clock pin must be reached from a clock port. A
# tree that has dropped some (a disconnected clock pin) would otherwise
# give figures for the rest only.
set reached [dict create]
foreach iterm $sinks {
  dict set reached "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" 1
}
set unreached {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  foreach mterm [$master getMTerms] {
    set pin [$mterm getName]
    if {[$master isBlock] ? $pin in {A_CLK B_CLK} : ($pin eq "CLK" && ![kca_is_gate $inst])} {
      if {![dict exists $reached "[$inst getName]/$pin"]} {
        lappend unreached "[$inst getName]/$pin"
      }
    }
  }
}
if {[llength $unreached] > 0} {
  error "clock_report: [llength $unreached] clock pins not reached from clk or pclk, first [lrange $unreached 0 2]"
}
puts "clock_report: [dict size $reached] clock pins, every one reached from clk or pclk"

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------

set buffers 0
set area 0.0
set dummies 0
foreach entry $network {
  lassign $entry inst kind
  if {$kind eq "buffer"} {
    incr buffers
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  } elseif {$kind eq "dummy"} {
    incr dummies
  }
}

# Wire: half-perimeter per net at placement. At global route each guide
# is one gcell wide, so a guide adds its length less that width (the span
# between the centres of its end gcells).
set wire 0.0
set over_limit {}
foreach net $clock_nets {
  set box [$net getTermBBox]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 8} {
    lappend over_limit "[$net getName] ($loads)"
  }
  if {$routed} {
    set length 0
    foreach guide [$net getGuides] {
      set rect [$guide getBox]
      set length [expr {$length + abs([$rect dx] - [$rect dy])}]
    }
    set wire [expr {$wire + $length / double($dbu)}]
  } else {
    set wire [expr {$wire + ([$box dx] + [$box dy]) / double($dbu)}]
  }
}
set trunk_wire 0.0
set trunk_layers [dict create]
foreach net $clock_nets {
  if {[$net getNonDefaultRule] ne "NULL"} {
    set box [$net getTermBBox]
    set trunk_wire [expr {$trunk_wire + ([$box dx] + [$box dy]) / double($dbu)}]
    foreach guide [$net getGuides] {
      set rect [$guide getBox]
      dict incr trunk_layers [[$guide getLayer] getName] [expr {abs([$rect dx] - [$rect dy]) / $dbu}]
    }
  }
}
if {$routed} {
  puts "clock_report: guides of the nets on a non-default rule by layer (um) $trunk_layers"
}
puts [format "clock_report: clock buffers %d, %.0f um2; dummy loads %d; clock gates %d; clock nets %d" \
  $buffers $area $dummies [llength [lsearch -all -index 1 $network gate]] [llength $clock_nets]]
puts [format "clock_report: clock wire %.1f mm (%s); nets on a non-default rule %.1f mm (half-perimeter)" \
  [expr {$wire / 1000}] [expr {$routed ? "global-route guides" : "half-perimeter"}] [expr {$trunk_wire / 1000}]]
puts "clock_report: clock nets over 8 loads [llength $over_limit] [lrange $over_limit 0 9]"

# Spare flops stay sinks of the tree, so that B's flop adds no load.
set spare_full {}
set spares 0
set spares_total 0
foreach inst [$block getInsts] {
  if {[string match spare_*_flop [$inst getName]]} {
    incr spares_total
  }
}
foreach iterm $sinks {
  if {[string match spare_*_flop [[$iterm getInst] getName]]} {
    incr spares
    set loads 0
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isInputSignal]} {
        incr loads
      }
    }
    if {$loads >= 8} {
      lappend spare_full [[$iterm getInst] getName]
    }
  }
}
puts "clock_report: spare flops $spares_total, on a leaf of the tree $spares, on a leaf of 8 loads [llength $spare_full]"

# Leaf nets that are wide or run round a macro are the ones that collect
# antenna diodes after detailed routing, each of which is one more load.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set leaf_count 0
set leaf_wide 0
set leaf_round 0
set leaf_full 0
foreach net $clock_nets {
  set points {}
  set leaf 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {![kca_is_sink $iterm] && ![kca_is_gate [$iterm getInst]]} {
      set leaf 0
      break
    }
    lassign [$iterm getAvgXY] found x y
    lappend points [list $x $y]
  }
  if {!$leaf || [llength $points] == 0} {
    continue
  }
  incr leaf_count
  if {[llength $points] >= 8} {
    incr leaf_full
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  if {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu) > 250} {
    incr leaf_wide
  }
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    set sides {}
    foreach point $points {
      lassign $point x y
      if {$x > $x0 && $x < $x1} {
        dict set sides [expr {$y <= $y0 ? "south" : ($y >= $y1 ? "north" : "inside")}] 1
      } elseif {$y > $y0 && $y < $y1} {
        dict set sides [expr {$x <= $x0 ? "west" : "east"}] 1
      }
    }
    if {([dict exists $sides south] && [dict exists $sides north]) || ([dict exists $sides west] && [dict exists $sides east])} {
      incr leaf_round
      break
    }
  }
}
puts "clock_report: leaf nets $leaf_count, of 8 loads $leaf_full, sinks over 250 um apart $leaf_wide, sinks on both sides of a macro $leaf_round"

# ---------------------------------------------------------------------------
# Insertion and spread
# ---------------------------------------------------------------------------

# Latencies as the port budgets count them: every register's active edge,
# midway between early and late (the sign-off's clock-arrival procedures,
# which the SDC sources).
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]

# Port registers: launched from an input or captured at an output in func.
set skip [get_ports {clk pclk rst_n presetn scan_en test_mode scan_in*}]
set inputs {}
foreach port [all_inputs] {
  if {[lsearch $skip $port] < 0} {
    lappend inputs $port
  }
}
set port_regs [dict create]
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
  dict set port_regs [get_full_name [$pin instance]] 1
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  if {![$pin is_top_level_port]} {
    dict set port_regs [get_full_name [$pin instance]] 1
  }
}

foreach clock {clk pclk} {
  if {![dict exists $latencies $clock]} {
    error "clock_report: no register latency for $clock"
  }
  set all {}
  set ports {}
  dict for {pin corners} [dict get $latencies $clock] {
    set value [expr {[lindex [dict values $corners] 0] * 1e9}]
    lappend all $value
    if {[dict exists $port_regs [get_full_name [$pin instance]]]} {
      lappend ports $value
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  set port_mean [expr {[tcl::mathop::+ {*}$ports] / [llength $ports]}]
  set spread 0.0
  set farthest ""
  dict for {pin corners} [dict get $latencies $clock] {
    set value [expr {[lindex [dict values $corners] 0] * 1e9}]
    if {[dict exists $port_regs [get_full_name [$pin instance]]] && abs($value - $mean) > $spread} {
      set spread [expr {abs($value - $mean)}]
      set farthest "[get_full_name $pin] at [format %.3f $value]"
    }
  }
  puts [format "clock_report: %s registers %d, insertion mean %.3f min %.3f max %.3f ns" $clock \
    [llength $all] $mean [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]
  puts [format "clock_report: %s port registers %d, insertion mean %.3f max %.3f ns, farthest from the register mean %.3f ns (%s)" \
    $clock [llength $ports] $port_mean [tcl::mathfunc::max {*}$ports] $spread $farthest]
}

# SRAM clock pins against the registers that capture their outputs
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  foreach clock_pin {A_CLK B_CLK} port {A_DOUT B_DOUT} {
    set iterm [$inst findITerm $clock_pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins $name/$clock_pin]
    set at [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $at clk]} {
      continue
    }
    set macro_at [expr {[lindex [dict values [dict get $at clk]] 0] * 1e9}]
    set readers {}
    set outputs [get_pins -quiet $name/${port}*]
    if {[llength $outputs] == 0} {
      continue
    }
    foreach end [get_fanout -from $outputs -endpoints_only -flat] {
      set inst_name [get_full_name [$end instance]]
      foreach clock_end [get_pins -quiet $inst_name/CLK] {
        set path [::clock_arrival::at_vertex [lindex [$clock_end vertices] 0] rise]
        if {[dict exists $path clk]} {
          lappend readers [expr {[lindex [dict values [dict get $path clk]] 0] * 1e9}]
        }
      }
    }
    if {[llength $readers] > 0} {
      puts [format "clock_report: sram %s/%s at %.3f ns, its %d read registers %.3f to %.3f ns" $name $clock_pin \
        $macro_at [llength $readers] [tcl::mathfunc::min {*}$readers] [tcl::mathfunc::max {*}$readers]]
    }
  }
}

# ---------------------------------------------------------------------------
# Slew at every pin of the clock tree
# ---------------------------------------------------------------------------

proc kca_slew_report {label pins} {
  set worst 0.0
  set worst_pin ""
  set over 0
  foreach iterm $pins {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      error "clock_report: pin $name not found in the timer"
    }
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew > 0.150} {
      incr over
    }
  }
  puts [format "clock_report: slew at %s worst %.1f ps at %s, %d of %d pins over 150 ps" \
    $label [expr {$worst * 1000}] $worst_pin $over [llength $pins]]
}

set tree_pins {}
set on_tree [dict create]
foreach net $clock_nets {
  dict set on_tree $net 1
}
foreach entry $network {
  foreach iterm [[lindex $entry 0] getITerms] {
    if {[$iterm isInputSignal] && [dict exists $on_tree [$iterm getNet]]} {
      lappend tree_pins $iterm
    }
  }
}
kca_slew_report "sink clock pins" $sinks
kca_slew_report "tree cell inputs" $tree_pins

# ---------------------------------------------------------------------------
# Slack
# ---------------------------------------------------------------------------

puts [format "clock_report: setup %.3f ns, hold %.3f ns (func)" \
  [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]

# ---------------------------------------------------------------------------
# Clock power at typical
# ---------------------------------------------------------------------------

# Every pin of the clock network switches with its own root: the port, or
# the output of the clock gate above it, as the workload run recorded them.
if {$corner eq "typ" && ![info exists ::env(ACTIVITY_FILE)]} {
  puts "clock_report: clock power not measured, ACTIVITY_FILE is not set"
} elseif {$corner eq "typ"} {
  namespace eval ::so {}
  source $::env(ACTIVITY_FILE)
  set internal 0.0
  set switching 0.0
  set leakage 0.0
  foreach entry $network {
    lassign $entry inst kind source
    if {![info exists ::so::activity($source)]} {
      error "clock_report: no recorded activity for $source"
    }
    foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]]] {
      if {[get_property $pin direction] in {input output}} {
        sta::set_power_pin_activity $pin {*}$::so::activity($source)
      }
    }
  }
  set by_master [dict create]
  foreach entry $network {
    set inst [lindex $entry 0]
    lassign [sta::instance_power [get_cells [$inst getName]] [sta::cmd_scene]] cell_internal cell_switching cell_leakage
    set internal  [expr {$internal + $cell_internal}]
    set switching [expr {$switching + $cell_switching}]
    set leakage   [expr {$leakage + $cell_leakage}]
    set master [[$inst getMaster] getName]
    lassign [expr {[dict exists $by_master $master] ? [dict get $by_master $master] : {0 0.0}}] count total
    dict set by_master $master [list [incr count] [expr {$total + $cell_internal + $cell_switching + $cell_leakage}]]
  }
  dict for {master entry} $by_master {
    puts [format "clock_report: power of %-16s %5d cells %7.2f mW" $master [lindex $entry 0] [expr {[lindex $entry 1] * 1e3}]]
  }
  puts [format "clock_report: clock power %.2f mW (internal %.2f, switching %.2f, leakage %.3f) in %d cells" \
    [expr {($internal + $switching + $leakage) * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}] \
    [expr {$leakage * 1e3}] [llength $network]]
}
