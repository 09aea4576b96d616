# Concarneau-DOF functional mode

# Clocks
# The core clock period in ps is the speed grade's, from the one place that the grade's sign-off configuration
# gives it: the build exports it to every tool, and sign-off passes it as a variable of this mode
set core_period $::env(DOF_CORE_PERIOD_PS)
create_clock -name core_clk -period $core_period [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan enable is low in functional mode and high in shift mode, so the scan muxes, clock gate test pins and SRAM
# enables see their functional values here
set_case_analysis 0 [get_ports scan_en]

# Outside drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM macros have a typical view only, so they take twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_256x256}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_256x256}]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_clk]

# AXI read master
set rd_inputs [get_ports {rd_arready rd_rvalid rd_rdata* rd_rid* rd_rresp* rd_rlast}]
set rd_outputs [get_ports {rd_arvalid rd_araddr* rd_arid* rd_arlen* rd_arsize* rd_arburst* rd_rready}]
set_input_delay {*}$core_outside -max 410 $rd_inputs
set_input_delay {*}$core_outside -min 0 $rd_inputs
set_output_delay {*}$core_outside -max 360 $rd_outputs
set_output_delay {*}$core_outside -min 0 $rd_outputs

# AXI write master
set wr_inputs [get_ports {wr_awready wr_wready wr_bvalid wr_bid* wr_bresp*}]
set wr_outputs [get_ports {wr_awvalid wr_awaddr* wr_awid* wr_awlen* wr_awsize* wr_awburst* wr_wvalid wr_wdata* wr_wstrb* wr_wlast wr_bready}]
set_input_delay {*}$core_outside -max 360 $wr_inputs
set_input_delay {*}$core_outside -min 0 $wr_inputs
set_output_delay {*}$core_outside -max 410 $wr_outputs
set_output_delay {*}$core_outside -min 0 $wr_outputs

# Frame handshake
set frm_inputs [get_ports {frm_start_valid frm_start_tag* frm_done_ready}]
set frm_outputs [get_ports {frm_start_ready frm_done_valid frm_done_tag* frm_done_error}]
set_input_delay {*}$core_outside -max 455 $frm_inputs
set_input_delay {*}$core_outside -min 0 $frm_inputs
set_output_delay {*}$core_outside -max 455 $frm_outputs
set_output_delay {*}$core_outside -min 0 $frm_outputs

# APB slave
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 5000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Scan ports
# The chains are stitched after placement. The ports are idle in this mode and keep the frame handshake's budget
# of 455 ps in both speed grades.
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$core_outside -max 455 $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_output_delay {*}$core_outside -max 455 $scan_outputs
set_output_delay {*}$core_outside -min 0 $scan_outputs

# Resets
# rst_n and presetn are asserted asynchronously and released through the reset synchronizers. On the way to a
# handshake output, through an AND, each counts from its own clock, so those paths keep the port budgets and
# their hold checks.
set_input_delay {*}$core_outside -max 100 [get_ports rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports rst_n]
set_input_delay {*}$apb_outside -max 100 [get_ports presetn]
set_input_delay {*}$apb_outside -min 0 [get_ports presetn]
# Into the synchronizers the resets are asynchronous, so they are bounded to one core period instead of timed to
# a clock edge
set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_n presetn}] -to [get_cells {u_rst_core.stage1* u_rst_apb.stage1*}]
# The synchronizers absorb any hold violation of an asynchronous edge
set_false_path -hold -from [get_ports {rst_n presetn}] -to [get_cells {u_rst_core.stage1* u_rst_apb.stage1*}]

# Clock domain crossings
# core_clk and apb_clk are asynchronous. The committed configuration, the commit request and acknowledge and the
# status bits cross through synchronizers or under a synchronized qualifier, and must arrive within one core period.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks apb_clk] -to [get_clocks core_clk]
# Same bound for the acknowledge and status bits into the APB domain
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks apb_clk]
# The synchronizers absorb any hold violation between the asynchronous clocks
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
# Same for the reverse direction
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
