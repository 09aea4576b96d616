# Spare flops of the new registers, written by eco_spares.py twins from build/1g2/pnr/final.def
register	twin	spare	tree	clock_net	distance_um
u_cfg_sync.cfg_pending[296]	u_cfg_sync.cfg_pending[64]	spare_025_flop	clk	clknet_leaf_18_clk	4.9
u_cfg_sync.committed[296]	u_cfg_sync.committed[64]	spare_024_flop	pclk	clknet_leaf_30_pclk	23.3
u_dither.mono	u_dither.dither_en	spare_047_flop	clk	clknet_leaf_153__08244_	15.8
u_frame_ctrl.cfg_active[296]	u_frame_ctrl.cfg_active[64]	spare_026_flop	clk	clknet_leaf_147__08244_	26.7
u_regs.mono	u_regs.dither_en	spare_023_flop	pclk	clknet_leaf_23_pclk	13.0
