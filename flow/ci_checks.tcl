# ===========================================================================
# ci_checks.tcl -- constraints, macros and supplies after global placement
# ===========================================================================

set project_dir $::env(PROJECT_DIR)
set odb_file    $::env(ODB_FILE)
set mode        $::env(SDC_MODE)
set failures    0

proc fail {message} {
  upvar #0 failures failures
  puts "FAIL: $message"
  incr failures
}

set kit   $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set slow_libs [list \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib]

if {![file exists $odb_file]} {
  puts "FAIL: database $odb_file is missing"
  puts "ci_checks: FAIL (1)"
  exit 1
}

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $odb_file
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

# One mode per session, because constraints can't be unloaded. Any warning
# while reading means an object matched nothing or a command was refused.
utl::teeStringBegin
set status [catch {read_sdc [file join $project_dir constraints $mode.sdc]} message]
set read_log [utl::teeStringEnd]
if {$status} {
  fail "$mode.sdc: $message"
}
foreach line [split $read_log "\n"] {
  if {[regexp {WARNING|ERROR|not found} $line]} {
    fail "$mode.sdc: $line"
  }
}

utl::teeStringBegin
check_setup -verbose
set setup_log [string trim [utl::teeStringEnd]]
if {$setup_log ne ""} {
  set lines [split $setup_log "\n"]
  fail "$mode: check_setup reports [llength $lines] lines, first: [lindex $lines 0]"
}
if {!$status && $setup_log eq ""} {
  puts "$mode: constraints read cleanly, check_setup clean"
}

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 12} {
  fail "[llength $macros] macros, expected 12"
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "[$inst getName] is not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "[$inst getName] leaves the die"
  }
  if {[$box xMin] % 5 != 0 || [$box yMin] % 5 != 0} {
    fail "[$inst getName] is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    fail "[$inst getName] has orientation [$inst getOrient]"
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
puts "macros: [llength $macros] checked"

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------

set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
      if {$open_supplies <= 10} {
        fail "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}
if {$open_supplies > 10} {
  fail "$open_supplies supply pins are unconnected in all"
}
# Cells are not on their rows yet, so the grid is checked with the macros
# and without the standard cells' pins.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "$net grid: $message"
  }
}
puts "supplies: $open_supplies unconnected pins"

if {$failures > 0} {
  puts "ci_checks: FAIL ($failures)"
  exit 1
}
puts "ci_checks: PASS ($mode)"
