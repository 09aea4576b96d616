# Spare flops of the new registers, written by eco_spares.py twins from build/west/pnr/final.def
register	twin	spare	tree	clock_net	distance_um
u_cfg_sync.cfg_pending[296]	u_cfg_sync.cfg_pending[64]	spare_029_flop	clk	clknet_leaf_170__08242_	12.9
u_cfg_sync.committed[296]	u_cfg_sync.committed[64]	spare_039_flop	pclk	clknet_leaf_19_pclk	17.6
u_dither.mono	u_dither.dither_en	spare_022_flop	clk	clknet_leaf_196__08242_	9.0
u_frame_ctrl.cfg_active[296]	u_frame_ctrl.cfg_active[64]	spare_030_flop	clk	clknet_leaf_207__08242_	14.4
u_regs.mono	u_regs.dither_en	spare_051_flop	pclk	clknet_leaf_11_pclk	51.7
