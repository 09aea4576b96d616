# Concarneau-DOF sign-off limits, 1.2 GHz speed grade
#
# The faster grade of the same block: the base grade's function, outline, pins, layers and supply, with the core
# clock at 1.2 GHz (4.8 Gpixel/s at four pixels per cycle).

kind = "block"
kit = "asap7"
# The specification estimates about 50,000 cells; the bound is twice that
cells = 100000

# 3% per rail at 1.25 times full-load power is 2.4% at full load
[limits]
ir_drop_pct = 2.4

[power]
corner = "SS"
# The specification's macro powers at 1.1 GHz, scaled with the clock to 1.2 GHz and rounded up
macro_mw.fakeram_256x64 = 3.3
macro_mw.fakeram_256x128 = 5.5
macro_mw.fakeram7_256x256 = 8.8

# Signals on M1 to M7, M8 and M9 for power
[routing]
top_layer = "M7"

# Crossings and asynchronous inputs settle within one core clock period
[timing]
max_delay_ns = 0.833

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# The NoC router's delays are the base grade's, in absolute time

# AXI read master
[[timing.port]]
name = "rd_*"
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.360]

# AXI write master
[[timing.port]]
name = "wr_*"
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.410]

# Frame start and done handshake
[[timing.port]]
name = "frm_*"
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

# APB slave
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# NoC router and clock generator drive every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# The base grade's sustained rate per cycle: 3.62 pixels per cycle is 4.34 Gpixel/s at 1.2 GHz
[[goal]]
figure = "bench_pixels_per_kcycle"
min = 3620

# The base grade's outline (52% starting utilization at 1.6:1, 297.702 x 187.650 um), so that either grade fits
# the same place in the SoC
[[goal]]
figure = "die_area_um2"
max = 55870
