# Spare flops of the new registers, written by eco_spares.py twins from build/pnr/final.def
register	twin	spare	tree	clock_net	distance_um
u_cfg_sync.cfg_pending[296]	u_cfg_sync.cfg_pending[64]	spare_035_flop	clk	clknet_leaf_145__08242_	12.8
u_cfg_sync.committed[296]	u_cfg_sync.committed[64]	spare_034_flop	pclk	clknet_leaf_9_pclk	9.0
u_dither.mono	u_dither.dither_en	spare_036_flop	clk	clknet_leaf_131__08242_	17.2
u_frame_ctrl.cfg_active[296]	u_frame_ctrl.cfg_active[64]	spare_045_flop	clk	clknet_leaf_23_clk	28.2
u_regs.mono	u_regs.dither_en	spare_014_flop	pclk	clknet_leaf_4_pclk	52.9
