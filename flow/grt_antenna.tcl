# ===========================================================================
# grt_antenna.tcl -- antenna diodes at the SRAM edges
# ===========================================================================

# The SRAM abstracts carry no antenna values, so check_antennas passes nets
# that cross a macro edge while the layout breaks the rule. Every SRAM input
# gets a diode beside its pin, and every gate that an SRAM drives gets one
# beside its input, before the routes exist.
set block  [ord::get_db_block]
set diode  [[ord::get_db] findMaster sg13g2_antennanp]
set dbu    [$block getDbUnitsPerMicron]
set placed 0

proc kca_add_diode {block diode net x y name} {
  set inst [odb::dbInst_create $block $diode $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      continue
    }

    # SRAM input: diode at the pin
    if {[$iterm isInputSignal]} {
      set name "antenna_[incr placed]"
      kca_add_diode $block $diode $net $x $y $name
      continue
    }

    # SRAM output: diode at each gate it drives
    foreach load [$net getITerms] {
      if {$load eq $iterm || ![$load isInputSignal]} {
        continue
      }
      set load_inst [$load getInst]
      if {[[$load_inst getMaster] isBlock]} {
        continue
      }
      set location [$load_inst getLocation]
      set name "antenna_[incr placed]"
      kca_add_diode $block $diode $net [lindex $location 0] [lindex $location 1] $name
    }
  }
}
puts "grt_antenna: $placed diodes at SRAM pins and their loads"

global_connect
detailed_placement
check_placement -verbose
