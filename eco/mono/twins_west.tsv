# Spare flops of the new registers, written by eco_spares.py twins from build/west/pnr/final.def
register	twin	spare	tree	clock_net	distance_um
u_cfg_sync.cfg_pending[296]	u_cfg_sync.cfg_pending[64]	spare_029_flop	clk	clknet_leaf_132__08244_	17.8
u_cfg_sync.committed[296]	u_cfg_sync.committed[64]	spare_040_flop	pclk	clknet_leaf_16_pclk	17.3
u_dither.mono	u_dither.dither_en	spare_022_flop	clk	clknet_leaf_118__08244_	9.2
u_frame_ctrl.cfg_active[296]	u_frame_ctrl.cfg_active[64]	spare_030_flop	clk	clknet_leaf_85__08244_	15.6
u_regs.mono	u_regs.dither_en	spare_044_flop	pclk	clknet_leaf_9_pclk	33.2
