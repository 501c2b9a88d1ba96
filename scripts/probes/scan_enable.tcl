# ===========================================================================
# scan_enable.tcl -- scan_en timing in shift at every enable pin it reaches
# ===========================================================================

# Reads a routed database with one corner's SPEF and shift.sdc, and reports
# for each clock the worst setup and hold slack from scan_en to the scan
# enable pins (SCE) of the scan flops and clock gates that its buffer tree
# reaches. It fails when a reached pin has no setup or no hold path from
# scan_en (the port held by case analysis, say), when a slack is negative,
# and on a missing input.
#
#   ODB_FILE=... SPEF_FILE=... CORNER=fast_1p32V_m40C [SDC_FILE=...] \
#     openroad -no_init -exit scripts/probes/scan_enable.tcl

proc fail_now {message} {
  puts "scan_enable: FAIL ($message)"
  exit 1
}

foreach name {ODB_FILE SPEF_FILE CORNER PDK_ROOT FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail_now "$name is not set"
  }
}
set project_dir [file normalize [file join [file dirname [info script]] .. ..]]
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "$project_dir/constraints/shift.sdc"}]
set corner $::env(CORNER)
# The SRAMs' fast corner is at -55 C, the cells' at -40 C.
set sram_corner [string map {m40C m55C} $corner]
# The views that the flow and the sign-off command read: the flow
# platform's cell and 1P SRAM Liberty, whose revision differs from the
# kit's (the kit's cells read hold at scan enable pins about 0.18 ns
# shorter at fast), and the kit's 2P SRAM, which the platform lacks.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set libs [list \
  $platform/sg13g2_stdcell_$corner.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$sram_corner.lib \
  $platform/RM_IHPSG13_1P_256x48_c2_bm_bist_$sram_corner.lib]
foreach file [concat $libs [list $::env(ODB_FILE) $::env(SPEF_FILE) $sdc_file]] {
  if {![file readable $file]} {
    fail_now "$file is missing"
  }
}

foreach lib $libs {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Enable pins that scan_en reaches through its buffer tree
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set port [$block findBTerm scan_en]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  fail_now "no scan_en port or net"
}

proc signal_iterms {inst io} {
  lmap iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {[[$iterm getMTerm] getIoType] ne $io} continue
    set iterm
  }
}

# A cell with one signal input passes scan_en on (buffers, inverters, delay
# cells); any other cell ends the tree.
set queue [list [$port getNet]]
set seen [dict create]
set enable_pins {}
set masters [dict create]
set other_pins {}
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    # The database escapes brackets in names; the timer's names don't.
    set pin_name [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {[[$iterm getMTerm] getName] eq "SCE"} {
      lappend enable_pins $pin_name
      dict incr masters [[$inst getMaster] getName]
    } elseif {[llength [signal_iterms $inst INPUT]] == 1} {
      foreach out [signal_iterms $inst OUTPUT] {
        if {[$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      }
    } else {
      lappend other_pins $pin_name
    }
  }
}
if {![llength $enable_pins]} {
  fail_now "scan_en reaches no SCE pin"
}
puts "scan_enable: scan_en reaches [llength $enable_pins] SCE pins and [llength $other_pins] other pins"
dict for {master count} $masters {
  puts "  SCE pins of $master: $count"
}
foreach pin [lrange $other_pins 0 9] {
  puts "  other: $pin"
}

# ---------------------------------------------------------------------------
# Paths from scan_en, worst for each endpoint
# ---------------------------------------------------------------------------

set failures 0
foreach side {max min} {
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  set worst [dict create]
  set slack_of [dict create]
  foreach end [sta::find_timing_paths -from [get_ports scan_en] -path_delay $side \
                 -group_path_count 10000000 -endpoint_path_count 1] {
    set pin [get_full_name [[$end vertex] pin]]
    set slack [expr {[$end slack] * 1e9}]
    if {![dict exists $slack_of $pin] || $slack < [dict get $slack_of $pin]} {
      dict set slack_of $pin $slack
    }
    set clock [get_name [$end target_clk]]
    if {![dict exists $worst $clock] || $slack < [lindex [dict get $worst $clock] 0]} {
      dict set worst $clock [list $slack $pin]
    }
  }
  set counts [dict create]
  set missing 0
  foreach pin $enable_pins {
    if {![dict exists $slack_of $pin]} {
      incr missing
      if {$missing <= 5} {
        puts "  no $check path from scan_en to $pin"
      }
    }
  }
  dict for {clock entry} $worst {
    lassign $entry slack pin
    puts [format "scan_enable: %s %s %s worst %+.4f ns at %s" $corner $check $clock $slack $pin]
    if {$slack < 0} {
      incr failures
    }
  }
  set negative [llength [lsearch -all -inline -real -exact [lmap s [dict values $slack_of] {expr {$s < 0 ? 1.0 : 0.0}}] 1.0]]
  puts "scan_enable: $corner $check [dict size $slack_of] endpoints from scan_en, $negative negative, $missing SCE pins without a path"
  if {$missing > 0 || ![dict size $slack_of]} {
    incr failures
  }
}

if {$failures > 0} {
  puts "scan_enable: FAIL ($failures)"
  exit 1
}
puts "scan_enable: PASS"
