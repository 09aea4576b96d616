# Spare flops of the new registers, written by eco_spares.py twins from build/1g2/pnr/final.def
register	twin	spare	tree	clock_net	distance_um
u_cfg_sync.cfg_pending[296]	u_cfg_sync.cfg_pending[64]	spare_025_flop	clk	clknet_leaf_16_clk	4.9
u_cfg_sync.committed[296]	u_cfg_sync.committed[64]	spare_023_flop	pclk	clknet_leaf_16_pclk	47.3
u_dither.mono	u_dither.dither_en	spare_047_flop	clk	clknet_leaf_167__08244_	15.3
u_frame_ctrl.cfg_active[296]	u_frame_ctrl.cfg_active[64]	spare_026_flop	clk	clknet_leaf_137__08244_	26.2
u_regs.mono	u_regs.dither_en	spare_014_flop	pclk	clknet_leaf_12_clk	21.0
