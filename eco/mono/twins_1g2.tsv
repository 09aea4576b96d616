# Spare flops of the new registers, written by eco_spares.py twins from build/1g2/pnr/final.def
register	twin	spare	tree	clock_net	distance_um
u_cfg_sync.cfg_pending[296]	u_cfg_sync.cfg_pending[64]	spare_035_flop	clk	clknet_leaf_166__08242_	13.8
u_cfg_sync.committed[296]	u_cfg_sync.committed[64]	spare_034_flop	pclk	clknet_leaf_23_pclk	9.2
u_dither.mono	u_dither.dither_en	spare_047_flop	clk	clknet_leaf_225__08242_	17.3
u_frame_ctrl.cfg_active[296]	u_frame_ctrl.cfg_active[64]	spare_045_flop	clk	clknet_leaf_165__08242_	28.2
u_regs.mono	u_regs.dither_en	spare_023_flop	pclk	clknet_leaf_19_pclk	20.5
