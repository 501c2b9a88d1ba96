# ===========================================================================
# check_netlist.tcl -- Yosys read-back of one netlist view
# ===========================================================================

set design  $::env(DESIGN)
set netlist $::env(NETLIST)

yosys read_verilog -lib $::env(STUBS)
yosys read_verilog $netlist
yosys hierarchy -check -top $design

# Supply ports only on the netlist that carries them
if {$::env(SUPPLY)} {
  yosys select -assert-count 2 $design/x:VDD $design/x:VSS
} else {
  yosys select -assert-none $design/x:VDD $design/x:VSS
}

yosys select -assert-min 1 $design/t:RM_IHPSG13_*
yosys tee -o $::env(STAT_FILE) stat

puts "check_netlist: PASS ([file tail $netlist])"
