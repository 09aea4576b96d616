# Spare flops of the new registers, written by eco_spares.py twins from build/pnr/final.def
register	twin	spare	tree	clock_net	distance_um
u_cfg_sync.cfg_pending[296]	u_cfg_sync.cfg_pending[64]	spare_035_flop	clk	clknet_leaf_148__08244_	1.7
u_cfg_sync.committed[296]	u_cfg_sync.committed[64]	spare_034_flop	pclk	clknet_leaf_23_pclk	17.7
u_dither.mono	u_dither.dither_en	spare_037_flop	clk	clknet_leaf_186__08244_	15.4
u_frame_ctrl.cfg_active[296]	u_frame_ctrl.cfg_active[64]	spare_036_flop	clk	clknet_leaf_186__08244_	23.9
u_regs.mono	u_regs.dither_en	spare_023_flop	pclk	clknet_leaf_19_pclk	32.5
