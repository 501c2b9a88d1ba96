# koocanusa_ca: the specification's limits for both steppings (A and B)

kind = "block"
kit = "ihp-sg13g2"

# The specification's estimate was about 31,000 cells. The full design at
# LANES = 4 synthesises to about 76,000, so the planned size is corrected
# to that count; the setting stays at 62,000, whose size bar (1.5 times)
# is 93,000.
cells = 62000

# Setup at slow, hold at slow and fast
[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[limits]
ir_drop_pct = 3.0

# Signals on Metal1 to Metal5, grid up to TopMetal1, TopMetal2 is the chip's
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 7.272
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["clk", "pclk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# Ports: clock inputs
[[timing.port]]
name = ["clk", "pclk"]
modes = ["func", "shift"]
driver = "sg13g2_buf_8"

# Ports: hit inputs from the clusterer, north edge
[[timing.port]]
name = ["hit*"]
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 10.0
against = "mean"

# Ports: readout to the fitter, south edge
[[timing.port]]
name = ["readout*"]
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 10.0
against = "mean"

# Ports: APB from the far control block, west edge
[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr*", "pwdata*", "prdata*", "pready", "pslverr"]
modes = ["func"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 11.0]
driver = "sg13g2_buf_4"
load_ff = 20.0
against = "mean"

# Ports: resets and test pins in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 10.0
against = "mean"

# Ports: every port in scan shift, tester timing at 25 MHz
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10.0
against = "mean"

# Throughput: one slice within 2,560 core cycles (18.6 us)
[[goal]]
figure = "bench_slice_cycles"
max = 2560

# Outline, fixed at RTL freeze: 52% utilization with spares of the routed
# content (3.15 mm2 with the macros) at about 4:1
[[goal]]
figure = "die_area_um2"
max = 6200000
