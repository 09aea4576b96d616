# Concarneau-DOF sign-off limits, west-facing derivative
#
# The base grade's RTL, function and 1.1 GHz core clock in a second SoC's slot: a portrait outline beside a NoC
# router on the block's west side, with both AXI masters on the west edge and the clock at the northwest corner.
# The router's delays, the supply, the layers and every power and test target are the base grade's.

kind = "block"
kit = "asap7"
# The specification estimates about 50,000 cells; the bound is twice that
cells = 100000

# 3% per rail at 1.25 times full-load power is 2.4% at full load
[limits]
ir_drop_pct = 2.4

[power]
corner = "SS"
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram_256x128 = 5.0
macro_mw.fakeram7_256x256 = 8.0

# Signals on M1 to M7, M8 and M9 for power
[routing]
top_layer = "M7"

# Crossings and asynchronous inputs settle within one core clock period
[timing]
max_delay_ns = 0.909

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.909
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

# Sustained 8K120 needs 3.62 pixels per cycle at 1.1 GHz
[[goal]]
figure = "bench_pixels_per_kcycle"
min = 3620

# The base grade's die cost: 52% starting utilization in a 1:1.6 portrait outline, the base grade's core area
# turned on end and rounded down to 1,086 rows: a core of 183.330 x 293.220 um and a die of 187.650 x 297.540 um
[[goal]]
figure = "die_area_um2"
max = 55870
