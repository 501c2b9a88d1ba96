# ===========================================================================
# cts_sram_detach.tcl -- SRAM clock pins off the tree builder
# ===========================================================================

# The tree builder puts macro clock pins on a tree of their own, balanced
# apart from the registers. The SRAM clock pins are taken off their nets
# here and joined to leaf nets of the register tree after it is built.
set ::kca_sram_clock_pins {}

foreach inst [[ord::get_db_block] getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach pin {A_CLK B_CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend ::kca_sram_clock_pins [list [$inst getName] $pin [$net getName]]
    $iterm disconnect
  }
}

puts "cts_sram_detach: [llength $::kca_sram_clock_pins] SRAM clock pins taken off the tree"
