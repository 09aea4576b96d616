# Concarneau-DOF scan shift mode

# Clocks
# One tester clock drives both clock ports, so the chains may pass between the two clock trees
create_clock -name scan_clk -period 10000 [get_ports {clk pclk}]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan enable is high in shift mode and low in functional mode, so the scan muxes select scan data, every clock
# gate is open and every SRAM enable is held low here
set_case_analysis 1 [get_ports scan_en]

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
set tester [at_mean_arrival scan_clk]

# Scan chains
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$tester -max 3000 $scan_inputs
set_input_delay {*}$tester -min 0 $scan_inputs
set_output_delay {*}$tester -max 3000 $scan_outputs
set_output_delay {*}$tester -min 0 $scan_outputs

# Functional ports, held still by the tester but timed so that no path is left open
set data_inputs [get_ports {rd_arready rd_rvalid rd_rdata* rd_rid* rd_rresp* rd_rlast
  wr_awready wr_wready wr_bvalid wr_bid* wr_bresp*
  frm_start_valid frm_start_tag* frm_done_ready
  apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set data_outputs [get_ports {rd_arvalid rd_araddr* rd_arid* rd_arlen* rd_arsize* rd_arburst* rd_rready
  wr_awvalid wr_awaddr* wr_awid* wr_awlen* wr_awsize* wr_awburst* wr_wvalid wr_wdata* wr_wstrb* wr_wlast wr_bready
  frm_start_ready frm_done_valid frm_done_tag* frm_done_error
  apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$tester -max 3000 $data_inputs
set_input_delay {*}$tester -min 0 $data_inputs
set_output_delay {*}$tester -max 3000 $data_outputs
set_output_delay {*}$tester -min 0 $data_outputs

# Configuration capture
# The core's capture register takes the committed set from the APB side on its D pins. While scan_en is high its
# scan flops shift from SI and ignore D, but the kit's scan flop Liberty keeps one D hold arc without a condition,
# which case analysis leaves in place. The hold check of exactly these paths is dropped; the scan shift simulation
# drives APB traffic and the functional inputs while it shifts, and fails if any chain is disturbed.
set_false_path -hold -from [get_pins u_cfg_sync.committed*/CLK] -to [get_pins u_cfg_sync.cfg_pending*/D]

# Resets
# The tester holds both resets released while it shifts, so no reset path is timed in this mode
set_case_analysis 1 [get_ports {rst_n presetn}]
set_input_delay {*}$tester -max 3000 [get_ports {rst_n presetn}]
set_input_delay {*}$tester -min 0 [get_ports {rst_n presetn}]
