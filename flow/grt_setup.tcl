# ===========================================================================
# grt_setup.tcl -- global routing capacity, clock rules, antenna diodes
# ===========================================================================

# Metal3 and Metal5 capacity
# Global routing overflows on horizontal edges in the 40 um bands between
# the outer macro rows and the core edge, where the hit pins, port
# registers and spares share a few tracks. Metal3 is 43% and Metal5 24%
# used over the core, so both give up less capacity than fastroute.tcl
# sets. A smaller reserve for the bands alone (region adjustment) inflates
# Metal5's resources in the router's report and overflows far more, so the
# setting is layer-wide. Metal4 gives up less as well, since the
# incremental router asks for less Metal4 reserve with GRT-0704 (closure
# record, sections 2 and 5; sign-off record, section 1).
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4 0.10
set_global_routing_layer_adjustment Metal5 0.0

# Clock nets on default rules
# The repair at global routing stopped inside the router's incremental maze
# routing (GRT-0183, heap underflow) while the tree's nets carried the tree
# builder's double-spacing rule (clock tree record, section 10). The rule is
# taken off so that the repair can run. The clock nets then route at
# default width and spacing, and their slew and skew are judged on the
# routed extraction.
# With the own trunk (KCA_CLOCK_TRUNK), its nets keep their rule
# (clock_trunk), since the trunk's delay across the strip rests on it.
set kca_ndr_nets 0
set kca_trunk_nets 0
set kca_keep_trunk [expr {[info exists ::env(KCA_CLOCK_TRUNK)] && $::env(KCA_CLOCK_TRUNK) == 1}]
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} {
    continue
  }
  if {$kca_keep_trunk && [$rule getName] eq "clock_trunk"} {
    incr kca_trunk_nets
    continue
  }
  $net setNonDefaultRule NULL
  incr kca_ndr_nets
}
utl::info FLW 971 "Non-default rule taken off $kca_ndr_nets clock nets."
if {$kca_keep_trunk} {
  utl::info FLW 973 "Non-default rule kept on $kca_trunk_nets trunk nets."
}

# Incremental routes with congestion
# The stock stage reroutes incrementally after power recovery without
# -allow_congestion, which stops on the one edge that the first route left
# (GRT-0116). Every -end_incremental here accepts it, and the detailed
# router settles the edge.
if {[info commands kca_stock_global_route] eq ""} {
  rename global_route kca_stock_global_route
  proc global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    uplevel 1 [list kca_stock_global_route {*}$args]
    if {"-start_incremental" ni $args && "-end_incremental" ni $args
        && ![info exists ::kca_first_route_done]} {
      set ::kca_first_route_done 1
      kca_grt_macro_inputs
    }
  }
}

# SRAM inputs on the first global route
# The stage's repair judges a driver by its own Liberty limits and leaves
# an SRAM input pin over the macro's slew limit of 0.595 ns at slow (a
# drive-1 gate on an address pin across the channel), which the ECO round
# then has to buffer (run record of the revision, section 6). With
# KCA_GRT_MACRO_SLEW (ns), every SRAM input whose slew on the first global
# route lies over it gets a buffer beside its pin, in an incremental route
# of its own, as the ECO round does on the extraction.
proc kca_grt_macro_inputs {} {
  if {![info exists ::env(KCA_GRT_MACRO_SLEW)] || $::env(KCA_GRT_MACRO_SLEW) eq ""} {
    return
  }
  set limit $::env(KCA_GRT_MACRO_SLEW)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  estimate_parasitics -global_routing
  set slow {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"
          || [[$iterm getMTerm] getName] in {A_CLK B_CLK}} {
        continue
      }
      # By exact name: a pattern's brackets match differently once an SDC
      # is read.
      set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq "" || $pin eq "NULL"} {
        utl::error FLW 945 "No timing pin for [$inst getName]/[[$iterm getMTerm] getName]."
      }
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > $limit} {
        lappend slow [list $pin $iterm $slew]
      }
    }
  }
  kca_stock_global_route -start_incremental
  foreach entry $slow {
    lassign $entry pin iterm slew
    lassign [$iterm getAvgXY] - x y
    set buffer [insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name grtpinbuf -net_name grtpinbuf_net]
    puts [format "grt_setup: %s at %.3f ns, buffer %s" [get_full_name $pin] $slew [get_full_name $buffer]]
  }
  detailed_placement
  kca_stock_global_route -end_incremental -allow_congestion
  utl::info FLW 946 "[llength $slow] SRAM inputs over $limit ns on the first global route buffered."
}

# Setup margin of the repair at global routing
# The routed design reads setup about 0.3 ns worse than the global route
# after this stage's repair, on paths whose weak drivers meet longer wires
# than the route estimates (run record of the revision, section 6). With
# KCA_GRT_SETUP_MARGIN (ns) this stage's repair keeps that much in hand;
# the tree stage keeps SETUP_SLACK_MARGIN.
if {[info exists ::env(KCA_GRT_SETUP_MARGIN)] && $::env(KCA_GRT_SETUP_MARGIN) ne ""} {
  set ::env(SETUP_SLACK_MARGIN) $::env(KCA_GRT_SETUP_MARGIN)
  utl::info FLW 947 "Setup margin of the repair at global routing: $::env(KCA_GRT_SETUP_MARGIN) ns."
}

# Antenna diodes
source [file join [file dirname [info script]] grt_antenna.tcl]
