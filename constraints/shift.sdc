# ===========================================================================
# shift.sdc -- scan shift mode constraints
# ===========================================================================

set shift_period 40.0
set port_budget  10.0

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

# Both clock ports carry the tester's shift clock under their own names.
create_clock -name clk  -period $shift_period [get_ports clk]
create_clock -name pclk -period $shift_period [get_ports pclk]

set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ---------------------------------------------------------------------------
# Derates
# ---------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---------------------------------------------------------------------------
# Test pins
# ---------------------------------------------------------------------------

# test_mode is static for the whole test, so it is held here: the reset
# pins drive every flop directly through the synchronizer bypass.
set_case_analysis 1 [get_ports test_mode]

# scan_en is not held. The tester switches it from shift to capture and back
# in every pattern, so it is timed as an input with the port budget below,
# at every scan enable pin and clock-gate enable pin, rising and falling.

# ---------------------------------------------------------------------------
# Port groups
# ---------------------------------------------------------------------------

set clock_ports   [get_ports {clk pclk}]
set apb_ports_in  [get_ports {psel penable pwrite paddr[*] pwdata[*] presetn scan_in[7]}]
set apb_ports_out [get_ports {prdata[*] pready pslverr scan_out[7]}]
set core_ports_in [get_ports {hit*_tdata[*] hit*_tuser hit*_tlast hit*_tvalid readout_tready
                              rst_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2]
                              scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_ports_out [get_ports {hit*_tready readout_tdata[*] readout_tlast readout_tvalid
                               scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
                               scan_out[5] scan_out[6]}]

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_8 -pin X $clock_ports
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [concat $core_ports_in $apb_ports_in]

set_load 0.010 [concat $core_ports_out $apb_ports_out]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock  [at_mean_arrival pclk]

set_input_delay  {*}$core_clock -max $port_budget $core_ports_in
set_input_delay  {*}$core_clock -min 0.0          $core_ports_in
set_output_delay {*}$core_clock -max $port_budget $core_ports_out
set_output_delay {*}$core_clock -min 0.0          $core_ports_out

set_input_delay  {*}$apb_clock  -max $port_budget $apb_ports_in
set_input_delay  {*}$apb_clock  -min 0.0          $apb_ports_in

# scan_en also drives the scan enable pins of the pclk registers (chain 7),
# so it keeps the same budget against pclk. Its paths to them are then
# timed within pclk, with a hold check, and not only as a crossing from clk.
set_input_delay  {*}$apb_clock  -max $port_budget -add_delay [get_ports scan_en]
set_input_delay  {*}$apb_clock  -min 0.0          -add_delay [get_ports scan_en]
set_output_delay {*}$apb_clock  -max $port_budget $apb_ports_out
set_output_delay {*}$apb_clock  -min 0.0          $apb_ports_out

# ---------------------------------------------------------------------------
# Clock crossings
# ---------------------------------------------------------------------------

# No chain crosses a clock, but the functional D inputs keep their checks in
# shift. The two shift clocks come from separate tester channels, so their
# crossings keep the functional bound of one period, here the shift period.
set_max_delay -ignore_clock_latency $shift_period -from [get_clocks clk] -to [get_clocks pclk]
# No hold check between unrelated clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# Same bound from pclk to clk, for the same reason.
set_max_delay -ignore_clock_latency $shift_period -from [get_clocks pclk] -to [get_clocks clk]
# No hold check between unrelated clocks.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
