# ===========================================================================
# func.sdc -- functional mode constraints
# ===========================================================================

set core_period 7.272
set apb_period  20.0

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

create_clock -name clk  -period $core_period [get_ports clk]
create_clock -name pclk -period $apb_period  [get_ports pclk]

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

# Scan shift is off in functional mode, so the scan muxes pass D.
set_case_analysis 0 [get_ports scan_en]

# The reset synchronizers are in use in functional mode, not their bypass.
set_case_analysis 0 [get_ports test_mode]

# ---------------------------------------------------------------------------
# Port groups
# ---------------------------------------------------------------------------

set clock_ports   [get_ports {clk pclk}]
set hit_inputs    [get_ports {hit*_tdata[*] hit*_tuser hit*_tlast hit*_tvalid}]
set hit_outputs   [get_ports {hit*_tready}]
set readout_in    [get_ports {readout_tready}]
set readout_out   [get_ports {readout_tdata[*] readout_tlast readout_tvalid}]
set apb_inputs    [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set apb_outputs   [get_ports {prdata[*] pready pslverr}]
set core_resets   [get_ports {rst_n}]
set apb_resets    [get_ports {presetn}]
set test_inputs   [get_ports {scan_en test_mode}]
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set apb_scan_in   [get_ports {scan_in[7]}]
set apb_scan_out  [get_ports {scan_out[7]}]

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_8 -pin X $clock_ports
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [concat $hit_inputs $readout_in $apb_inputs \
  $core_resets $apb_resets $test_inputs $core_scan_in $apb_scan_in]

set_load 0.010 [concat $hit_outputs $readout_out $core_scan_out $apb_scan_out]
set_load 0.020 $apb_outputs

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

# Counted from the mean clock arrival at the registers once the tree exists.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock  [at_mean_arrival pclk]

set_input_delay  {*}$core_clock -max 3.3 $hit_inputs
set_input_delay  {*}$core_clock -min 0.0 $hit_inputs
set_output_delay {*}$core_clock -max 3.3 $hit_outputs
set_output_delay {*}$core_clock -min 0.0 $hit_outputs

set_input_delay  {*}$core_clock -max 2.9 $readout_in
set_input_delay  {*}$core_clock -min 0.0 $readout_in
set_output_delay {*}$core_clock -max 2.9 $readout_out
set_output_delay {*}$core_clock -min 0.0 $readout_out

set_input_delay  {*}$apb_clock  -max 11.0 $apb_inputs
set_input_delay  {*}$apb_clock  -min 0.0  $apb_inputs
set_output_delay {*}$apb_clock  -max 11.0 $apb_outputs
set_output_delay {*}$apb_clock  -min 0.0  $apb_outputs

set_input_delay  {*}$core_clock -max 2.9 [concat $core_resets $test_inputs $core_scan_in]
set_input_delay  {*}$core_clock -min 0.0 [concat $core_resets $test_inputs $core_scan_in]
set_output_delay {*}$core_clock -max 2.9 $core_scan_out
set_output_delay {*}$core_clock -min 0.0 $core_scan_out

set_input_delay  {*}$apb_clock  -max 2.9 [concat $apb_resets $apb_scan_in]
set_input_delay  {*}$apb_clock  -min 0.0 [concat $apb_resets $apb_scan_in]
set_output_delay {*}$apb_clock  -max 2.9 $apb_scan_out
set_output_delay {*}$apb_clock  -min 0.0 $apb_scan_out

# ---------------------------------------------------------------------------
# Clock crossings
# ---------------------------------------------------------------------------

# Every word between clk and pclk is held behind a synchronized four-phase
# handshake. Bound it to the faster period so it settles before the
# synchronized request can sample it.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks pclk]
# No hold check between asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# Same bound from pclk to clk, for the same reason.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks pclk] -to [get_clocks clk]
# No hold check between asynchronous clocks.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# ---------------------------------------------------------------------------
# Reset crossings
# ---------------------------------------------------------------------------

# rst_n is budgeted against clk but also asserts the pclk copy of the core
# reset, asynchronously. Bound that arc to one period of pclk, which
# receives it. Its input delay counts from the mean clk arrival at the
# registers (about 5 ns after the tree), which the latency option does not
# remove, so a clk period would leave the arc under 3 ns of wire.
set_max_delay -ignore_clock_latency $apb_period -from $core_resets -to [get_clocks pclk]
# Reset release there is synchronized, so no hold check applies.
set_false_path -hold -from $core_resets -to [get_clocks pclk]

# presetn is budgeted against pclk but also asserts the clk copy of the APB
# reset, asynchronously. Same bound.
set_max_delay -ignore_clock_latency $core_period -from $apb_resets -to [get_clocks clk]
# Reset release there is synchronized, so no hold check applies.
set_false_path -hold -from $apb_resets -to [get_clocks clk]
